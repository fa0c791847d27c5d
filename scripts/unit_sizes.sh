#!/usr/bin/env bash
# usage: scripts/unit_sizes.sh [build folder]
set -euo pipefail
cd "$(dirname "$0")/.."

out=$(realpath -m "${1:-build/unit_sizes}")
slice_views=$(realpath -m "${SLICE_VIEWS:-build/slice/views}")
dont_use=$(make -s -f flow/flow.mk --eval 'dont-use: ; $(info $(FLOW_DONT_USE))' dont-use)
mkdir -p "$out"

for level in slice top; do
  netlist=$out/$level/results/asap7/sjf_$level/units/1_2_yosys.v

  # hierarchical synthesis
  # Every module is kept and mapped alone, with constants and unused ports still carried across
  # its ports. Each module then buffers its own outputs, so the counts run above those of the
  # flow's flat synthesis.
  make --no-print-directory -C "$FLOW_HOME" NUM_CORES=2 FLOW_VARIANT=units DONT_USE_CELLS="$dont_use" \
    DESIGN_CONFIG="$PWD/flow/$level/config.mk" WORK_HOME="$out/$level" SLICE_VIEWS="$slice_views" \
    SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE= SYNTH_OPT_HIER=1 "$netlist" > "$out/$level.log"

  # cells and flops under each instance
  python3 - "$netlist" "sjf_$level" <<'PYTHON'
import sys

sys.path.insert(0, "scripts/targets")
import netlist

path, top = sys.argv[1:]
with open(path) as stream:
    modules = netlist.parse(stream.read())


def size(cell):
    if cell not in modules:
        return 1, int(cell.startswith("DFF"))
    counts = [size(instance.cell) for instance in modules[cell].instances.values()]
    return sum(cells for cells, _ in counts), sum(flops for _, flops in counts)


print(f"{top:32} {'cells':>7} {'flops':>6}")
own = [0, 0]
for name, instance in sorted(modules[top].instances.items()):
    cells, flops = size(instance.cell)
    if instance.cell in modules:
        print(f"{name:32} {cells:7} {flops:6}")
    else:
        own[0] += cells
        own[1] += flops
print(f"{'own cells':32} {own[0]:7} {own[1]:6}")
print(f"{'total':32} {size(top)[0]:7} {size(top)[1]:6}")
PYTHON
done
