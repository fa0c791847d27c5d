# Pacarana-SJF

Pacarana-SJF is the Bloom-filtered semi-join probe engine of one DDR5-4800 channel. It loads up
to 4,096 dimension rows into a hash table behind a blocked Bloom filter, then streams probe rows
through it at up to four per cycle and emits one (probe row, build row) pair for every probe key
that was built, in probe order. It is built in ASAP7 at 1.2 GHz as one top level, `sjf_top`,
with four placements of one hardened slice, `sjf_slice`, 36 SRAM macros, at-speed memory test
over a register ring, and scan.

![sjf_slice routed, run release-1](runs/images/sjf_slice_route.png)

The design is **not signed off**. Run release-1 (commit 4b9ce76) built both levels at the frozen
outline. The slice's sign-off ended SIGNOFF OPEN with 27 checks passed: it misses one hold path
of a chain input by 7.5 ps at FF. The top's sign-off ended SIGNOFF FAIL: its IR drop (0.76%),
timing, DRC and LVS pass, one clock pin's slew is 85 ps against 60 ps, the slice's verdict is
not PASS, and three stale pending rows failed. Release 1.0 is not made and no tag is set;
runs/release-1.rst says why. The fixes for those misses are in the next build, release-2. Every
open item is listed in signoff/pending with its figure.

## Targets and results

Memory timing rests on the kit's typical-only macro views, so every figure that involves a macro
pin is an estimate. Figures are from run release-1 (commit 4b9ce76) unless the last column says
otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833 ps | slice +12.5 ps, top +6.6 ps | release-1 |
| Hold at FF | 0 ps | slice -7.5 ps on one chain input (2 endpoints), top +5.7 ps | release-1 |
| Slice outline | 21,733 um2 | 21,732.7 um2 (147.42 um square) | release-1 |
| Static IR drop per rail | 0.4% slice, 1.6% top, 2% summed | slice 0.17% on both rails, top 0.76% VDD and 0.70% VSS, summed 0.94% and 0.88% | release-1 |
| Port register skew | 41.7 ps | slice 37.2 ps, top 31.3 ps | release-1 |
| Clock slew at TT | 60 ps | slice 31.2 ps, top 85.3 ps on one register 89 um from its leaf buffer | release-1 |
| Top outline | 108,140 um2 | 108,140 um2 | release-1 |
| Flat timing through the slice pins, both corners | met, each slice port within its budget | setup and hold met; six ports outside their budgets by 0.1 to 11.3 ps | release-1 |
| Probe rows per cycle, a tenth matching | >= 3.0 | 3.37 (bench workload run) | release-1 |
| Reject latency, dispatch to result register | <= 7 cycles | 6 cycles every reject; the slice latency bench requires exactly 6 | route-2, release-1 |
| Memory test, 36 macros, on the final netlists | pass, faults named | 36 pass, 7 planted faults each named by macro and address | release-1 |
| Mutants caught, all and control | 85%, 70% | slice 93.3%, 95%; top 93.3%, 85% | release-1 (slice), bench-3 (top) |
| Coverage, lines and branches | 90% | slice 100%, 100%; top 99.8%, 99.6% | release-1, bench-2 |
| Cells at synthesis | slice about 20,000, top about 18,000 | slice 18,212, top 40,057; doc/plan.rst breaks them down by unit | release-1 |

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

## Documents

- doc/interface.rst, the specification of ports, links, registers and outcomes
- doc/plan.rst, the plan with floorplan, clocking, budgets, power grid, sizes and the frozen outline
- doc/integration.rst, the notes for chip integration: pins, supplies, clocks, resets, budgets, scan, memory test and views
- doc/design_review.rst, the review findings and what covers each
- doc/models.rst and doc/protocol_models.rst, the reference, cycle and protocol models
- runs/runs.rst, the table of runs and the records of the runs that decided something
