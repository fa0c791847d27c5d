# Pacarana-SJF

Pacarana-SJF is the Bloom-filtered semi-join probe engine of one DDR5-4800 channel. It loads up
to 4,096 dimension rows into a hash table behind a blocked Bloom filter, then streams probe rows
through it at up to four per cycle and emits one (probe row, build row) pair for every probe key
that was built, in probe order. It is built in ASAP7 at 1.2 GHz as one top level, `sjf_top`,
with four placements of one hardened slice, `sjf_slice`, 36 SRAM macros, at-speed memory test
over a register ring, and scan.

![sjf_top routed, run release-12](runs/images/sjf_top_route_release-12.png)

**Release 1.5, commit 8e94fbd, passes sign-off at both levels with `--release`, and every own
target check, in run release-12** (runs/release-12.rst). It carries spare groups at both levels
(doc/plan.rst, Spare cells and late changes), the top's ECO that keeps the unchanged wires (run
eco-2), timing views whose setup and hold arcs carry each level's derates (run views-1), the
placed slice and top held to their floorplan and scan rules inside the build (run floorplan-1),
and a reject-latency assertion that judges only probes that the filter rejected. The build is
not one uninterrupted `make signoff`: it started at commit 2ff8a11, stopped in the top's fast
timing view, and was finished by hand, step for step as scripts/signoff.sh runs them, after
commit 8e94fbd mended the view script; the record says which steps ran where. Its slice is
release-11's figure for figure (commit d88e0aa, whose build was stopped inside the top's ECO).

Release 1.4, commit d733825, built and judged by run release-10 in one `make signoff` from a
fresh clone, is the last release signed off by one uninterrupted run (runs/release-10.rst).
Releases 1.2 (commit cc06169, run release-5), 1.3 (commit 8b7e7d2, run release-8) and 1.4 stay
buildable from their commits.

| Figure | Release 1.2 (run release-5) | Release 1.3 (run release-8) | Release 1.4 (run release-10) | Release 1.5 (run release-12) |
|---|---|---|---|---|
| Clock skew over both levels, SS | 95.0 ps | 100.6 ps | 72.8 ps | 76.0 ps |
| Clock insertion, SS | 485.2 ps | 517.8 ps | 489.7 ps | 485.4 ps |
| Flat timing, setup SS / hold FF | +7.5 / +3.6 ps | +0.8 / -4.0 ps | +9.1 / +2.4 ps | +8.4 / +5.1 ps |
| Slice ports within budget, SS and FF | 76 and 76 | 72 and 70 | 76 and 76 | 76 and 76 |
| Top cells at synthesis | 40,049 | 31,917 | 31,780 | 31,780 (sign-off's count; 31,788 in Yosys's statistics) |
| Top cell area after routing | 7,319.5 um2 | 6,442.3 um2 | 6,275.3 um2 | 6,340.9 um2 |
| Spine width | 62.208 um | 43.308 um | 43.308 um | 43.308 um |
| Die area | 108,140 um2 | 102,450 um2 | 102,450 um2 | 102,450 um2 |
| Bench-workload power, with the slices | 293.3 mW | 290.9 mW | 291.9 mW | 291.9 mW |
| Slice setup SS / hold FF | +2.4 / +1.6 ps | release 1.2's | release 1.2's | +8.89 / +0.41 ps |
| Spare cells, slice / top | none | none | none | 714 / 728 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS with `--release` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS with `--release` |

- `sjf_slice`: SIGNOFF PASS with `--release`, 29 checks passed (setup +8.89 ps at SS, hold
  +0.41 ps at FF).
- `sjf_top`: SIGNOFF PASS with `--release`, 30 checks passed (setup +8.43 ps at SS, hold
  +5.13 ps at FF).
- The project's own flat timing of both levels together is met: setup +8.4 ps at SS, hold
  +5.1 ps at FF, all 76 slice ports within their budgets at both corners.

![clock arrival by group at SS, run release-12](runs/images/clock_arrival_release-12.png)

Release 1.3's changes are recorded in runs/area-1.rst, runs/spine-1.rst, runs/release-6.rst,
runs/skew-1.rst, runs/release-7.rst and runs/release-8.rst, release 1.4's in runs/capture-1.rst,
runs/capture-2.rst, runs/release-9.rst and runs/release-10.rst, release 1.5's in
runs/spares-1.rst, runs/eco-2.rst, runs/release-11.rst, runs/views-1.rst, runs/floorplan-1.rst and
runs/release-12.rst, and signoff/pending lists the items still open.

