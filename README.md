# Pacarana-SJF

Pacarana-SJF is the Bloom-filtered semi-join probe engine of one DDR5-4800 channel. It loads up
to 4,096 dimension rows into a hash table behind a blocked Bloom filter, then streams probe rows
through it at up to four per cycle and emits one (probe row, build row) pair for every probe key
that was built, in probe order. It is built in ASAP7 at 1.2 GHz as one top level, `sjf_top`,
with four placements of one hardened slice, `sjf_slice`, 36 SRAM macros, at-speed memory test
over a register ring, and scan.

![sjf_top routed, run release-3](runs/images/sjf_top_route.png)

**Release 1.1 is commit 2336e87 (tag `v1.1`), built and judged by run release-3**: one
`make signoff` from a fresh clone into an empty build folder, with no step by hand.

- `sjf_slice` is **signed off**: SIGNOFF PASS, 29 checks passed, also with `--release`.
- `sjf_top` is **signed off**: SIGNOFF PASS, 30 checks passed (setup +5.4 ps at SS, hold
  +4.6 ps at FF), also with `--release`.
- The project's own flat timing of both levels together **misses**: two chain inputs of the
  northeast slice by 25.2 and 6.8 ps of setup at SS, and four slice ports outside their budgets
  by up to 13.5 ps while their paths meet timing. `make signoff` therefore ends with an error at
  its target checks. Every other own target check passes, the clock skew over both levels among them
  (89.2 ps against 100 ps).

Release 1.0 (commit 9a6a867, tag `v1.0`, run release-2) had the top at SIGNOFF FAIL on slack;
its ECO's unguarded threshold swaps caused it. Those swaps also fell on clock buffers, which is
the likely cause of that build's clock shift between the levels: the same tree with the fixed
ECO lands both levels together (runs/release-2.rst, runs/tree-1.rst).

Run release-4 built commit 6672e77, the slew limits on the slice's views and the top's SLVT
tree, from a fresh clone with `make signoff` (runs/release-4.rst). The slice signs off as
before. The top misses sign-off on one pin: `u_slice_ne/scan_in[0]` sees 30.35 ps of slew
against the view's 30 ps at FF. Flat timing of that build meets setup and hold at both corners
(+5.3 ps at SS, +1.3 ps of hold at FF), with one slice port 3 ps over its budget: the northeast
slice's chain inputs, 653.0 ps against 650 ps at SS.

Commit cc06169 addresses both: the top's flow times the slices with budget views, in which each
input's setup and hold are raised to its port budget; the top's timing repair no longer removes
the buffers that repair_design placed, which had left that pin and others on long bare wires;
and the chain pins of the two north slices move to the north edge. A trial to global route met
setup on the budget views with no slew miss (runs/budget-1.rst); its build to the end is run
release-5. signoff/pending lists every open item.

## Targets and results

