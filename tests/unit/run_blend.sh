#!/usr/bin/env bash
# Builds and runs the part_blend unit test; extra arguments go to the simulation
set -u -o pipefail

cd "$(dirname "$0")/../.."
build=build/unit-blend
mkdir -p "$build"

if ! verilator --binary --timing --assert -j 3 --timescale 1ns/1ps \
    --top-module part_blend_tb -Mdir "$build/obj" \
    rtl/part/part_blend.sv tests/unit/part_blend_tb.sv > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "UNIT FAIL"
  exit 1
fi

"$build/obj/Vpart_blend_tb" "$@" > "$build/run.log" 2>&1
status=$?
grep -E "^(CHECK|ERROR|UNIT)" "$build/run.log"
if [ "$status" -ne 0 ] || [ "$(grep -E '^UNIT (PASS|FAIL)' "$build/run.log" | tail -n 1)" != "UNIT PASS" ]; then
  [ -n "$(grep '^UNIT' "$build/run.log")" ] || { tail -n 20 "$build/run.log"; echo "UNIT FAIL"; }
  exit 1
fi