## Releases

A release is named by its commit, and the repository carries no tags.

| Release | Commit | Run | Verdicts |
|---|---|---|---|
| 1.0 | 9a6a867 | release-2 | slice SIGNOFF PASS, also with `--release`; top SIGNOFF FAIL (slack, record); flat timing and the clock skew over both levels missed |
| 1.1 | 2336e87 | release-3 | slice and top SIGNOFF PASS, also with `--release`; flat timing missed (setup -25.2 ps at SS, slice ports over budget) |
| 1.2 | cc06169 | release-5 | slice and top SIGNOFF PASS, also with `--release`; flat timing and every other own target check passed; signed off |
| 1.3 | 8b7e7d2 | release-8 | slice and top SIGNOFF PASS, also with `--release`; flat timing and the clock skew over both levels (100.6 ps) missed; signed off |
| 1.4 | d733825 | release-10 | slice and top SIGNOFF PASS, also with `--release`; flat timing, the clock skew over both levels (72.8 ps) and every other own target check passed; signed off |
| 1.5 | 8e94fbd | release-12 | slice and top SIGNOFF PASS with `--release`; flat timing, the clock skew over both levels (76.0 ps) and every other own target check passed; `make signoff` of 2ff8a11 stopped in the top's fast view and was finished by hand at 8e94fbd |

