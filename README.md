# Pacarana-SJF

Pacarana-SJF is the Bloom-filtered semi-join probe engine of one DDR5-4800 channel. It loads up
to 4,096 dimension rows into a hash table behind a blocked Bloom filter, then streams probe rows
through it at up to four per cycle and emits one (probe row, build row) pair for every probe key
that was built, in probe order. It is built in ASAP7 at 1.2 GHz as one top level, `sjf_top`,
with four placements of one hardened slice, `sjf_slice`, 36 SRAM macros, at-speed memory test
over a register ring, and scan.

![sjf_top routed, run route-2](runs/images/sjf_top_route.png)

The design is **not signed off**. Both levels have been routed to GDS and run through the whole
`signoff` command once (run route-2). The slice's run ends `SIGNOFF OPEN` with 25 checks
passed: it misses only its IR drop share by 0.013 points,
one hold path by 0.7 ps and the skew of eight port registers. The top passes DRC, LVS, routing,
equivalence and the gate-level bench, and its largest miss is IR drop (7.7% against 1.6%),
followed by the skew of its port registers and across the two levels. Every miss is listed in
signoff/pending with its figure. The RTL is frozen as of this pass, and the frozen slice outline
(147.42 um square at 54%) is recorded in doc/plan.rst for the next build.

## Targets and results

Memory timing rests on the kit's typical-only macro views, so every figure that involves a macro
pin is an estimate.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833 ps | slice +12.8 ps; top -1.8 ps on 4 endpoints; flat, both levels, -20.0 ps through the slice pins | route-2, fb72109 and f18b338 |
| Hold at FF | 0 ps | slice -0.7 ps on one scan input; top +3.1 ps | route-2 |
| Probe rows per cycle, a tenth matching | >= 3.0 | 3.37 (bench workload run) | bench-1, e8e362b |
| Reject latency, dispatch to result register | <= 7 cycles | 6 cycles, 85 of 85 rejects (own script on the bench) | route-2 |
| Insertion delay and skew, both levels | <= 595 ps, <= 100 ps | insertion 499.8 ps, skew 138.1 ps (flat timing, slow corner) | route-2 |
| SLVT share of cells | <= 28% | slice 16.8%, top 6.6%, whole design 13.0% | route-2 |
| Static IR drop per rail, both levels | 2% (0.4% slice, 1.6% top) | slice 0.41% VDD, 0.37% VSS; top 7.68% VDD, 7.36% VSS | route-2 |
| Slice utilization, routed | 54% | 53.2%; the frozen outline of 147.42 um takes it to 54% | route-2 |
| Plain channels | <= 12 um | 7.67 um in the slice, 1.85 um between the slice rows | route-2 |
| Scan chains | <= 64 of <= 400 flops | 64 chains, 37 to 355 flops; every chain flushed in simulation | route-2 |
| Mutants caught, all and control | 85%, 70% | top 90%, 75%; slice 90%, 95% | bench-2, c0cfaf2 |
| Coverage, lines and branches | 90% | top 99.8%, 99.6%; slice 100%, 100% | bench-2, c0cfaf2 |
| Cells, planned | about 98,000 | 112,905 at synthesis (slice 18,204, top 40,057) | place-2 |

The records in runs/ give each run's reports and the commit of its flow.

## Using it

Tools that the project needs, all installed on the build machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at
`$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make check` | The test command: reference-model tests; sign-off's lock, design, bench, mutant and coverage checks at both levels; the slice through placement with its floorplan and chain check, its four-state and scan shift simulations; the early sign-off checks of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the full `signoff` run of each, the scan shift and four-state simulations and the project's own target checks, flat timing among them |
| `make handoff` | Both levels to GDS with their views in build/slice/views and build/top/views: GDS, LEF, Liberty at three corners, netlist, SPEF and the constraints of both modes |
| `make targets`, `make gate` | The own target checks, and the gate-level simulations, on the built databases |
| `make bench`, `make model` | The testbench on the RTL without sign-off, and the Murphi models (outside CI) |

`build/` holds every result and is never committed. The flow's stages are listed in
`flow/flow.mk`; each level ends in an ECO stage that swaps cell thresholds on the routed
database.

## Documents

- doc/interface.rst, the specification of ports, links, registers and outcomes
- doc/plan.rst, the plan with floorplan, clocking, budgets, sizes and the frozen outline
- doc/design_review.rst, the review findings and what covers each
- doc/models.rst and doc/protocol_models.rst, the reference, cycle and protocol models
- runs/runs.rst, the table of runs and the records of the runs that decided something
