#!/usr/bin/env bash
# sign-off of every level from the built layouts, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-log
mkdir -p "$out"
failed=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "   pass"
  else
    failed+=("$name")
    echo "   FAIL, last lines of $out/$name.log:"
    tail -15 "$out/$name.log" | sed 's/^/   /'
  fi
  grep -E '^SIGNOFF ' "$out/$name.log" | tail -1 | sed 's/^/   /'
}

slice_results=build/slice/results/asap7/sjf_slice/base
top_results=build/top/results/asap7/sjf_top/base

step signoff-slice signoff run signoff/sjf_slice.toml -j 8
step signoff-top signoff run signoff/sjf_top.toml -j 8
step scan-shift-slice tests/gate/scan_shift.sh slice "$slice_results"
step scan-shift-top tests/gate/scan_shift.sh top "$top_results" "$slice_results"
step four-state-slice tests/gate/four_state.sh slice "$slice_results/6_final.v"
step four-state-top tests/gate/four_state.sh top "$top_results/6_final.v" "$slice_results/6_final.v"
step flat-timing scripts/flat_timing.sh slow fast
step targets scripts/targets/run.sh

echo
echo "missed: ${failed[*]:-none}"
[ "${#failed[@]}" -eq 0 ]