Memory timing rests on the kit's typical-only macro views, so every figure that involves a macro
pin is an estimate. Figures are from run release-3 (commit 2336e87, release 1.1) unless the last
column says otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | slice PASS, top PASS (release 1.1); commit 6672e77: slice PASS, top FAIL on one pin's slew (30.35 ps against 30 ps) | release-3, release-4 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833 ps | slice +2.4 ps, top +5.4 ps | release-3 |
| Hold at FF | 0 ps | slice +1.6 ps, top +4.6 ps | release-3 |
| Slice outline | 21,733 um2 | 21,732.7 um2 (147.42 um square) | release-3 |
| Top outline | 108,140 um2 | 108,139.6 um2 | release-3 |
| Static IR drop per rail | 0.4% slice, 1.6% top, 2% summed | slice 0.177% VDD, 0.181% VSS; top 0.762% VDD, 0.705% VSS; summed 0.94% VDD, 0.886% VSS | release-3 |
| Port register skew | 41.65 ps | slice 39.4 ps (FF), top 28.7 ps (SS) | release-3 |
| Clock slew at TT | 60 ps | slice 24.1 ps, top 26.3 ps | release-3 |
| Clock insertion and skew over both levels, SS | 595 ps, 100 ps | clk insertion 495.4 ps, skew 94.0 ps; ring_clk 242.6 ps, 20.2 ps (release 1.1: 487.1 ps, 89.2 ps) | release-4 |
| Flat timing through the slice pins, both corners | met, each slice port within its budget | commit 6672e77: setup +5.3 ps (SS), hold +1.3 ps (FF), met; one port over budget, the chain inputs of `u_slice_ne` at 653.0 ps against 650 ps (SS). Release 1.1 missed setup by 25.2 ps on those inputs | release-4 |
| Probe rows per cycle, a tenth matching | >= 3.0 | 3.37 (bench workload run; sign-off's goals check) | release-3 |
| Reject latency, dispatch to result register | <= 7 cycles | 6 cycles for every one of 92 rejects | release-3 |
| Memory test, 36 macros, on the final netlists | pass, faults named | 36 pass; 7 planted faults (a bank of the top's reorder buffer, filter, heads and chains in four slices) each named by macro and address | release-3 |
| Scan shift (all 64 chains) and four-state simulations, final netlists | pass | pass at both levels | release-3 |
| Mutants caught, all and control | 85%, 70% | slice 93.3%, 95%; top 93.3%, 85% | release-1 (slice), bench-3 (top) |
| Coverage, lines and branches | 90% | slice 100%, 100%; top 99.8%, 99.6% | release-1, bench-2 |
| Cells at synthesis | slice about 20,000, top about 18,000 | slice 18,204, top 40,049; doc/plan.rst breaks them down by unit | release-3 |
| Power, bench workload | none set | slice 60.4 mW, top with its slices 291.6 mW | release-3 |

## Using it

Tools that the project needs, all installed on the build machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at
`$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make check` | The test command: reference-model tests; sign-off's lock, design, bench, mutant and coverage checks at both levels; the slice through placement with its floorplan and chain check, its four-state and scan shift simulations; the early sign-off checks of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the full `signoff` run of each, the scan shift, four-state and memory test simulations, the views read back, and the project's own target checks, flat timing among them |
| `make handoff` | Both levels to GDS with their views in build/slice/views and build/top/views: GDS, LEF, Liberty at three corners, netlist, SPEF (ASAP7 has one set of extraction rules, so one SPEF serves every corner), the constraints of both modes and the scan chain list |
| `make views-check` | Reads the views back: outline in LEF and GDS, pins, Liberty with the netlist, SPEF, constraints, chain list |
| `make targets`, `make gate` | The own target checks, and the gate-level simulations (scan shift, four-state, `make gate-bist` for the memory test of all 36 macros with planted faults), on the built databases |
| `make bench`, `make model` | The testbench on the RTL without sign-off, and the Murphi models (outside CI) |

`build/` holds every result and is never committed. The flow's stages are listed in
`flow/flow.mk`. Each level ends in an ECO stage on the routed database: threshold swaps, and in the
slice also buffering on an incremental global route with only the changed nets routed again.

## Open items

- The top at commit 6672e77 misses sign-off by 0.35 ps of slew at `u_slice_ne/scan_in[0]`
  (FF), and flat timing finds the northeast slice's chain inputs 3 ps over their 650 ps budget
  at SS (run release-4). Commit cc06169 carries the fixes (run budget-1); run release-5 builds it.
- The budget views' floors are a few picoseconds stricter than the budgets where a path starts
  at one of the top's input ports, which gets no reconvergence credit: trial 3 of run budget-1
  left a 3.8 ps hold check on `u_slice_ne/scan_in[2]` that the real view meets by about 35 ps.
- The slice's chain-input paths keep only 2.4 ps of setup and 1.6 ps of hold; the top's setup
  margin is 5.3 ps and its hold margin 1.3 ps at FF (run release-4).
- At the fast corner the top's registers land 8.8 ps before the slices' (run release-4; 18 ps in
  release 1.1).
- The top is 40,049 cells at synthesis against the estimated 18,000 (doc/plan.rst, Sizes).
- Weaknesses that stay listed: flat synthesis merges the eleven reset synchronizers; top mutants
  3, 27, 90, 95 and 101 cannot be seen at the ports (doc/design_review.rst, T2); the gate-level
  simulations have no clock-tree delay; the top's ECO swaps thresholds only, since a buffering
  trial left 391 router violations; a top detailed route needs about 22 GB, so no second one
  fits beside it on this machine.

## Documents

- doc/interface.rst, the specification of ports, links, registers and outcomes
- doc/plan.rst, the plan with floorplan, clocking, budgets, power grid, sizes and the frozen outline
- doc/integration.rst, the notes for chip integration: pins, supplies, clocks, resets, budgets, scan, memory test and views
- doc/design_review.rst, the review findings and what covers each
- doc/models.rst and doc/protocol_models.rst, the reference, cycle and protocol models
- runs/runs.rst, the table of runs and the records of the runs that decided something
