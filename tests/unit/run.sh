#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
out=build/unit
kit=$FLOW_HOME/platforms/asap7/verilog
flags="--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD"
status=0
mkdir -p "$out"

build() {
  name=$1
  top=$2
  shift 2
  if ! verilator $flags --top-module "$top" -Mdir "$out/$name" -o run "$@" > "$out/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $out/$name.build.log"
    status=1
    return 1
  fi
}

run() {
  name=$1
  shift
  if "$out/$name/run" "$@" > "$out/$name.log" 2>&1; then
    grep -E '^(PASS|FAIL)' "$out/$name.log" | tail -n 1
  else
    grep -E '^(PASS|FAIL)|Fatal|Error' "$out/$name.log" | head -n 3
    echo "FAIL $name $*: exit status not zero, see $out/$name.log"
    status=1
  fi
}

run_must_fail() {
  name=$1
  reason=$2
  shift 2
  log=$out/$name.must_fail.log
  if "$out/$name/run" "$@" > "$log" 2>&1; then
    echo "FAIL $name $*: passed, but must fail"
    status=1
  elif grep -q -e "$reason" "$log"; then
    echo "PASS $name $*: failed as it must ($(grep -m 1 -e "$reason" "$log"))"
  else
    echo "FAIL $name $*: failed without the expected message '$reason', see $log"
    status=1
  fi
}

models="tb/sjf_fault_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_32x46.sv"
wrappers="rtl/common/sjf_mem_256x64.sv rtl/common/sjf_mem_256x128.sv rtl/common/sjf_mem_32x46.sv"
gate="rtl/common/sjf_clock_gate.sv tests/unit/ICGx1_ASAP7_75t_R.sv"

# lint of every common module, alone
lint() {
  top=$1
  shift
  if verilator --lint-only -Wall --top-module "$top" "$@" > "$out/lint_$top.log" 2>&1; then
    echo "PASS lint $top"
  else
    grep -E '^%(Warning|Error)' "$out/lint_$top.log" | head -n 5
    echo "FAIL lint $top"
    status=1
  fi
}

lint sjf_sync rtl/common/sjf_sync.sv
lint sjf_reset_sync rtl/common/sjf_reset_sync.sv
lint sjf_clock_gate $gate
lint sjf_mem_256x64 $models rtl/common/sjf_mem_256x64.sv
lint sjf_mem_256x128 $models rtl/common/sjf_mem_256x128.sv
lint sjf_mem_32x46 $models rtl/common/sjf_mem_32x46.sv
lint sjf_mbist $gate rtl/common/sjf_mbist.sv
lint sjf_mbist $gate rtl/common/sjf_mbist.sv -GMEMS=4 -GADDR_W=5 -GTWO_PORT=1
lint sjf_test_port rtl/common/sjf_sync.sv rtl/common/sjf_test_port.sv

# the package's other constants are unused by this module alone
lint sjf_ring_node -Wno-UNUSEDPARAM rtl/sjf_pkg.sv rtl/common/sjf_ring_node.sv

build sync_tb sync_tb rtl/common/sjf_sync.sv rtl/common/sjf_reset_sync.sv $gate tests/unit/sync_tb.sv &&
  run sync_tb

build ring_tb ring_tb rtl/sjf_pkg.sv rtl/common/sjf_ring_node.sv tests/unit/ring_tb.sv &&
  run ring_tb

build test_port_tb test_port_tb rtl/common/sjf_sync.sv rtl/common/sjf_test_port.sv tests/unit/test_port_tb.sv &&
  for seed in 1 2 3 4; do
    run test_port_tb +seed=$seed
  done &&
  run test_port_tb +seed=5 +core_period_ps=7919 &&
  run_must_fail test_port_tb 'sjf_test_port.sv:[0-9]*: Assertion failed' +spurious_grant

# the wrapper assertion must catch a functional access during a test
build mem_tb mem_tb $models $wrappers tests/unit/mem_tb.sv &&
  run mem_tb &&
  run_must_fail mem_tb 'sjf_mem_256x[0-9]*.sv:[0-9]*: Assertion failed' +bad_access

# the kit's views OR their writes, so the march test must fail on them
build mbist_tb mbist_tb $models $wrappers $gate rtl/common/sjf_mbist.sv \
  tests/unit/mbist_slice.sv tests/unit/mbist_tb.sv &&
  run mbist_tb
build mbist_tb_kit mbist_tb tb/sjf_fault_pkg.sv "$kit/fakeram_256x64.v" "$kit/fakeram_256x128.v" \
  tb/models/fakeregfile_32x46.sv $wrappers $gate rtl/common/sjf_mbist.sv \
  tests/unit/mbist_slice.sv tests/unit/mbist_tb.sv &&
  run_must_fail mbist_tb_kit 'slice result failed 1'

exit $status
