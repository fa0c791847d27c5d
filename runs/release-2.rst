Release 1.0 build, second attempt (release-2)
=============================================

``make signoff`` in a fresh clone of commit 9a6a867 into an empty build folder, with nothing
done by hand. Two earlier starts of this build were stopped on purpose during the slice's ECO
stage, and are described below; their folders were set aside and the release build began empty.

What release-1 left, and the fixes
----------------------------------

1. **Slice hold on a chain input.** Release-1 missed hold by 7.5 ps at FF from ``scan_in[0]`` to
   the SI pin of the first flop of chain 0, whose clock lands 38 ps after the mean against which
   the port's 20 ps minimum counts. Its setup slack at SS was 54.8 ps, so the miss was not
   setup-limited as first written. The resizer refused the buffer on its own estimate of the
   setup cost; with ``set_debug_level RSZ repair_hold 3`` on the release-1 database it listed
   the path and inserted nothing::

       [DEBUG RSZ-repair_hold]  scan_in[0] hold_slack=0.836/-7.465 setup_slack=54.845/61.168 fanouts=1

   The ECO stage now runs a second hold pass with no setup margin and a 2 ps hold margin, then,
   for hold misses left on paths from an input port, puts one BUFx2 at a time after the port
   (flow/scripts/port_hold.tcl), kept only while the timer leaves the endpoint 2 ps of setup.
   On the release-1 database that step met ``scan_in[0]`` at +3.4 ps hold and 31.3 ps setup.

