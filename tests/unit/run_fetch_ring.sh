#!/usr/bin/env bash
# Builds and runs the part_fetch and part_ring unit test
set -u -o pipefail

cd "$(dirname "$0")/../.."
build=build/unit-fetch
mkdir -p "$build"

# Unknowns become random values, so a read of an idle macro or an unset register shows
if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
    --x-assign unique --x-initial unique \
    --top-module part_fetch_ring_tb -Mdir "$build/obj" \
    tb/models/asap7_cells.sv tb/models/fakeram_256x64.sv \
    rtl/lib/slc_ram_256x64.sv rtl/part/part_ring.sv rtl/part/part_fetch.sv \
    tests/unit/part_fetch_ring_tb.sv > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "UNIT FAIL"
  exit 1
fi

"$build/obj/Vpart_fetch_ring_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$build/run.log" 2>&1
status=$?
grep -E "^(CHECK|FIGURE|ERROR|UNIT)|errors$" "$build/run.log"
if [ "$status" -ne 0 ] || [ "$(grep -E '^UNIT (PASS|FAIL)' "$build/run.log" | tail -n 1)" != "UNIT PASS" ]; then
  [ -n "$(grep '^UNIT' "$build/run.log")" ] || { tail -n 20 "$build/run.log"; echo "UNIT FAIL"; }
  exit 1
fi
