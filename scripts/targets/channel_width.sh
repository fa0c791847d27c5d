#!/usr/bin/env bash
set -uo pipefail
here=$(dirname "$0")

slice_odb=${SLICE_ODB:-build/slice/results/asap7/sjf_slice/eco/6_final.odb}
top_odb=${TOP_ODB:-build/top/results/asap7/sjf_top/eco/6_final.odb}

failed=0
summary=()
for level in sjf_slice sjf_top; do
  odb=$slice_odb
  [[ $level == sjf_top ]] && odb=$top_odb
  output=$(CHANNEL_ODB=$odb CHANNEL_LEVEL=$level openroad -no_init -no_splash -threads 1 -exit "$here/channel_width.tcl" 2>&1)
  status=$?
  echo "$output" | grep -v '^OpenROAD\|^Features\|^This program\|^license\|^\[INFO ODB'
  line=$(echo "$output" | grep -E "^(PASS|FAIL) channel_width $level:" | tail -1)
  if [[ -z $line ]]; then
    line="FAIL channel_width $level: no verdict (exit $status)"
  fi
  [[ $status -ne 0 || $line != PASS* ]] && failed=1
  summary+=("$level ${line#* $level: }")
done

joined=$(printf '%s; ' "${summary[@]}")
if [[ $failed -ne 0 ]]; then
  echo "FAIL channel_width: ${joined%; }"
  exit 1
fi
echo "PASS channel_width: ${joined%; }"
