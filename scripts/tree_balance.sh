#!/usr/bin/env bash
# usage: scripts/tree_balance.sh TOP_ODB SLICE_VIEWS OUT [TOP_SPEF]
# Reads the top's clock arrivals (scripts/tree_balance.tcl) at the slow and the fast corner, each
# in a session of its own, and prints the FLW-0997 and FLW-0999 lines. OUT is a scratch folder.
set -euo pipefail
cd "$(dirname "$0")/.."
[[ $# -ge 3 ]] || { echo "usage: $0 TOP_ODB SLICE_VIEWS OUT [TOP_SPEF]" >&2; exit 2; }
odb=$(realpath "$1") views=$(realpath "$2") out=$(realpath -m "$3") spef=${4:+$(realpath "$4")}
for file in "$odb" "$views/sjf_slice_slow.lib" "$views/sjf_slice_fast.lib" ${spef:+"$spef"}; do
  [[ -f $file ]] || { echo "FAIL tree_balance: missing $file" >&2; exit 1; }
done
mkdir -p "$out"
for corner in slow fast; do
  make --no-print-directory -C "$FLOW_HOME" NUM_CORES=2 FLOW_VARIANT=balance \
    DESIGN_CONFIG="$PWD/flow/top/config.mk" WORK_HOME="$out" SLICE_VIEWS="$views" CORNERS=$corner \
    BALANCE_ODB="$odb" ${spef:+BALANCE_SPEF="$spef"} run RUN_SCRIPT="$PWD/scripts/tree_balance.tcl" \
    RUN_LOG_NAME_STEM=balance_$corner > "$out/balance_$corner.out" 2>&1 ||
    { echo "FAIL tree_balance: the $corner session failed (see $out/balance_$corner.out)" >&2; exit 1; }
  log=$out/logs/asap7/sjf_top/balance/balance_$corner.log
  lines=$(grep -E "FLW-099[79]" "$log" || true)
  [[ $(grep -c "FLW-0999" <<< "$lines") -eq 4 ]] ||
    { echo "FAIL tree_balance: $log lacks the five figures" >&2; exit 1; }
  echo "$lines"
done
