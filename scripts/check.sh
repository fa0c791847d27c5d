#!/usr/bin/env bash
# the continuous-integration checks; each step passes when its command exits 0
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "   FAIL, last lines of $out/$name.log:"
    tail -25 "$out/$name.log" | sed 's/^/   /'
  fi
  grep -E '^SIGNOFF ' "$out/$name.log" | tail -1 | sed 's/^/   /'
}

step models python3 -m unittest discover -s model -p 'test_*.py'
step view-derates tests/views/view_derates.sh "$out/view_derates"
step top-bench signoff run signoff/sjf_top.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff-runs/top-ci
step slice-bench signoff run signoff/sjf_slice.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff-runs/slice-ci
step slice-place make slice-place
step slice-four-state tests/gate/four_state.sh slice build/slice/results/asap7/sjf_slice/base/1_2_yosys.v
step slice-scan-shift tests/gate/scan_shift.sh slice build/slice/results/asap7/sjf_slice/base/3_place.odb
step slice-early make early-slice
step top-synth make top-synth-ci
step top-early make early-top
step top-place make top-place-ci

echo
echo "missed: ${missed[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
