#!/usr/bin/env bash
# Builds the top-level bench with Verilator as sign-off does and runs each entry of its plusargs list
#
# Usage: tests/bench/run_bench.sh [plusargs entry ...]
# With no arguments every entry of the bench's plusargs in designs/slc_top.json is run.
# JOBS sets how many runs go side by side (default 4).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
design=designs/slc_top.json
build=build/bench
jobs=${JOBS:-4}
period=0.943

mkdir -p "$build"

# Sources: every RTL file, our cell models, the bench
mapfile -t rtl < <(find rtl -name '*.sv' | sort)
models=(tb/models/*.sv)
bench=(tb/slc_tb.sv tb/slc_tb_*.sv)

# Sign-off reads its lists from the design file, so say where they differ
listed=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
for file in "${rtl[@]}" "${bench[@]}"; do
  case " $listed " in
    *" $file "*) ;;
    *) echo "note: $file is not listed in $design" ;;
  esac
done

includes=()
for directory in $(printf '%s\n' "${rtl[@]}" | xargs -n1 dirname | sort -u); do
  includes+=("-I$directory")
done

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --cc --main --exe --prefix Vbench --top-module slc_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --Mdir "$build/obj" "${includes[@]}" "-I$root" \
  "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log" || tail -n 20 "$build/build.log"
  echo "bench build failed; see $build/build.log"
  exit 1
}
make -s -C "$build/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$build/compile.log" 2>&1 || {
  tail -n 20 "$build/compile.log"
  echo "bench compile failed; see $build/compile.log"
  exit 1
}

# Runs
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi

run_one() {
  local args=$1 build=$2 period=$3
  local name log start end
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.-]/_/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $args "+period_ns=$period" > "$log" 2>&1 || true
  end=$(date +%s.%N)
  printf '%.1f\n' "$(echo "$end - $start" | bc)" > "$log.seconds"
}
export -f run_one

printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$1" "$2" "$3"' _ {} "$build" "$period"

# Verdicts: the last line is BENCH PASS, with no BENCH FAIL and no simulator error
failed=0
total=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.-]/_/g')
  log="$build/run.$name.log"
  seconds=$(cat "$log.seconds")
  total=$(echo "$total + $seconds" | bc)
  last=$(sed -n '/^- \(.*: Verilog \$finish\|S i m u l a t i o n\)/q; p' "$log" \
    | grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$' | tail -n 1)
  verdict=PASS
  if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-28s %6ss  %s\n' "$verdict" "$name" "$seconds" "$last"
  grep '^FIGURE ' "$log" | sed 's/^/       /' || true
done
echo "runs: ${#runs[@]}, failed: $failed, wall seconds summed: $total"
[ "$failed" -eq 0 ]
