#!/usr/bin/env bash
# usage: scripts/flat_timing.sh [slow|fast ...]
set -uo pipefail
cd "$(dirname "$0")/.."

top_results=${TOP_RESULTS:-build/top/results/asap7/sjf_top/eco}
slice_results=${SLICE_RESULTS:-build/slice/results/asap7/sjf_slice/eco}
out=${FLAT_OUT:-build/flat_timing}
corners=("$@")
[[ ${#corners[@]} -eq 0 ]] && corners=(slow fast)
mkdir -p "$out"

export TOP_NETLIST=${TOP_NETLIST:-$top_results/6_final.v}
export SLICE_NETLIST=${SLICE_NETLIST:-$slice_results/6_final.v}

# parasitics
# The flow's own SPEF is used where the final report wrote one. Otherwise the final database is
# extracted here with the platform's rules, and the result is kept until the database changes.
spef_of() {
  local results=$1 name=$2
  local odb=$results/6_final.odb spef=$out/$name.spef
  if [[ -f $results/6_final.spef ]]; then
    echo "$results/6_final.spef"
    return
  fi
  if [[ ! -f $odb ]]; then
    echo "$results/6_final.spef"
    return
  fi
  if [[ ! -f $spef || $spef -ot $odb ]]; then
    FLAT_ODB=$odb FLAT_SPEF=$spef openroad -no_init -no_splash -threads 1 -exit /dev/stdin > "$out/$name.extract.log" 2>&1 <<'TCL'
read_db $::env(FLAT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLAT_SPEF)
TCL
    [[ $? -eq 0 ]] || rm -f "$spef"
  fi
  echo "$spef"
}
export TOP_SPEF=${TOP_SPEF:-$(spef_of $top_results sjf_top)}
export SLICE_SPEF=${SLICE_SPEF:-$(spef_of $slice_results sjf_slice)}

# one session per corner
pids=()
for corner in "${corners[@]}"; do
  FLAT_CORNER=$corner FLAT_OUT=$out/$corner sta -no_init -exit scripts/flat_timing.tcl > "$out/$corner.log" 2>&1 &
  pids+=($!)
done
failed=0
lines=()
for index in "${!corners[@]}"; do
  wait "${pids[$index]}"
  status=$?
  corner=${corners[$index]}
  line=$(grep -E "^(PASS|FAIL) flat_timing $corner:" "$out/$corner.log" | tail -1)
  if [[ $status -ne 0 || $line != PASS* ]]; then
    failed=1
    [[ -z $line ]] && line="FAIL flat_timing $corner: no verdict, exit $status; last lines: $(grep -v '^Warning' "$out/$corner.log" | tail -2 | tr '\n' ' ')"
  fi
  echo "$line"
  lines+=("${line#* flat_timing }")
done

summary=$(printf '%s; ' "${lines[@]}")
if [[ $failed -ne 0 ]]; then
  echo "FAIL flat_timing: ${summary%; } (reports in $out)"
  exit 1
fi
echo "PASS flat_timing: ${summary%; } (reports in $out)"
