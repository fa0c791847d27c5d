#!/usr/bin/env bash
# usage: tests/gate/cell_models.sh OUT_DIR
# Writes OUT_DIR/cells.v, the kit's cell models for all three threshold flavors.
set -euo pipefail

out=${1:?usage: cell_models.sh OUT_DIR}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
sources=(
  "$models/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$models/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$models/empty.v"
)
for file in "${sources[@]}"; do
  [[ -f $file ]] || { echo "cell_models: missing $file" >&2; exit 1; }
done
mkdir -p "$out"

# The kit ships models of the RVT cells only, and every file repeats the same primitives. The
# primitives are kept once, and the LVT and SLVT cells are copies of the RVT modules under their
# own names, which is exact for logic simulation.
awk '/^primitive/ { split($2, name, "("); keep = !(name[1] in seen); seen[name[1]] = 1 }
     /^primitive/, /^endprimitive/ { if (keep) print }' "${sources[@]}" > "$out/cells.v.tmp"

# The gates after "Additional timing gates" feed only the timing checks, which a simulation without
# -gspecify never evaluates, so they are dropped to cut the run time of a shift to about a third.
awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "${sources[@]}" \
  | awk '/\/\/ Additional timing gates/ { skip = 1 } skip && /^\tspecify/ { skip = 0 } !skip { print }' \
  > "$out/cells_R.v.tmp"
cat "$out/cells_R.v.tmp" >> "$out/cells.v.tmp"
for flavor in L SL; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" "$out/cells_R.v.tmp" >> "$out/cells.v.tmp"
done
rm "$out/cells_R.v.tmp"
mv "$out/cells.v.tmp" "$out/cells.v"