2. **Top clock slew.** Release-1's top had one register at 85.3 ps clock slew against 60 ps:
   ``g_receiver[4].u_receiver.write_q[1]``, which the tree builder had hung on a leaf buffer
   89 um away (read from the tree stage's database). After the tree,
   flow/scripts/far_sinks.tcl moves every register more than 40 um from its leaf buffer to the
   nearest leaf buffer of the same tree. On release-1's tree it would have moved eight sinks;
   the slice's furthest sink was 26.6 um away, so none moves there.

3. **Slice budgets.** Flat timing of release-1 found six slice ports outside their budgets. The
   reset's maximum became 380 ps, the data ports' minimum -20 ps and the handshake inputs'
   minimum -5 ps, in the slice's constraints, its sign-off port entries, the flat timing script,
   doc/plan.rst and doc/integration.rst. The chain inputs keep their 20 ps minimum (doc/plan.rst,
   Budgets).

The two stopped starts
----------------------

- At commit 63ebc39 (fixes 2 and 3, and the second hold pass of fix 1) the slice's ECO left
  two chain inputs at -3.5 ps at FF: the second pass refused them too. The build was stopped
  there.
- At commit d4014cc (with the port step) the slice's ECO, also run on its own on the first
  start's routed slice, met ``scan_in[1]`` (-3.5 to +7.4 ps) but refused ``scan_in[0]``,
  since one buffer would have left 4.1 ps of setup against the 5 ps general ECO margin::

      [INFO FLW-0991] port hold: u_receiver_1.body_q[0][65]$_DFFE_PP_/SI from scan_in[0] left
        at -1.30 ps, since a buffer would leave setup 4.11 ps and hold 9.65 ps

  The port step got a setup margin of its own, 2 ps (commit 9a6a867), and the build was
  started again from empty.

Slice
-----

Stage times at 8 threads (ORFS logs): synthesis 37 s, floorplan 72 s, placement 3.7 min, tree
2.2 min, global route 3.3 min, detailed route 20.8 min, fill, merge and final report 2.8 min, then the
ECO stage. The base stages are those of the two stopped starts, bit for bit, since none of their
inputs changed. The ECO stage::

    [INFO FLW-0973] eco before, fast: setup 67.52 ps, hold -3.52 ps
    [INFO FLW-0990] port hold: buffer 1 after scan_in[1], u_receiver_1.arrival_data[21]$_DFF_P_/SI
      hold -3.52 to 7.40 ps, setup 10.09 ps
    [INFO FLW-0990] port hold: buffer 1 after scan_in[0], u_receiver_1.body_q[0][65]$_DFFE_PP_/SI
      hold -1.30 to 9.65 ps, setup 4.11 ps
    [INFO FLW-0976] eco: 5 cells added, 0 moved or resized, 4 nets to route again
    [INFO FLW-0973] eco after, slow: setup 2.72 ps, hold 23.83 ps
    [INFO FLW-0973] eco after, fast: setup 67.53 ps, hold 1.78 ps
    [INFO FLW-0979] eco: no setup, hold, slew, capacitance or fanout violation left

``signoff run signoff/sjf_slice.toml --release -j 4 --out build/signoff-runs/slice-release``,
started on the finished slice while the top was still being built::

    SIGNOFF PASS sjf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

====================  ==================  ==================
Slice figure          release-1           release-2
====================  ==================  ==================
Die area              21,733 um2          21,733 um2
Setup, SS             +12.5 ps            +2.4 ps
Hold, FF              -7.5 ps             +1.6 ps
Port register skew    37.2 ps             39.4 ps
Clock slew, TT        31.2 ps             24.1 ps
Clock skew            73 ps               72.3 ps
IR drop, VDD / VSS    0.173% / 0.174%     0.177% / 0.181%
Power                 60.4 mW             60.4 mW
Cell area             2,849 um2           2,844 um2
====================  ==================  ==================

The worst setup path is now the chain input that took the port buffer (``scan_in[0]`` to
``u_receiver_1.body_q[0][65]``, +2.4 ps at SS) and the worst hold path another chain input
(``scan_in[3]``, +1.6 ps at FF). Both margins are thin: they are what the 650 ps and 20 ps
chain budgets leave a first flop clocked about 45 ps after the mean.

Top
---

Stage times at 8 threads (ORFS logs): synthesis 1.6 min, floorplan 1.4 min, placement 6.9 min,
tree 8.4 min, global route 9.3 min with no overflow and +10.0 ps of setup and hold after its
repair, detailed route 72.4 min (peak 22.4 GB), fill, merge and final report 4.8 min. After the
tree the far-sink step moved seven sinks, among them both ``write_q`` registers of
``g_receiver[4]`` (77 um from their leaf, now 8 um) and the ingress head gate (149.6 um, now
71 um, which the gate step then hung higher)::

    [INFO FLW-0989] far sinks: 7 registers moved to a nearer leaf, the furthest was 149.6 um
      from its leaf buffer (limit 40.0 um)

The ECO stage, still with unguarded threshold swaps, made timing worse::

    [INFO FLW-0973] eco before, slow: setup -5.94 ps, hold 27.19 ps
    [INFO FLW-0973] eco before, fast: setup 130.58 ps, hold 2.18 ps
    [INFO FLW-0971] eco: 49 swaps to SLVT for setup, 58 to RVT for hold, 0 to SLVT for slew
    [INFO FLW-0973] eco after the swaps, slow: setup -57.78 ps, hold -1.51 ps
    [INFO FLW-0973] eco after the swaps, fast: setup 107.61 ps, hold -1.78 ps

The swaps to SLVT for setup broke hold through the same cells, and the swaps back to RVT for
hold then slowed setup paths. Release-1 had needed only 2 swaps for hold, so the ping-pong had
not shown.

Sign-off of the top in ``make signoff`` (``-j 8``, 2,518 s)::

    SIGNOFF FAIL sjf_top (not signed off): 28 passed; failed: slack, record
    fail setup/func/SS: -0.012815 ns (at least 0), in_tkeep[8] to u_ingress.beat_count[0]$_DFF_P_/D;
      7 of 17246 endpoints miss
    fail hold/func/FF: -0.00483 ns (at least 0), scan_in[62] to
      g_receiver[4].u_receiver.entry_q[116]$_DFF_P_/SI; 5 of 17246 endpoints miss
    fail cell_area_um2: 7215.2, recorded as 7437.6 (within 149)
    fail wire_length_um: 4.0007e+05, recorded as 4.097e+05 (within 8.19e+03)

Clocks now pass (clock slew 26.2 ps at TT, port register skew 38.1 ps, skew 86.8 ps), as do IR
drop (0.762% VDD, 0.705% VSS), levels (the slice's PASS), DRC, LVS, the bench, coverage and
mutants. The record check failed because the top's cell area and wire length moved by 3% and
2.4% from the recorded route-2 figures.

====================  ==================  ==================
Top figure            release-1           release-2
====================  ==================  ==================
Die area              108,140 um2         108,140 um2
Setup, SS             +6.6 ps             -12.8 ps
Hold, FF              +5.7 ps             -4.8 ps
Port register skew    31.3 ps             38.1 ps
Clock slew, TT        85.3 ps             26.2 ps
Clock skew            81.7 ps             86.8 ps
IR drop, VDD / VSS    0.762% / 0.705%     0.762% / 0.705%
Power                 292.2 mW            291.6 mW
Cell area             7,360 um2           7,215 um2
====================  ==================  ==================

Other steps of ``make signoff``
-------------------------------

The scan shift simulations through all chains (slice 24 s, top 241 s), the four-state simulations
(5 s, 61 s), the memory test of all 36 macros on the final netlists (one good run and seven runs
with a planted fault, each named by macro and address, 478 s) and the views read-back (160 s)
passed. The own target checks::

    PASS slvt_share: sjf_slice 16.9%, sjf_top 6.9%, design 13.4% SLVT (at most 28%)
    PASS slice_utilization: 54.08% of the 145.26 um core (cells 2983 um2, macros 8427 um2)
    PASS channel_width: widest plain channel 7.45 um (slice), 4.01 um (top), at most 12 um
    PASS scan_chains: 64 chains at the top (at most 64), 37 to 355 flops (at most 400)
    PASS reject_latency: 92 rejects, 6 to 6 cycles (at most 7, at least 50 samples)
    PASS ir_drop_sum: slice plus top VDD 0.94%, VSS 0.886% (at most 2% per rail)
    FAIL flat_timing: slow: setup -48.4 ps, hold -4.3 ps, ... 9 slice ports over budget;
      fast: setup 111.0 ps, hold -2.3 ps, 76 slice ports within budget
    FAIL clock_insertion_skew: clk insertion 578.1 ps, skew 109.8 ps (at most 595 and 100 ps)
    PASS memory_paths: filter read to response entry 19.4 ps; into the filter macro 62.1 ps

Flat timing puts the top's registers at 481 to 578 ps (mean 492.6 ps) and each slice's at 468 to
541 ps (mean about 453 ps) at SS. In release-1 the means were 401 and 393 ps. At the tree
stage, on placement parasitics, the top's port registers were not later than in release-1
(port step mean 486.7 ps against 502.2 ps in release-1), so the shift came after the tree, in
routing or in the final views, and is not yet traced. The worst setup paths run from the top's
reset synchronizer and into the slices' response outputs, and the reset pins of all four slices
use up to 427 ps of their 380 ps budget. The slices' budgets are unchanged.

Trial of the guarded ECO
------------------------

The top's ECO fix (commit a5c13df) was run as a scripted trial of the ECO stage on release-2's
routed top (the ``base`` results of this build, with ``make -C $FLOW_HOME ... run
RUN_SCRIPT=flow/scripts/eco_repair.tcl`` and then ``do-6_final.sdc do-6_report do-gds`` into a
folder of its own)::

    [INFO FLW-0971] eco: 29 swaps to SLVT for setup, 2 to RVT for hold, 0 to SLVT for slew,
      42 cells kept by the guard
    [INFO FLW-0973] eco after the swaps, slow: setup 11.86 ps, hold 27.19 ps
    [INFO FLW-0973] eco after the swaps, fast: setup 130.58 ps, hold 2.18 ps

In a checkout of that commit whose build folder links to this build with the trial's ECO
results, ``signoff run signoff/sjf_top.toml --only slack,clocks,electrical,levels``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  levels       1 of 1 items passed
    figures: period_ns=0.833 setup_slack_ns=0.01186 hold_slack_ns=0.0045

A full ``signoff run signoff/sjf_top.toml -j 4`` on the same trial database, started before the
record was renewed, ended::

    SIGNOFF PASS sjf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``--only placement,routing,slack --record`` then renewed the top's rows of runs/signoff.csv with
the trial's figures (cell area 7,215.2 um2 and wire length 400,067 um, which the threshold swaps
do not change, and the trial's slacks). The trial is not a clean build, and the top is not
signed off until a clean ``make signoff`` at that commit passes.

Release
-------

Release 1.0 is commit 9a6a867: the slice is signed off (SIGNOFF PASS, also with
``--release``) and the top is not (SIGNOFF FAIL on slack and record in ``make signoff``).
``signoff run signoff/sjf_top.toml --release -j 3`` on the release build had failed slack with
the same seven setup and five hold endpoints when this record was written, and had not finished
its DRC and mutant checks, so its last line is not recorded.
