#!/usr/bin/env bash
# usage: tests/gate/four_state.sh slice|top NETLIST [SLICE_NETLIST]
# The top also reads a slice netlist, by default the slice's final netlist, else its synthesized one.
# Results go to build/gate, or under GATE_OUT when it is set.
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

out=${gate_out:-build/gate}/four_state_$level
rm -rf "$out"
mkdir -p "$out"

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
echo "four_state: $level from ${netlists[*]}"

# build
tests/gate/cell_models.sh "$out/cells" || fail "cell models"
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb "${defines[@]}" \
  "$out/cells/cells.v" tb/sjf_fault_pkg.sv tb/models/*.sv "${netlists[@]}" tests/gate/four_state_tb.sv \
  > "$out/build.log" 2>&1 || { grep -iv 'warning\|sorry: ifnone' "$out/build.log" | head -20 >&2; fail "iverilog"; }
if grep -i 'error' "$out/build.log" > /dev/null; then
  grep -i 'error' "$out/build.log" | head -20 >&2
  fail "iverilog reported errors"
fi

# run
timeout 1800 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1 || fail "vvp exited with $?"
grep 'four_state:' "$out/run.log" || true
grep -qx 'four_state: PASS' "$out/run.log" || fail "see $out/run.log"
echo "four_state: $level PASS"
