#!/usr/bin/env bash
# usage: tb/run.sh [plusargs entry ...]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
threads=${BENCH_THREADS:-4}
bench_top=${BENCH_TOP:-sjf_tb}
design_json=${DESIGN_JSON:-designs/sjf_top.json}
bench_files=(tb/sjf_ref_pkg.sv tb/sjf_bench_pkg.sv tb/sjf_tb.sv)
period_ns=0.833

runs=(
  "+test=workload"
  "+test=sequences +seed=2"
  "+test=duplicates +seed=3"
  "+test=backpressure +seed=4"
  "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+11"
  "+test=crossing +seed=6"
  "+test=memtest +seed=7"
  "+test=memtest_traffic +seed=8"
  "+test=cases +seed=9"
  "+test=random +seed=21"
  "+test=random +seed=22 +verilator+rand+reset+2 +verilator+seed+12"
  "+test=random +seed=23"
)
# the slice's own bench of directed link cases
if [[ $bench_top == sjf_slice_cases_tb ]]; then
  design_json=${DESIGN_JSON:-designs/sjf_slice.json}
  bench_files=(tb/sjf_ref_pkg.sv tb/sjf_slice_cases_tb.sv)
  runs=("+seed=1")
fi
if [[ $# -gt 0 ]]; then
  runs=("$@")
fi

# sources
if [[ -n ${RTL_FILES:-} ]]; then
  read -r -a rtl <<< "$RTL_FILES"
elif [[ -f $design_json ]]; then
  mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
else
  echo "run.sh: neither RTL_FILES nor $design_json gives the design's files" >&2
  exit 1
fi
# Kit cells such as the clock gate have models that sign-off writes from the Liberty files, so the
# newest models.sv of a sign-off bench build stands in for the macro models when there is one.
models=(tb/models/*.sv)
cells=${BENCH_CELLS:-$(ls -t build/signoff/sjf_top/bench/models.sv build/bench/signoff-*/bench/models.sv 2>/dev/null | head -1 || true)}
if [[ -n $cells && -z ${RTL_FILES:-} ]]; then
  models=("$cells")
fi

# build
mkdir -p "$out"
verilator --cc --main --exe --prefix Vbench --top-module "$bench_top" -o bench \
  --x-initial unique --x-assign unique --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= ${BENCH_DEFINES:-} \
  --output-groups "$threads" --output-split-cfuncs 1000 --Mdir "$out/obj" \
  tb/sjf_fault_pkg.sv "${models[@]}" "${rtl[@]}" "${bench_files[@]}" \
  > "$out/build.log" 2>&1 || { grep -m5 '%Error' "$out/build.log"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; exit 1; }

# runs
failed=0
total=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$out/run.$name.log"
  read -r -a arguments <<< "$entry"
  start=$(date +%s.%N)
  "$out/obj/bench" +verilator+seed+1 "${arguments[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(sed -n '/^- /q; /./p' "$log" | tail -1)
  if [[ $verdict != "BENCH PASS" ]] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    failed=$((failed + 1))
    verdict="${verdict:-no verdict} (see $log)"
  fi
  printf '%-72s %7.2f s  %s\n' "$name" "$seconds" "$verdict"
  grep -h '^FIGURE' "$log" || true
done
printf 'total %.2f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[[ $failed -eq 0 ]]
