# Pacarana-SJF

Pacarana-SJF is the Bloom-filtered semi-join probe engine of one DDR5-4800 channel. It loads up
to 4,096 dimension rows into a hash table behind a blocked Bloom filter, then streams probe rows
through it at up to four per cycle and emits one (probe row, build row) pair for every probe key
that was built, in probe order. It is built in ASAP7 at 1.2 GHz as one top level, `sjf_top`,
with four placements of one hardened slice, `sjf_slice`, 36 SRAM macros, at-speed memory test
over a register ring, and scan.

![sjf_top after placement](runs/images/sjf_top_place.png)

The design is **not signed off**. It has reached placement at both levels; routing, GDS and the
full sign-off run are still to come. The table below says what has been measured so far.

## Targets and results

| Target | Limit | Result | Where measured |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 833 ps, setup WNS >= 0 | see runs/runs.rst | placement, not sign-off |
| Probe rows per cycle, a tenth matching | >= 3.0 | see runs/runs.rst | testbench workload run |
| Reject latency, dispatch to result register | <= 7 cycles | 6 cycles | RTL assertion in every bench run |
| Insertion delay and skew, both levels | <= 595 ps, <= 100 ps | not measured | no clock tree yet |
| SLVT share of cells | <= 28% | not measured | |
| Static IR drop per rail | 2% (0.4% slice, 1.6% top) | not measured | |
| Slice utilization, routed | 54% | not measured | |
| Scan chains | <= 64 of <= 400 flops | not stitched | |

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
