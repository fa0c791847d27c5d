Release 1.5 build of commit 8e94fbd (release-12)
=================================================

A ``make signoff`` of commit 2ff8a11 at 8 threads, in a clone of its own with an empty build
folder, stopped in the top's views and was finished by hand at commit 8e94fbd (below). The
commits carry release 1.5's spare groups and keep-wires ECO (commit d88e0aa, run
release-11) and three mends:

- The top's reject-latency assertion judges only probes that the slice's filter rejected, and
  asserts that it saw the filter outcome of each (commits cd37e32 and aaa6244). A probe that
  passes the filter and misses had stopped the bench as a late reject.
- The slow, fast and typical timing views of both levels carry the level's derates in their setup
  and hold arcs (commits ee51d45 and 2ff8a11, run views-1). ``write_timing_model`` had set them
  aside, so the top's sign-off and the hand-off views had no OCV inside a level on the paths into
  its pins.
- The placed slice and top are held to their floorplan and scan rules as part of their place
  stage, so a failure stops the build, and CI places the top on the slice's interface views and
  runs the same check (commits 00295ae and 61880b9, run floorplan-1).

How the build ran
-----------------

The slice's stages up to its routed database were started at 20:44 from commit b9ea4e6 in the
same clone and build folder, and its ECO stage at 21:44 from commit 00295ae, while the mends were
written. None of the files that those stages read differs between those commits and 2ff8a11: the
slice's RTL, constraints, configuration and the ECO script are unchanged, and the two hook
scripts that changed (the floorplan check and the view scripts) run in later steps. The clone was
then brought to 2ff8a11 and ``make signoff`` started at 22:35. It found the slice's flow stages and
its ECO up to date, ran the slice's floorplan check and wrote the slice's views, and built
everything after them. Commits after 2ff8a11 that were brought into the clone while the top's
flow ran change documents and run records only.

At 02:19 ``make handoff`` stopped in the top's fast timing view, so ``make signoff`` ended there
with ``missed: handoff``::

    [ERROR FLW-1023] view derates: out_tready setup rise against clk is -148.79298 in the view but
      not from the SDF read back (.../view_derates_fast/unit.lib)

The SDF that the derated views are read from gives a non-unate arc one delay for each output
edge, so the other input edge's delay is lost: on ``out_tready``'s path an XNOR2's B to Y arc
gives a falling output 27.14 ps after a rising B at FF, and the SDF's unconditional entry for
that arc carries 19.72 ps for a falling output. Commit 8e94fbd keeps such a value at the plain model's figure, names it, and stops the
view only when more than a tenth of the values are lost. The rest of the build was then run by
hand in the same clone, as scripts/signoff.sh runs it: the top's sign-off with ``--release`` at
``-j 8`` and the top's simulations beside it from 02:24 (the top's sign-off reads the slices'
views and the top's final database, not the top's views), and ``make handoff SLICE_BUILT=1`` at
8e94fbd from 02:28, which found every stage up to date, ran the top's floorplan check again and
wrote the top's views and the pictures; then the views' read-back, the own target checks, the
clock picture and the integration notes' figures. So this is not one uninterrupted ``make
signoff``.

The slice's views were written with 2ff8a11's view scripts. The scripts of 8e94fbd, run again on
the same routed slice in a folder of their own, gave the slice's timing, budget and early views
at SS and FF byte for byte the same.

Beside the build, ``make check`` of commit 35d31f4 ran at a lower priority from 22:50 to 23:38:
11 of 11 steps passed, the top's placement and floorplan check among them.

Slice
-----

Stage times: synthesis 1 min, floorplan 1.7, placement 4.8, tree 3.2, global route 4.9,
detailed route 33.1 (12.9 GB), fill and final report 3.9, the ECO stage 20.5 with its report and
GDS 2.6, the floorplan check 0.3, the three views and the abstract 4.4 (the derated views take
about a minute a corner against half a minute before).

The slice repeats release-11's exactly. Its ECO stage again found one hold miss at FF (-2.16 ps),
added 2 cells and routed 4 nets again, with the tree's rule taken off 12 kept clock nets, and
ended at +9.08 ps of setup and +0.75 ps of hold in its own report. Every figure that sign-off
prints is the same as in release-11:

