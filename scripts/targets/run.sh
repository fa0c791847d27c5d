#!/usr/bin/env bash
# usage: scripts/targets/run.sh [target ...]
set -uo pipefail
cd "$(dirname "$0")/../.."
here=scripts/targets

slice_results=build/slice/results/asap7/sjf_slice/eco
top_results=build/top/results/asap7/sjf_top/eco
export SLICE_NETLIST=${SLICE_NETLIST:-$slice_results/6_final.v}
export TOP_NETLIST=${TOP_NETLIST:-$top_results/6_final.v}
export SLICE_ODB=${SLICE_ODB:-$slice_results/6_final.odb}
export TOP_ODB=${TOP_ODB:-$top_results/6_final.odb}
export SLICE_SPARES=${SLICE_SPARES:-build/slice/results/asap7/sjf_slice/base/spare_groups.txt}
export TOP_SPARES=${TOP_SPARES:-build/top/results/asap7/sjf_top/base/spare_groups.txt}
export FLAT_OUT=${FLAT_OUT:-build/flat_timing}
slice_report=${SLICE_REPORT:-build/signoff/sjf_slice/report.json}
top_report=${TOP_REPORT:-build/signoff/sjf_top/report.json}
bench_logs=${BENCH_LOGS:-build/signoff/sjf_top/bench}
out=${TARGETS_OUT:-build/targets}
mkdir -p "$out"

openroad_run() {
  openroad -no_init -no_splash -threads 1 -exit "$@"
}

declare -A commands=(
  [slvt_share]="python3 $here/slvt_share.py --slice $SLICE_NETLIST --top $TOP_NETLIST"
  [slice_utilization]="openroad_run $here/slice_utilization.tcl"
  [channel_width]="$here/channel_width.sh"
  [scan_chains]="python3 $here/scan_chains.py --slice $SLICE_NETLIST --top $TOP_NETLIST"
  [reject_latency]="python3 $here/reject_latency.py $bench_logs"
  [ir_drop_sum]="python3 $here/ir_drop_sum.py --slice $slice_report --top $top_report"
  [flat_timing]="scripts/flat_timing.sh slow fast"
  [clock_insertion_skew]="python3 $here/clock_insertion_skew.py --flat $FLAT_OUT"
  [memory_paths]="openroad_run $here/memory_paths.tcl"
  [spares]="openroad_run $here/spares.tcl"
)
order=(slvt_share slice_utilization channel_width scan_chains reject_latency ir_drop_sum flat_timing clock_insertion_skew memory_paths spares)
targets=("$@")
[[ ${#targets[@]} -eq 0 ]] && targets=("${order[@]}")

failed=0
for target in "${targets[@]}"; do
  if [[ -z ${commands[$target]:-} ]]; then
    echo "FAIL $target: no such target"
    failed=1
    continue
  fi
  log=$out/$target.log
  eval "${commands[$target]}" > "$log" 2>&1
  status=$?
  line=$(grep -E "^(PASS|FAIL) $target:" "$log" | tail -1)
  if [[ $status -eq 0 && $line == PASS* ]]; then
    echo "$line"
  else
    failed=1
    if [[ $line == FAIL* ]]; then
      echo "$line"
    else
      echo "FAIL $target: no verdict (exit $status), see $log"
    fi
  fi
done
exit $failed
