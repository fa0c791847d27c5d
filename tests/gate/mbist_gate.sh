#!/usr/bin/env bash
# usage: tests/gate/mbist_gate.sh TOP_NETLIST SLICE_NETLIST [RUN ...]
# Every run is made when none is named. Results go to build/gate, or under GATE_OUT when it is set.
set -euo pipefail

top_netlist=${1:+$(realpath -m "$1")}
slice_netlist=${2:+$(realpath -m "$2")}
shift $(( $# < 2 ? $# : 2 ))
gate_out=${GATE_OUT:+$(realpath -m "$GATE_OUT")}
cd "$(dirname "$0")/../.."

out=${gate_out:-build/gate}/mbist
rm -rf "$out"
mkdir -p "$out"
log=$out/mbist_gate.log
: > "$log"

fail() {
  echo "mbist_gate: FAIL ($*)" | tee -a "$log" >&2
  exit 1
}

# Each run plants at most one stuck bit (level, memory, address, bit, value) and names the node,
# macro number and address that the ring must read back. Macro numbers are those of the test
# status: filter 0 and 1, heads 2 and 3, chains 4 to 7, reorder-buffer banks 0 to 3.
declare -A runs=(
  [good]=""
  [rob_2]="+fault_memory=u_rob_2 +fault_address=21 +fault_bit=40 +fault_value=1
    +expect_node=top +expect_macro=2 +expect_address=21"
  [rob_0]="+fault_memory=u_rob_0 +fault_address=31 +fault_bit=0 +fault_value=0
    +expect_node=top +expect_macro=0 +expect_address=31"
  [ne_filter_1]="+fault_level=u_slice_ne +fault_memory=u_filter_1 +fault_address=165 +fault_bit=63 +fault_value=0
    +expect_node=u_slice_ne +expect_macro=1 +expect_address=165"
  [sw_head_0]="+fault_level=u_slice_sw +fault_memory=u_head_0 +fault_address=60 +fault_bit=17 +fault_value=1
    +expect_node=u_slice_sw +expect_macro=2 +expect_address=60"
  [se_head_1]="+fault_level=u_slice_se +fault_memory=u_head_1 +fault_address=128 +fault_bit=5 +fault_value=0
    +expect_node=u_slice_se +expect_macro=3 +expect_address=128"
  [ne_chain_3]="+fault_level=u_slice_ne +fault_memory=u_chain_3 +fault_address=255 +fault_bit=127 +fault_value=0
    +expect_node=u_slice_ne +expect_macro=7 +expect_address=255"
  [nw_chain_0]="+fault_level=u_slice_nw +fault_memory=u_chain_0 +fault_address=0 +fault_bit=64 +fault_value=1
    +expect_node=u_slice_nw +expect_macro=4 +expect_address=0"
)
order=(good rob_2 rob_0 ne_filter_1 sw_head_0 se_head_1 ne_chain_3 nw_chain_0)
if [[ $# -gt 0 ]]; then
  order=("$@")
fi
for name in "${order[@]}"; do
  [[ -v runs[$name] ]] || fail "no run named $name"
done

# netlists
[[ -n $top_netlist && -f $top_netlist ]] || fail "no top netlist ${top_netlist:-given}"
[[ -n $slice_netlist && -f $slice_netlist ]] || fail "no slice netlist ${slice_netlist:-given}"
echo "mbist_gate: top $top_netlist, slice $slice_netlist" | tee -a "$log"

# The faults are found by the RTL instance names in each macro's path, so every name must be there.
for instance in u_slice_nw u_slice_ne u_slice_se u_slice_sw; do
  grep -Eq "^ *sjf_slice +$instance " "$top_netlist" || fail "no slice instance $instance in the top netlist"
done
for bank in 0 1 2 3; do
  grep -Eq "^ *fakeregfile_32x46 +\\\\u_rob_$bank\.u_macro " "$top_netlist" \
    || fail "no macro of u_rob_$bank in the top netlist"
done
for memory in u_filter_0 u_filter_1 u_head_0 u_head_1 u_chain_0 u_chain_1 u_chain_2 u_chain_3; do
  grep -Eq "^ *fakeram_256x(64|128) +\\\\$memory\.u_macro " "$slice_netlist" \
    || fail "no macro of $memory in the slice netlist"
done

# cell models
tests/gate/cell_models.sh "$out/cells" || fail "cell models"

# The clock trees are buffers without delay here, so a flop on a deeper branch would take the data
# that a flop on a shallower branch launched at the same edge. Every flop and latch output is
# therefore given 10 ps, which is more than nothing and far less than a cycle.
awk '/^module / { storage = ($2 ~ /^(DFF|SDF|ASYNC_DFF|DHL|DLL)/) }
     storage && /^\t(buf|not) \(QN?, / { sub(/^\t(buf|not) /, "&#(0.01) ") }
     { print }' "$out/cells/cells.v" > "$out/cells/cells_delayed.v"
delayed=$(grep -c '#(0.01)' "$out/cells/cells_delayed.v" || true)
[[ $delayed -gt 0 ]] || fail "no flop output found in the cell models"

# build
iverilog -g2012 -o "$out/mbist_gate.vvp" -s mbist_gate_tb \
  "$out/cells/cells_delayed.v" tb/sjf_fault_pkg.sv tb/models/*.sv "$top_netlist" "$slice_netlist" \
  tests/gate/mbist_gate_tb.sv > "$out/build.log" 2>&1 \
  || { grep -iv 'warning\|sorry: ifnone' "$out/build.log" | head -20 >&2; fail "iverilog"; }
if grep -i 'error' "$out/build.log" > /dev/null; then
  grep -i 'error' "$out/build.log" | head -20 >&2
  fail "iverilog reported errors"
fi

# runs, at most four at a time
run_one() {
  local name=$1
  local start=$SECONDS
  local status=0
  read -r -a arguments <<< "${runs[$name]//$'\n'/ }"
  timeout 1800 vvp -n "$out/mbist_gate.vvp" "${arguments[@]}" > "$out/run.$name.log" 2>&1 || status=$?
  if [[ $status -eq 0 ]] && grep -qx 'mbist_gate: PASS' "$out/run.$name.log"; then
    echo "mbist_gate: $name PASS in $((SECONDS - start)) s"
  else
    grep -E 'mbist_gate: (MISS|FAIL)' "$out/run.$name.log" | head -10 || true
    echo "mbist_gate: $name FAIL (vvp status $status, see $out/run.$name.log)"
  fi
}

jobs_running=0
for name in "${order[@]}"; do
  if [[ $jobs_running -ge 4 ]]; then
    wait -n || true
    jobs_running=$((jobs_running - 1))
  fi
  run_one "$name" | tee -a "$log" &
  jobs_running=$((jobs_running + 1))
done
wait

failed=$(grep -c '^mbist_gate: [a-z0-9_]* FAIL' "$log" || true)
passed=$(grep -c '^mbist_gate: [a-z0-9_]* PASS' "$log" || true)
[[ $failed -eq 0 && $passed -eq ${#order[@]} ]] || fail "$failed of ${#order[@]} runs failed"
echo "mbist_gate: PASS, ${#order[@]} runs" | tee -a "$log"
