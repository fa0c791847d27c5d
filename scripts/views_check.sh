#!/usr/bin/env bash
# usage: scripts/views_check.sh slice|top [VIEWS_DIR]
# Reads the hand-off views of one level back and ends with PASS or FAIL. The top's check also
# reads the slice's views, from SLICE_VIEWS or else the slice folder beside VIEWS_DIR.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
scripts=$root/scripts

level=${1:-}
case $level in
  slice|top) ;;
  *) echo "usage: $0 slice|top [VIEWS_DIR]" >&2; exit 2 ;;
esac
design=sjf_$level
views=$(realpath -m "${2:-$root/build/$level/views}")
logs=${VIEWS_CHECK_LOGS:-$root/build/views_check/$level}
mkdir -p "$logs"
echo "views of $design in $views"

failed=0

# files
names="$design.gds $design.lef ${design}_slow.lib ${design}_typ.lib ${design}_fast.lib $design.v
  $design.spef $design.func.sdc $design.shift.sdc scan_chains.txt"
slice_views=
if [ "$level" = top ]; then
  slice_views=$(realpath -m "${SLICE_VIEWS:-$views/../../slice/views}")
  echo "slice views in $slice_views"
fi
present=0
for name in $names; do
  if [ -s "$views/$name" ]; then
    present=$((present + 1))
  else
    echo "FAIL file: $name missing or empty"
    failed=$((failed + 1))
  fi
done
if [ "$level" = top ]; then
  for name in sjf_slice_slow.lib sjf_slice_typ.lib sjf_slice_fast.lib scan_chains.txt; do
    if [ ! -s "$slice_views/$name" ]; then
      echo "FAIL file: slice $name missing or empty"
      failed=$((failed + 1))
    fi
  done
fi
[ "$present" -eq 10 ] && echo "pass files: all 10 views present"

# readers
# Two readers run at a time. Each prints pass and FAIL lines and then a last line, without
# which the reader counts as crashed.
run_python() {
  timeout 1200 "$PYTHON_EXE" "$scripts/views_check.py" "$design" "$views/$design.lef" \
    "$views/$design.v" "$views/$design.gds"
}

run_sta() {
  VIEWS_DESIGN=$design VIEWS_DIR=$views SLICE_VIEWS=$slice_views VIEWS_CORNER=$1 VIEWS_MODE=$2 \
    timeout 1800 sta -no_splash -exit "$scripts/views_check.tcl"
}

run_python > "$logs/abstract.log" 2>&1 &
run_sta slow func > "$logs/slow_func.log" 2>&1
wait
run_sta slow shift > "$logs/slow_shift.log" 2>&1 &
run_sta typ "" > "$logs/typ.log" 2>&1
wait
run_sta fast "" > "$logs/fast.log" 2>&1

for reader in abstract slow_func slow_shift typ fast; do
  log=$logs/$reader.log
  grep -E '^(pass|FAIL) ' "$log"
  failed=$((failed + $(grep -c '^FAIL ' "$log")))
  if ! grep -q '^views_check done$' "$log"; then
    echo "FAIL $reader: the reader stopped early, last lines of $log:"
    tail -3 "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

if [ "$failed" -eq 0 ]; then
  echo PASS
else
  echo "FAIL ($failed failed)"
  exit 1
fi
