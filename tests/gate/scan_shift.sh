#!/usr/bin/env bash
# usage: tests/gate/scan_shift.sh slice|top NETLIST_DIR [SLICE_DIR]
# NETLIST_DIR holds 6_final.v and scan_chains.txt. A netlist (.v) or database (.odb) may be given
# instead, with scan_chains.txt beside it. The top also reads the slice's netlist, chain list and
# LEF from SLICE_DIR, by default the slice's results, or the LEF from SLICE_LEF when it is set.
# Results go to a folder of their own under build/gate, or under GATE_OUT when it is set.
set -euo pipefail

level=${1:-}
source_path=${2:+$(realpath -m "$2")}
slice_source=${3:+$(realpath -m "$3")}
gate_out=${GATE_OUT:+$(realpath -m "$GATE_OUT")}
cd "$(dirname "$0")/../.."
root=$PWD
slice_source=${slice_source:-$root/build/slice/results/asap7/sjf_slice/eco}
case $level in
  slice) design=sjf_slice ;;
  top) design=sjf_top ;;
  *) echo "usage: tests/gate/scan_shift.sh slice|top NETLIST_DIR [SLICE_DIR]" >&2; exit 2 ;;
esac
[[ -n $source_path ]] || { echo "scan_shift: no netlist given" >&2; exit 2; }

# Each run takes a folder of its own, so that a run started beside another cannot empty the folder
# that the other is still building and logging in.
base=${gate_out:-build/gate}
mkdir -p "$base"
out=$(mktemp -d "$base/scan_$level.XXXXXX")
log=$out/scan_shift.log
: > "$log"

fail() {
  echo "scan_shift: FAIL ($*)" | tee -a "$log" >&2
  exit 1
}

platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for flavor in R L SL; do
  lefs+=" $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef"
done
for macro in fakeram_256x64 fakeram_256x128 fakeregfile_32x46; do
  lefs+=" $platform/lef/$macro.lef"
done

# Resolves a directory, netlist or database to a netlist and its chain list.
resolve() {
  local name=$1 path=$2
  local netlist chains
  if [[ -d $path ]]; then
    netlist=$path/6_final.v
    chains=$path/scan_chains.txt
  elif [[ $path == *.odb ]]; then
    [[ -f $path ]] || fail "no database $path"
    netlist=$out/$name.v
    chains=$(dirname "$path")/scan_chains.txt
    FLOW_DB=$path FLOW_NETLIST=$netlist timeout 900 openroad -no_init -no_splash -exit \
      <(printf 'read_db $::env(FLOW_DB)\nwrite_verilog $::env(FLOW_NETLIST)\n') >> "$log" 2>&1 \
      || fail "cannot write a netlist from $path"
  else
    netlist=$path
    chains=$(dirname "$path")/scan_chains.txt
  fi
  [[ -f $netlist ]] || fail "no netlist $netlist"
  [[ -f $chains ]] || fail "no chain list $chains"
  printf '%s %s\n' "$(realpath "$netlist")" "$(realpath "$chains")"
}

trace() {
  local dir=$1 design=$2 netlist=$3 chains=$4 lef_list=$5 slice_trace=${6:-}
  mkdir -p "$dir"
  echo "scan_shift: tracing $netlist against $chains" | tee -a "$log"
  SCAN_NETLIST=$netlist SCAN_DESIGN=$design SCAN_CHAINS=$chains SCAN_OUT_DIR=$dir \
    SCAN_LEFS=$lef_list SCAN_SLICE_TRACE=$slice_trace \
    timeout 900 openroad -no_init -no_splash -exit "$root/tests/gate/scan_trace.tcl" > "$dir/trace.log" 2>&1 \
    || { grep -E 'scan_trace: (MISS|FAIL)|ERROR' "$dir/trace.log" | head -40 | tee -a "$log" >&2; fail "trace of $design"; }
  grep 'scan_trace:' "$dir/trace.log" | tee -a "$log" || true
}

# trace
read -r slice_netlist slice_chains < <(resolve slice "$([[ $level == slice ]] && echo "$source_path" || echo "$slice_source")")
[[ -n ${slice_netlist:-} ]] || exit 1
trace "$out/slice" sjf_slice "$slice_netlist" "$slice_chains" "$lefs"
netlists=("$slice_netlist")
chains_dir=$out/slice
if [[ $level == top ]]; then
  slice_lef=$slice_source/sjf_slice.lef
  [[ -d $slice_source ]] || slice_lef=$(dirname "$slice_source")/sjf_slice.lef
  slice_lef=${SLICE_LEF:-$slice_lef}
  [[ -f $slice_lef ]] || fail "no slice LEF $slice_lef"
  read -r top_netlist top_chains < <(resolve top "$source_path")
  [[ -n ${top_netlist:-} ]] || exit 1
  trace "$out/top" sjf_top "$top_netlist" "$top_chains" "$lefs $(realpath "$slice_lef")" "$out/slice/trace.txt"
  netlists+=("$top_netlist")
  chains_dir=$out/top
fi

# build
tests/gate/cell_models.sh "$out/cells" || fail "cell models"
defines=()
[[ $level == top ]] && defines=(-DLEVEL_TOP)
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$chains_dir" "${defines[@]}" \
  "$out/cells/cells.v" tb/sjf_fault_pkg.sv tb/models/*.sv "${netlists[@]}" tests/gate/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 || { grep -iv 'warning\|sorry: ifnone' "$out/build.log" | head -20 >&2; fail "iverilog"; }
if grep -i 'error' "$out/build.log" > /dev/null; then
  grep -i 'error' "$out/build.log" | head -20 >&2
  fail "iverilog reported errors"
fi

# run
seed=${SCAN_SEED:-1}
status=0
timeout 1800 vvp -n "$out/scan_shift.vvp" "+seed=$seed" > "$out/run.log" 2>&1 || status=$?
[[ $status -ne 124 ]] || fail "vvp timed out after 1800 s, see $out/run.log"
[[ $status -eq 0 ]] || fail "vvp exited with $status, see $out/run.log"
grep 'scan_shift:' "$out/run.log" | tee -a "$log" || true
grep -qx 'scan_shift: PASS' "$out/run.log" || fail "shift mismatches, see $out/run.log"
echo "scan_shift: $level PASS" | tee -a "$log"
