#!/bin/sh
# usage: tests/unit/slice/run.sh [+seed=N] [+bad_sender] [+traffic_in_test]
set -e
cd "$(dirname "$0")/../../.."
out=build/unit_slice
mkdir -p "$out"
verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module sjf_slice_tb -Mdir "$out/obj" -o sjf_slice_tb \
  rtl/sjf_pkg.sv tb/sjf_fault_pkg.sv \
  tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
  tests/unit/ICGx1_ASAP7_75t_R.sv \
  rtl/common/sjf_sync.sv rtl/common/sjf_clock_gate.sv \
  rtl/common/sjf_mem_256x64.sv rtl/common/sjf_mem_256x128.sv \
  rtl/common/sjf_mbist.sv rtl/common/sjf_ring_node.sv rtl/common/sjf_test_port.sv \
  rtl/slice/*.sv tests/unit/slice/sjf_slice_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/sjf_slice_tb" "$@"
