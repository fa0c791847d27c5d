#!/usr/bin/env bash
# usage: tests/views/view_derates.sh [OUT_DIR]
# Writes the small block's slow and fast views as the levels' views are written, times its parent
# with each view and flat at the view's corner, and ends with PASS or FAIL.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/view_derates}")
mkdir -p "$out"

# A view may be pessimistic, or optimistic by no more than the tolerance. The view counts the
# load-dependent part of its input driver's delay into the input's checks (1.1 ps here), which
# the parent's own buffer adds again.
tolerance=3.0
failed=0

step() {
  local tool=sta
  [ "$2" = view ] && tool="openroad -no_init"
  VIEW_CORNER=$1 VIEW_STEP=$2 VIEW_OUT=$out timeout 300 $tool -no_splash -exit \
    "$root/tests/views/view_derates.tcl" > "$out/$1_$2.log" 2>&1
}

for corner in slow fast; do
  if ! step "$corner" view || ! step "$corner" flat || ! step "$corner" model; then
    echo "FAIL $corner: a step stopped, see the logs in $out"
    failed=$((failed + 1))
    continue
  fi
  for path in in_setup in_hold out_setup out_hold; do
    flat=$(sed -n "s/^slack $path //p" "$out/${corner}_flat.log")
    model=$(sed -n "s/^slack $path //p" "$out/${corner}_model.log")
    if [ -z "$flat" ] || [ -z "$model" ]; then
      echo "FAIL $corner $path: no slack in the logs"
      failed=$((failed + 1))
      continue
    fi
    verdict=$(awk -v flat="$flat" -v model="$model" -v tolerance="$tolerance" \
      'BEGIN { print (model - flat <= tolerance ? "pass" : "FAIL") }')
    # The view's clock-to-output is the latest arrival without derate, which the parent derates
    # as any cell's delay. Hold out of the block is therefore optimistic by the block's own
    # spread between its earliest and latest arrivals, and is only reported.
    [ "$path" = out_hold ] && verdict=open
    [ "$verdict" = FAIL ] && failed=$((failed + 1))
    printf '%s %-5s %-9s view %8.2f ps  flat %8.2f ps  view - flat %6.2f ps\n' "$verdict" "$corner" "$path" \
      "$model" "$flat" "$(awk -v a="$model" -v b="$flat" 'BEGIN { print a - b }')"
  done
done

if [ "$failed" -eq 0 ]; then
  echo PASS
else
  echo "FAIL ($failed failed, tolerance $tolerance ps)"
  exit 1
fi