``signoff run signoff/sjf_slice.toml --release -j 4`` (22:41 to 23:13)::

    SIGNOFF PASS sjf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=2923.6 wire_length_um=1.9262e+05 power_mw=60.417 period_ns=0.833
      setup_slack_ns=0.008886 hold_slack_ns=0.000406 ...

The scan shift simulation of all 9 chains and the four-state simulation passed on the slice's
final netlist.

The slice's floorplan check, now part of its place stage::

    check_floorplan: sjf_slice passed

Top
---

Stage times at 8 threads: synthesis 3.1 min (31,788 cells in Yosys's statistics, four slices
among them), floorplan 2.0 min, placement 12.4 min, the floorplan check 2.0 min, tree 13.0 min,
global route 20.5 min (no overflow, M3 the fullest at 42.09%, worst setup slack +10.06 ps after
its repair), detailed route 93.5 min (18.8 GB, passes leaving 23,390, 5,519, 4,615, 321, 1 and 0
violations), fill and final report 6 min (worst setup slack -6.78 ps at SS, total -23.88 ps, hold
+2.09 ps at FF). Every figure up to this point is release-11's: the top's place and route read
the slices' budget views, which the derated views changed only at ``rst_n`` (run views-1), and
the top came out the same, violation for violation.

The top's floorplan check, now part of its place stage, passed on its first run in a build::

    check_floorplan: core 338.15 x 298.89 um, cells 5671 um2, macros 87339 um2, utilization 92.0%
    check_floorplan: 7546 scan flops, 52 spare flops, 22 reset synchronizer flops
    check_floorplan: 64 scan chains, the longest of 355 flops
    check_floorplan: spine 43.31 um from 148.50 to 191.81, channel between slice rows 4.01 um
    check_floorplan: slow corner worst setup slack 24.8 ps, total negative slack 0.0 ps
    check_floorplan: sjf_top passed

The ECO stage's first round made the same 58 swaps to SLVT for setup and one for slew as in
release-11, which took the worst setup slack from -6.78 to +8.35 ps with one slew violation left.
The 310 nets that it then routes again, against run eco-2's 65, come from ``repair_design``: run
with the flow's 25% slew margin it takes every net within a quarter of its slew limit for a
violation, and found 66 such nets where the timer had one::

    [INFO RSZ-0034] Found 66 slew violations.
    [INFO RSZ-0038] Inserted 65 buffers in 66 nets.
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0976] eco: 68 cells added, 114 moved or resized, 310 nets to route again, 29 kept clock nets without their non-default rule

Its detailed route among the held wires began at 01:27 after 10 minutes of pin access and took
seven passes, leaving 2,429, 172, 83, 2, 1, 1 and 0 violations (24.5 minutes, 20.6 GB at its
peak). Release-11 was stopped during the second of them. On the parasitics extracted from the
new wires the round ended at +8.42 ps of setup at SS and +5.13 ps of hold at FF, with no slew,
capacitance or fanout violation::

    [INFO FLW-0973] eco after, slow: setup 8.42 ps, hold 22.69 ps
    [INFO FLW-0973] eco after, fast: setup 106.11 ps, hold 5.13 ps
    [INFO FLW-0979] eco: no setup, hold, slew, capacitance or fanout violation left


The second round, threshold swaps on the new extraction, found nothing to swap. The top's views
were then written at 8e94fbd: the slow and typical views derate all 1,438 setup and hold values,
and the fast view 1,343, keeping the plain figure at 62 inputs of ``in_tdata``, 32 of
``in_tkeep`` and at ``out_tready``. The views' read-back (``make views-check``) passed, as did the
top's scan shift simulation of all 64 chains, its four-state simulation and the memory test of all
36 macros with the planted faults.

Sign-off of the top, ``signoff run signoff/sjf_top.toml --release -j 8`` (02:24 to 03:25, 3,667 s)::

    SIGNOFF PASS sjf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: bench_probe_rows_per_cycle=3.37 synth_cells=31780 ... cell_area_um2=6340.9
      wire_length_um=3.5324e+05 power_mw=291.93 period_ns=0.833 setup_slack_ns=0.008425
      hold_slack_ns=0.005132 timed_endpoints=33434 exceptions=14 excepted_endpoints=156

