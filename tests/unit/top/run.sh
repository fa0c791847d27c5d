#!/bin/sh
# Builds the top's unit bench with Verilator and runs the given runs, or the standard
# set; exits non-zero on any failure.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_top"
mkdir -p "$build"
cd "$root"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module sjf_top_tb -Mdir "$build/obj" -o sjf_top_tb \
  rtl/sjf_pkg.sv tb/sjf_fault_pkg.sv tb/models/fakeregfile_32x46.sv \
  tests/unit/ICGx1_ASAP7_75t_R.sv rtl/common/*.sv \
  tests/unit/top/model/sjf_slice.sv rtl/top/*.sv tests/unit/top/sjf_top_tb.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

if [ $# -eq 0 ]; then
  set -- "+test=stream" "+test=stream +valid=60 +ready=40" "+test=stream +ready=10 +model_walk=30" \
         "+test=throughput" "+test=test" "+test=reset"
fi

status=0
for run in "$@"; do
  name=$(echo "$run" | tr ' +=' '_')
  log="$build/run$name.log"
  if "$build/obj/sjf_top_tb" $run > "$log" 2>&1 && grep -q "^BENCH PASS" "$log" \
     && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    echo "pass $run"
  else
    echo "FAIL $run"
    status=1
  fi
done
exit $status
