#!/usr/bin/env bash
# Flat timing of slc_top with its eight partitions, from each level's final netlist and parasitics
#
# Usage: tests/sta/run_flat.sh timing|skew PART_NETLIST TOP_NETLIST PART_SPEF_FOLDER TOP_SPEF_FOLDER
# A SPEF folder holds SS.spef and FF.spef. timing runs both modes at SS and FF, skew the
# functional mode at SS; a session whose inputs have not changed is not run again.
# LIBERTY names the kit's Liberty folder (default build/platform/asap7/lib/NLDM), JOBS the
# sessions run side by side (default 2; one took 7 minutes and 4 GB at 435,000 instances).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
check=${1:-}
liberty=${LIBERTY:-build/platform/asap7/lib/NLDM}
jobs=${JOBS:-2}
build=build/checks/sta
name=flat-timing
[ "$check" = skew ] && name=clock-skew

fail() {
  echo "FAIL $name: $1"
  exit 1
}

[ $# -eq 5 ] || fail "usage: $0 timing|skew PART_NETLIST TOP_NETLIST PART_SPEF_FOLDER TOP_SPEF_FOLDER"
part_netlist=$2
top_netlist=$3
part_spef=$4
top_spef=$5
case $check in
  timing) sessions=(func.SS func.FF shift.SS shift.FF) ;;
  skew) sessions=(func.SS) ;;
  *) fail "the check must be timing or skew" ;;
esac
corners=$(printf '%s\n' "${sessions[@]}" | cut -d. -f2 | sort -u)
inputs=("$part_netlist" "$top_netlist")
for corner in $corners; do
  inputs+=("$part_spef/$corner.spef" "$top_spef/$corner.spef")
done
for file in "${inputs[@]}"; do
  [ -f "$file" ] || fail "no file $file"
done
sources="netlists $part_netlist, $top_netlist; parasitics $part_spef, $top_spef"
part_netlist=$(realpath "$part_netlist")
top_netlist=$(realpath "$top_netlist")
part_spef=$(realpath "$part_spef")
top_spef=$(realpath "$top_spef")
liberty=$(cd "$liberty" 2>/dev/null && pwd) || fail "no Liberty folder ${LIBERTY:-build/platform/asap7/lib/NLDM}"
mkdir -p "$build/liberty"

# Kit cells in every threshold flavour, and the SRAM's typical view. The clock gates'
# falling arc has a condition that disables its default arc while ENA or SE is held high,
# and the clock would then stop at every gate in shift, so a copy drops that condition.
for corner in $corners; do
  list=$build/liberty/$corner.list
  : > "$list"
  for vt in R L SL; do
    for part in AO INVBUF OA SEQ SIMPLE; do
      file=$(ls "$liberty"/asap7sc7p5t_${part}_${vt}VT_${corner}_nldm_*.lib* 2>/dev/null | head -n 1)
      [ -n "$file" ] || fail "no Liberty for $part ${vt}VT at $corner in $liberty"
      if [ $part = SEQ ]; then
        copy=$root/$build/liberty/$(basename "$file")
        python3 - "$file" "$copy" <<'PYTHON' || fail "could not mend the clock gates of $file"
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
if not count:
    sys.exit("no clock gate arc to mend in " + sys.argv[1])
open(sys.argv[2] + ".part", "w").write(text)
PYTHON
        mv "$copy.part" "$copy"
        file=$copy
      fi
      echo "$file" >> "$list"
    done
  done
  [ -f "$liberty/fakeram_256x64.lib" ] || fail "no fakeram_256x64.lib in $liberty"
  echo "$liberty/fakeram_256x64.lib" >> "$list"
done

# One session; its key is the inputs' names, sizes and times and the scripts' contents. The
# lock lets flat-timing and clock-skew share the functional session at SS.
run_session() {
  local session=$1 mode=${1%.*} corner=${1#*.}
  local folder=$build/$session key libs
  mkdir -p "$folder"
  exec 9> "$build/$session.lock"
  flock 9
  key=$( (stat -c '%n %s %Y' "$part_netlist" "$top_netlist" "$part_spef/$corner.spef" "$top_spef/$corner.spef"
    cat tests/sta/flat_session.tcl flow/scripts/annotation.tcl "flow/sdc/slc_top.$mode.sdc" "$build/liberty/$corner.list") | sha1sum)
  if [ -f "$folder/key" ] && [ "$(cat "$folder/key")" = "$key" ] && grep -qx 'FLAT DONE' "$folder/session.log"; then
    echo "$session: inputs unchanged, kept"
    return 0
  fi
  rm -f "$folder"/*
  libs=$(paste -sd ' ' "$build/liberty/$corner.list")
  echo "$session: running"
  FLAT_ROOT=$root FLAT_MODE=$mode FLAT_OUT=$root/$folder FLAT_LIBERTY="$libs" \
    FLAT_PART_NETLIST=$part_netlist FLAT_TOP_NETLIST=$top_netlist \
    FLAT_PART_SPEF=$part_spef/$corner.spef FLAT_TOP_SPEF=$top_spef/$corner.spef \
    timeout 3600 sta -no_init -no_splash -exit tests/sta/flat_session.tcl > "$folder/session.log" 2>&1 || true
  if grep -qx 'FLAT DONE' "$folder/session.log"; then
    echo "$key" > "$folder/key"
  fi
}
export -f run_session
export root build liberty part_netlist top_netlist part_spef top_spef

printf '%s\n' "${sessions[@]}" | xargs -P "$jobs" -I{} bash -c 'run_session "$1"' _ {}

python3 tests/sta/flat_report.py "$check" "$build" "${sessions[@]}" --sources "$sources"
