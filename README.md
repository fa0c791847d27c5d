# Pacarana-SJF

Pacarana-SJF is the Bloom-filtered semi-join probe engine of one DDR5-4800 channel. It loads up
to 4,096 dimension rows into a hash table behind a blocked Bloom filter, then streams probe rows
through it at up to four per cycle and emits one (probe row, build row) pair for every probe key
that was built, in probe order. It is built in ASAP7 at 1.2 GHz as one top level, `sjf_top`,
with four placements of one hardened slice, `sjf_slice`, 36 SRAM macros, at-speed memory test
over a register ring, and scan.

![sjf_top after placement](runs/images/sjf_top_place.png)

The design is **not signed off**. Both levels have reached placement with positive setup slack;
routing, GDS and the full sign-off run are still to come.

## Targets and results

Figures at placement are estimates: ideal clocks, estimated wires, typical-only memory views.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833 ps | slice +27.0 ps, top +23.1 ps setup slack at placement; hold not repaired | place-2, RTL of ce0d946 |
| Probe rows per cycle, a tenth matching | >= 3.0 | 3.37 (bench workload run); 3.73 in the cycle model | bench-1, e8e362b |
| Reject latency, dispatch to result register | <= 7 cycles | 6 cycles under the stated condition; RTL assertions in every bench run | bench-1, e8e362b |
| Mutants caught, all and control | 85%, 70% | top 86.7%, 70%; slice 90%, 90% | bench-1, e8e362b |
| Insertion delay and skew, both levels | <= 595 ps, <= 100 ps | open: no clock tree at the top | |
| SLVT share of cells | <= 28% | open: 23.7% (slice) and 12.9% (top) at synthesis only | place-2 |
| Static IR drop per rail | 2% (0.4% slice, 1.6% top) | open: not routed | |
| Slice utilization, routed | 54% | open: 51.5% at placement | place-2 |
| Scan chains | <= 64 of <= 400 flops | open: flops swapped, chains not stitched | place-2 |
| Cells, planned | about 98,000 | 112,905 at synthesis (slice 18,212, top 40,057) | place-2 |

Open items are listed in signoff/pending. Nothing is signed off yet: no level has been routed
or run through the whole `signoff` command.

## Using it

Tools that the project needs, all installed on the build machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at
`$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Python 3, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make check` | The test command: reference-model tests, sign-off's lock, design and bench checks at both levels, the slice through global placement with its floorplan check, and the early sign-off checks of both levels |
| `make bench` | The testbench runs on the RTL without sign-off |
| `make model` | The Murphi models of the link protocol and the insert unit (outside CI) |
| `make slice-place`, `make top-place` | Each level through placement; `flow/flow.mk` lists every stage |

`build/` holds every result and is never committed.

## Documents

- doc/interface.rst, the specification of ports, links, registers and outcomes
- doc/plan.rst, the plan with floorplan, clocking, budgets and sizes
- doc/design_review.rst, the review findings and what covers each
- doc/models.rst and doc/protocol_models.rst, the reference, cycle and protocol models
- runs/runs.rst, the table of runs and the records of the runs that decided something