Releases 1.5 and 1.4 meet every target that sign-off and the project's own target checks measure,
all but the top's cell count aimed at from release 1.3 on (31,780 against 30,000); release 1.2
meets the same. Releases 1.3 to 1.5 have the smaller die (102,450 against 108,140 um2). Builds that
were not signed off (commit a87f8db, run release-6; commit ed65ecb, run release-7; commit e2dcaee,
run release-9, which failed the top's record alone; commit d88e0aa, run release-11, stopped inside
the top's ECO stage) are listed in runs/runs.rst.

## Targets and results

Memory timing rests on the kit's typical-only macro views, so every figure that involves a macro
pin is an estimate. Figures are from run release-12 (commit 8e94fbd, release 1.5) where that run
reached them, and from run release-10 (commit d733825, release 1.4) where the Run column says so.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | slice PASS, top PASS, both with `--release` | release-12 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833 ps | slice +8.89 ps, top +8.43 ps | release-12 |
| Hold at FF | 0 ps | slice +0.41 ps, top +5.13 ps | release-12 |
| Slice outline | 21,733 um2 | 21,732.7 um2 (147.42 um square) | release-12 |
| Top outline | 108,140 um2 (103,000 aimed at in release 1.3; 102,450 in release 1.4) | 102,449.7 um2 (340.308 by 301.05 um, spine 43.308 um) | release-12 |
| Static IR drop per rail | 0.4% slice, 1.6% top, 2% summed | slice 0.187%, top 1.013% (the worse rail of each, VDD and VSS); summed VDD 1.04%, VSS 1.19% | release-12 |
| Port register skew | 41.65 ps | slice 40.48 ps (FF), top 21.8 ps (SS) | release-12 |
| Clock slew at TT | 60 ps | slice 26.3 ps, top 42.4 ps | release-12 |
| Clock insertion and skew over both levels, SS | 595 ps, 100 ps | clk insertion 485.4 ps, skew 76.0 ps; ring_clk 255.1 ps, 51.5 ps | release-12 |
| Flat timing through the slice pins, both corners | met, each slice port within its budget | met: setup +8.4 ps (SS), hold +5.1 ps (FF), through the slice pins +82.0 ps (SS) and +8.4 ps (FF), all 76 slice ports within budget at both corners | release-12 |
| Probe rows per cycle, a tenth matching | >= 3.0 (3.3 in release 1.4) | 3.37 (bench workload run; sign-off's goals check) | release-12 |
| Reject latency, dispatch to result register | <= 7 cycles | 6 cycles for every one of 93 rejects; 3 probes that passed the filter and missed are printed and not judged | release-12 |
| Memory test, 36 macros, on the final netlists | pass, faults named | 36 pass; 7 planted faults (two banks of the top's reorder buffer, filter, heads and chains in four slices) each named by macro and address | release-12 |
| Scan shift (all 64 chains) and four-state simulations, final netlists | pass | pass at both levels | release-12 |
| Mutants caught, all and control | 85%, 70% | slice 93.3%, 95%; top 93.3%, 90% | release-12 |
| Coverage, lines and branches | 90% | slice 100%, 100%; top 99.8%, 99.6% | release-12 |
| Cells at synthesis | slice about 20,000, top about 18,000 (30,000 aimed at in release 1.3, at most 32,500 in release 1.4) | slice 18,204, top **31,780** (sign-off's count); doc/plan.rst breaks them down by unit | release-12 |
| Power, bench workload | none set | slice 60.4 mW, top with its slices 291.9 mW | release-12 |

## Using it

Tools that the project needs, all installed on the build machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at
`$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3, ImageMagick for `make clock-picture`, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make check` | The test command: reference-model tests; a small block's timing views against the block timed flat (`make view-derates`); sign-off's lock, design, bench, mutant and coverage checks at both levels; the slice through placement with its floorplan and chain check, its four-state and scan shift simulations; the early sign-off checks of both levels; the top placed on the placed slice's interface views and held to its floorplan and scan rules (slice orientations and quadrants, banks on the centre line, pin sides, supply pins and straps, chains, spares, constraints) |
| `make signoff` | Both levels from a clean checkout to GDS, each held to its floorplan and scan rules once placed (a failure stops the build), the full `signoff` run of each with the release bars (`--release`; a run without them follows only where they fail), the scan shift, four-state and memory test simulations, the views read back, and the project's own target checks, flat timing and the spare count among them, and the picture of the clock by group. The slice's sign-off and simulations run beside the top's flow, and the top's simulations beside its sign-off (scripts/signoff.sh) |
| `make slice-rehearsal`, `make top-rehearsal` | A metal-only fix rehearsed on the built level: the patch in eco/ reconnects spare cells, only the nets whose pins changed are routed again among the held wires, checked after each pass, then the final report, the GDS and the comparison with the released GDS layer by layer. Judged by `signoff run signoff/sjf_slice_rehearsal.toml` or `sjf_top_rehearsal.toml`, whose frozen section compares with the released database. The patches pick their nets and spares from the database that they are given, so they serve any layout; they were last run at commit 2ec2066 (run rehearsal-2). No part of the hand-off, `make signoff` or CI |
| `make handoff` | Both levels to GDS with their views in build/slice/views and build/top/views: GDS, LEF, Liberty at three corners, netlist, SPEF (ASAP7 has one set of extraction rules, so one SPEF serves every corner), the constraints of both modes and the scan chain list |
| `make views-check` | Reads the views back: outline in LEF and GDS, pins, Liberty with the netlist, SPEF, constraints, chain list |
| `make targets`, `make gate` | The own target checks, and the gate-level simulations (scan shift, four-state, `make gate-bist` for the memory test of all 36 macros with planted faults), on the built databases |
| `make bench`, `make model` | The testbench on the RTL without sign-off, and the Murphi models (outside CI) |

`build/` holds every result and is never committed. The flow's stages are listed in
`flow/flow.mk`. Each level ends in an ECO stage on the routed database. The slice's swaps
thresholds, then buffers and sizes on an incremental global route with only the changed nets
routed again. Release 1.4's top (commit d733825) swaps thresholds only. Since that release the
top's ECO takes two rounds: buffering and sizing with only the changed nets routed again and every
other wire kept (run eco-2, on release-10's routed top), then threshold swaps on the new
extraction; `ECO_ROUTE_ALL=1` routes every net again in the first round instead (run eco-1). No
release has been built with either yet: run release-11 did not reach the top's ECO, while its
slice's ECO stage, which shares the flow, kept every wire but those of the 4 nets that it changed
and routed them clean. Both levels carry spare groups from commit 43d2c45 on, placed after the
scan stitch (flow/spares.txt, flow/scripts/spares.tcl), and `make targets` counts them
(`scripts/targets/run.sh spares`). `make clock-picture` draws the core clock's arrival at SS by group over both levels from flat
timing (it needs ImageMagick's `convert`).

## Open items

- Release 1.5's build was not one uninterrupted `make signoff` (signoff/pending, `release_1_5`):
  it stopped in the top's fast timing view and was finished by hand at commit 8e94fbd. One
  uninterrupted run of that commit or a later one is still to be made; on this machine the
  stopped run took 3 h 45 min to that point and the rest about 70 minutes.
- The top's static IR drop rose from 0.779% (VDD, release 1.4) to 1.013% (VSS) in release 1.5,
  worst at the clock trunk's first tree buffer at the spine's centre. It is within the 1.6% limit
  and the 2% sum (VSS 1.19%); why it rose was not read.
- The top's metal-only rehearsal has not been judged by sign-off on a release 1.5 database
  (signoff/pending, `top_rehearsal`): on the routed top before its ECO, the first pass left 10
  corner spacings that the router did not see, seven on the net that crosses the reorder
  buffer's banks, and the second pass was cut off (run rehearsal-2).
- The slice's chain-input hold at FF is +0.41 ps in release 1.5 (+1.6 ps in release 1.2's slice),
  met but thinner.
- The top's ECO in release 1.5 routes 310 nets again among the kept wires, against run eco-2's
  65, because `repair_design` with the flow's 25% slew margin buffers every net within a quarter
  of its slew limit (66 nets, where the timer found one violation). It routed clean in seven
  passes (24.5 minutes), and the top signs off, but a narrower margin in the ECO alone would move
  fewer wires (run release-12).
- In release 1.4 the top's own final report, read with the budget views, puts the chain inputs
  `scan_in[7]` and `scan_in[0]` of `u_slice_ne` 2.15 and 0.19 ps under their hold requirement at
  FF, while flat timing and sign-off find them met; the difference is the budget views' 6 ps hold
  margin, which flat timing's budget figure does not add. Run eco-1's two-round ECO left no
  failing endpoint in any of the three.
- Release 1.4's slice's chain-input paths keep only 2.4 ps of setup and 1.6 ps of hold.
- The top is 31,780 cells at synthesis in release 1.4 (within the 32,500 that release 1.4
  allows) against the 30,000 aimed at in release 1.3 and the estimated 18,000 (doc/plan.rst,
  Sizes; run area-1 records the rebuild and three attempts beyond it).
- In the top's fast timing view, 95 of 1,438 setup and hold values carry no derate (62 at
  inputs of `in_tdata`, 32 at `in_tkeep` and one at `out_tready`), because the SDF from which the derated values are read
  back gives a non-unate arc one delay for each output edge and loses the other edge's (run
  release-12). Every value of the slice's views and of the top's slow and typical views is derated.
- The timing views carry each level's derates in their setup and hold arcs (run views-1), but a
  clock-to-output arc holds one value, the latest arrival, and the input checks count the
  constraints' input driver. On the slice, a parent's hold check is therefore optimistic by up to
  20.6 ps (SS) and 12.4 ps (FF) on paths out of it and up to 22.6 ps (SS) on paths into it. The
  top's sign-off reads these views, so at the slice pins only the project's flat timing of both
  levels judges those margins (doc/integration.rst, Views).
- The top's reject-latency assertion reads the filter outcome inside the slices by hierarchical
  reference, so it runs only in the top's own benches, where the slices are RTL; the slice's
  sign-off benches and netlist simulations compile it out.
- CI places the top on the placed slice's interface views and holds it to the floorplan and scan
  rules there; the routed slice's views reach the same check only in `make handoff` and
  `make signoff`.
- Weaknesses that stay listed: four mutants survive at the top, 2, 27, 90 and 100 as run
  release-10 numbers them (the empty flag is 101 in run area-1), none of them seen at the ports
  (doc/design_review.rst, T2); the gate-level simulations have no clock-tree delay; a top detailed
  route needs about 18 to 21 GB, so two side by side fill this machine's 47 GB: in run budget-1 a
  trial's route beside a release build was killed for memory, as was trial t4's beside run
  release-9 and an ECO probe (run capture-2), and in runs release-8 and early-1 both finished, as
  did release-10's top route where it overlapped run eco-1's first round for about ten minutes,
  with the trial's processes first in line for the out-of-memory choice.

## Documents

- doc/interface.rst, the specification of ports, links, registers and outcomes
- doc/plan.rst, the plan with floorplan, clocking, budgets, power grid, sizes and the frozen outline
- doc/integration.rst, the notes for chip integration: pins, supplies, clocks, resets, budgets, scan, memory test and views
- doc/design_review.rst, the review findings and what covers each
- doc/models.rst and doc/protocol_models.rst, the reference, cycle and protocol models
- runs/runs.rst, the table of runs and the records of the runs that decided something
