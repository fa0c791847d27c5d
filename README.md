# Pacarana-SJF

Pacarana-SJF is the Bloom-filtered semi-join probe engine of one DDR5-4800 channel. It loads up
to 4,096 dimension rows into a hash table behind a blocked Bloom filter, then streams probe rows
through it at up to four per cycle and emits one (probe row, build row) pair for every probe key
that was built, in probe order. It is built in ASAP7 at 1.2 GHz as one top level, `sjf_top`,
with four placements of one hardened slice, `sjf_slice`, 36 SRAM macros, at-speed memory test
over a register ring, and scan.

![sjf_top routed, run release-2](runs/images/sjf_top_route.png)

**Release 1.0 is commit 9a6a867 (tag `v1.0`), built and judged by run release-2**: one
`make signoff` from a fresh clone into an empty build folder, with no step by hand.

- `sjf_slice` is **signed off**: SIGNOFF PASS, 29 checks passed, also with `--release`.
- `sjf_top` is **not signed off**: SIGNOFF FAIL on two checks. Slack: setup misses by 12.8 ps at
  SS on 7 endpoints and hold by 4.8 ps at FF on 5. The cause is the ECO stage's unguarded
  threshold swaps, which took the routed top from -5.9 ps setup and +2.2 ps hold to worse on
  both. Record: the top's cell area and wire length moved more than 2% from the recorded
  figures. Clocks, IR drop, DRC, LVS, levels and the other checks pass.

The fix for the top's ECO is committed after the release (commit a5c13df): each threshold swap is
guarded by the other check's slack at the cell. Its ECO stage was run as a trial on release-2's
routed top, and sign-off's slack, clocks, electrical and levels checks pass on the result (setup
+11.9 ps, hold +4.5 ps), and a full sign-off run of the trial database ended SIGNOFF PASS. The
trial is not a clean build. The top is signed off only when a clean
`make signoff` at that commit gives SIGNOFF PASS, which has not been run yet. runs/release-2.rst
has the record, and signoff/pending lists every open item.

## Targets and results

Memory timing rests on the kit's typical-only macro views, so every figure that involves a macro
pin is an estimate. Figures are from run release-2 (commit 9a6a867, the release) unless the last
column says otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | slice PASS (also `--release`); top FAIL on slack and record | release-2 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833 ps | slice +2.4 ps; top -12.8 ps (7 endpoints), +11.9 ps in the trial of the guarded ECO | release-2, release-2 trial |
| Hold at FF | 0 ps | slice +1.6 ps; top -4.8 ps (5 endpoints), +4.5 ps in the trial | release-2, release-2 trial |
| Slice outline | 21,733 um2 | 21,732.7 um2 (147.42 um square) | release-2 |
| Top outline | 108,140 um2 | 108,139.6 um2 | release-2 |
| Static IR drop per rail | 0.4% slice, 1.6% top, 2% summed | slice 0.177% VDD, 0.181% VSS; top 0.762% VDD, 0.705% VSS; summed 0.94% VDD, 0.886% VSS | release-2 |
| Port register skew | 41.7 ps | slice 39.4 ps, top 38.1 ps | release-2 |
| Clock slew at TT | 60 ps | slice 24.1 ps, top 26.2 ps | release-2 |
| Clock insertion and skew over both levels, SS | 595 ps, 100 ps | clk insertion 578.1 ps, skew 109.8 ps (missed: the top's registers land about 40 ps after the slices'); ring_clk 241.3 ps, 17.8 ps | release-2 |
| Flat timing through the slice pins, both corners | met, each slice port within its budget | missed: setup -48.4 ps at SS through the slice pins (reset and response paths), hold -4.3 ps at SS and -2.3 ps at FF; nine ports outside their budgets at SS, none at FF | release-2 |
| Probe rows per cycle, a tenth matching | >= 3.0 | 3.37 (bench workload run) | release-2 |
| Reject latency, dispatch to result register | <= 7 cycles | 6 cycles for every one of 92 rejects | release-2 |
| Memory test, 36 macros, on the final netlists | pass, faults named | 36 pass; 7 planted faults (a bank of the top's reorder buffer, filter, heads and chains in four slices) each named by macro and address | release-2 |
| Scan shift (all 64 chains) and four-state simulations, final netlists | pass | pass at both levels | release-2 |
| Mutants caught, all and control | 85%, 70% | slice 93.3%, 95%; top 93.3%, 85% | release-1 (slice), bench-3 (top) |
| Coverage, lines and branches | 90% | slice 100%, 100%; top 99.8%, 99.6% | release-1, bench-2 |
| Cells at synthesis | slice about 20,000, top about 18,000 | slice 18,204, top 40,049; doc/plan.rst breaks them down by unit | release-2 |
| Power, bench workload | none set | slice 60.4 mW, top with its slices 291.6 mW | release-2 |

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

- The top's slack and record checks in the release build (above); the guarded ECO awaits a clean build.
- Flat timing and the clock skew over both levels (rows above): the top's tree in release-2 lands
  its registers about 40 ps after the slices'. The cause is not yet traced.
- The chain inputs' 20 ps hold budget: in release-1 the top delivered 13.3 ps into one slice
  (doc/plan.rst, Budgets).
- The slice's chain-input paths keep only 2.4 ps of setup and 1.6 ps of hold.
- Weaknesses that stay listed: flat synthesis merges the eleven reset synchronizers; top mutants
  3, 27, 90, 95 and 101 cannot be seen at the ports (doc/design_review.rst, T2); nothing checks the
  probe rate of at least 3.0 rows per cycle automatically; the gate-level simulations have no
  clock-tree delay; the top's ECO swaps thresholds only, since a buffering trial left 391 router
  violations; a top detailed route needs about 22 GB.

## Documents

- doc/interface.rst, the specification of ports, links, registers and outcomes
- doc/plan.rst, the plan with floorplan, clocking, budgets, power grid, sizes and the frozen outline
- doc/integration.rst, the notes for chip integration: pins, supplies, clocks, resets, budgets, scan, memory test and views
- doc/design_review.rst, the review findings and what covers each
- doc/models.rst and doc/protocol_models.rst, the reference, cycle and protocol models
- runs/runs.rst, the table of runs and the records of the runs that decided something