It timed the slices with their derated views. Since the top's sign-off passed with ``--release``,
the run without the release bars that scripts/signoff.sh keeps for a failure did not run.

Own target checks
-----------------

``make targets`` (265 s) passed every check::

    PASS slvt_share: sjf_slice 16.4%, sjf_top 14.3%, design 15.7% SLVT (at most 28%)
    PASS slice_utilization: 54.45% of the 145.26 um core (cells 3063 um2, macros 8427 um2), target 54% within 1 point
    PASS channel_width: sjf_slice 18 gaps, widest plain channel 7.45 um (at most 12 um); sjf_top 8 gaps, widest plain channel 4.01 um (at most 12 um)
    PASS scan_chains: 64 chains at the top (at most 64), 37 to 355 flops (at most 400), 19038 flops in all; slice chains 9
    PASS reject_latency: 93 rejects, 6 to 6 cycles (at most 7, at least 50 samples)
    PASS ir_drop_sum: slice plus top VDD 1.04%, VSS 1.19% (at most 2% per rail)
    PASS flat_timing: slow: setup 8.4 ps, hold 22.7 ps, through the slice pins setup 82.0 ps, hold 70.7 ps, 76 slice ports within budget; fast: setup 163.0 ps, hold 5.1 ps, through the slice pins setup 206.8 ps, hold 8.4 ps, 76 slice ports within budget
    PASS clock_insertion_skew: clk insertion 485.4 ps, skew 76.0 ps, ring_clk insertion 255.1 ps, skew 51.5 ps at the slow corner (at most 595 and 100 ps)
    PASS memory_paths: filter read to response entry 19.2 ps at u_responder_0.done_q[0]$_SDFFE_PN0P_/D; into the filter macro 12.1 ps at u_filter_0.u_macro/wd_in[40]
    PASS spares: slice 51 of 51 groups complete, 714 cells (3.17%, 78.1 um2), greatest distance 19.8 um; top 52 of 52 groups complete, 728 cells (1.78%, 79.6 um2), greatest distance 21.8 um

The reject-latency figure is taken from the bench logs of the top's sign-off, with the new
classification: 93 rejects, each 6 cycles, and 3 traced probes that passed the filter and missed,
printed and not judged. The clock picture and the integration notes' generated figures were
written from this build (``make clock-picture``, ``scripts/doc_figures.py --write``), and
``scripts/doc_figures.py`` then found all 12 parts of the notes in agreement with the build.

=========================================  =====================  ======================================
Figure                                     Release 1.4            Release 1.5
                                           (run release-10)       (run release-12)
=========================================  =====================  ======================================
Top setup, func at SS (sign-off)           +9.05 ps               +8.43 ps
Top hold, func at FF (sign-off)            +2.39 ps               +5.13 ps
Flat timing, setup SS / hold FF            +9.1 / +2.4 ps         +8.4 / +5.1 ps
Clock skew over both levels, SS            72.8 ps                76.0 ps
Top cell area                              6,275.3 um2            6,340.9 um2
Top wire length                            355,280 um             353,242 um
Top static IR drop, worse rail             0.779% (VDD)           1.013% (VSS)
Port register skew, top                    18.8 ps (SS)           21.8 ps (SS)
Clock slew at TT, top                      39.6 ps                42.4 ps
Power with the slices, bench workload      291.9 mW               291.9 mW
=========================================  =====================  ======================================

The top's IR drop rose by about a quarter, worst at the clock trunk's first tree buffer in the
spine's centre; it stays inside the 1.6% limit and the 2% sum, and its cause was not read. The
top's sign-off hold rose with the ECO's three hold buffers and its buffering. The spare groups add
714 and 728 cells at the two levels.

Pictures
--------

runs/images/sjf_top_route_release-12.png is the top's final layout, runs/images/sjf_top_spares_release-12.png
the top's spine with its spare groups marked, and runs/images/clock_arrival_release-12.png the
core clock's arrival at SS by group over both levels, all from this build and scaled to PNG8.

Not done
--------

One uninterrupted ``make signoff``. The metal-only rehearsal of the top on this top (it was not
run). The run of each level without the release bars, which scripts/signoff.sh runs only after
a failure with them.
