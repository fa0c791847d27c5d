#!/usr/bin/env bash
# usage: tests/gate/four_state.sh slice|top NETLIST [SLICE_NETLIST]
# The top also reads a slice netlist, by default the slice's final netlist, else its synthesized one.
# Results go to a folder of their own under build/gate, or under GATE_OUT when it is set.
set -euo pipefail

level=${1:-}
netlist=${2:+$(realpath -m "$2")}
slice_netlist=${3:+$(realpath -m "$3")}
gate_out=${GATE_OUT:+$(realpath -m "$GATE_OUT")}
cd "$(dirname "$0")/../.."
case $level in
  slice) ;;
  top) ;;
  *) echo "usage: tests/gate/four_state.sh slice|top NETLIST [SLICE_NETLIST]" >&2; exit 2 ;;
esac

# Each run takes a folder of its own, so that a run started beside another cannot empty the folder
# that the other is still building and logging in.
base=${gate_out:-build/gate}
mkdir -p "$base"
out=$(mktemp -d "$base/four_state_$level.XXXXXX")

fail() {
  echo "four_state: FAIL ($*)" >&2
  exit 1
}

[[ -f $netlist ]] || fail "no netlist $netlist"
netlists=("$netlist")
defines=()
if [[ $level == top ]]; then
  slice_results=build/slice/results/asap7/sjf_slice/eco
  if [[ -z $slice_netlist ]]; then
    for candidate in "$slice_results/6_final.v" "$slice_results/1_2_yosys.v"; do
      if [[ -f $candidate ]]; then
        slice_netlist=$candidate
        break
      fi
    done
  fi
  [[ -f $slice_netlist ]] || fail "no slice netlist"
  netlists+=("$slice_netlist")
  defines=(-DLEVEL_TOP)
fi
echo "four_state: $level from ${netlists[*]}, results in $out"

# build
tests/gate/cell_models.sh "$out/cells" || fail "cell models"
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb "${defines[@]}" \
  "$out/cells/cells.v" tb/sjf_fault_pkg.sv tb/models/*.sv "${netlists[@]}" tests/gate/four_state_tb.sv \
  > "$out/build.log" 2>&1 || { grep -iv 'warning\|sorry: ifnone' "$out/build.log" | head -20 >&2; fail "iverilog"; }
if grep -i 'error' "$out/build.log" > /dev/null; then
  grep -i 'error' "$out/build.log" | head -20 >&2
  fail "iverilog reported errors"
fi

# run; the compiled simulation is large and is removed once it has run
status=0
timeout 1800 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1 || status=$?
rm -f "$out/four_state.vvp"
[[ $status -ne 124 ]] || fail "vvp timed out after 1800 s, see $out/run.log"
[[ $status -eq 0 ]] || fail "vvp exited with $status, see $out/run.log"
grep 'four_state:' "$out/run.log" || true
grep -qx 'four_state: PASS' "$out/run.log" || fail "see $out/run.log"
echo "four_state: $level PASS"
