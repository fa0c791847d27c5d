Release 1.0 build
=================

Both levels were built at the frozen outline by ``make signoff`` in a fresh clone of commit
13f8df4 into an empty build folder. The slice's ECO stage stopped OpenSTA (signal 6, see
route-3), so the run was resumed from that stage in the same checkout at commit d27ac82, which
only removes the ECO step that crashed, and at commit 4b9ce76, which makes the top's ECO swap
thresholds only. Every stage before the slice's ECO was built from files identical to those of
4b9ce76, and every later stage from 4b9ce76 itself. It is therefore not the single unbroken run
from a clean checkout that sign-off calls for; that run is still to be made. signoff/pending and
runs/signoff.csv were brought up to date in the checkout before its sign-off steps.

Slice stage times at 8 threads (ORFS logs): synthesis 41 s, floorplan 86 s, placement 376 s,
tree 149 s, global route 273 s, detailed route 1,214 s, fill and final report 132 s, ECO about
10 min with 2.5 min of final report.

Slice
-----

The ECO stage found two hold endpoints and no setup, slew, capacitance or fanout violation::

    [INFO FLW-0973] eco before, fast: setup 72.87 ps, hold -7.43 ps
    [INFO FLW-0976] eco: 1 cells added, 0 moved or resized, 1 nets to route again
    [WARNING FLW-0979] eco: the repair left hold -7.37 ps at the fast corner

Sign-off, ``signoff run signoff/sjf_slice.toml -j 4``, on the release build::

    SIGNOFF FAIL sjf_slice (not signed off): 25 passed; failed: ir, clocks, record;
      open: slack
    fail hold/func/FF: -0.007534 ns (at least 0), scan_in[0] to
      u_receiver_1.body_q[0][53]$_DFFE_PP_/SI; 2 of 6595 endpoints miss
    fail pending/*: nothing fails under the pending row sjf_slice:ir: remove the row
    fail pending/*: nothing fails under the pending row sjf_slice:clocks: remove the row

IR drop and clocks failed only because their pending rows from route-2 had nothing left to
cover, and the record check because the figures moved with the outline. The rows were removed,
and a second run, ``signoff run signoff/sjf_slice.toml -j 4 --record``, recorded the figures::

    SIGNOFF OPEN sjf_slice (not signed off): 27 passed; open: slack

====================  ==================  ==================  ==================
Slice figure          route-2             route-3             release-1
====================  ==================  ==================  ==================
Die area              22,052 um2          21,733 um2          21,733 um2
Setup, SS             +12.8 ps            +10.8 ps            +12.5 ps
Hold, FF              -0.7 ps             -33.1 ps            -7.5 ps
Port register skew    49.0 ps             35.2 ps             37.2 ps
Clock slew, TT        within 60 ps        191.3 ps            31.2 ps
Clock skew            63 ps               116 ps              73 ps
IR drop, VDD          0.413%              0.643%              0.173%
Power                 59.6 mW             60.3 mW             60.4 mW
====================  ==================  ==================  ==================

The remaining hold path runs from ``scan_in[0]`` through one buffer to the first flop of
chain 0, whose clock lands after the mean. Repair stops short of it because the delay it needs
would break setup against the chain's 650 ps budget in mission mode, and the same path then
misses in the shift mode. The slice's mutants score 93.3% (95% of the control draw), coverage is
100% of lines and branches, and the slice latency bench passes with exactly six cycles per
reject.

Top
---

After the tree the gate balancing hung the ingress and key-window gates higher (worst gated
offset +92.7 ps, then +69.1 ps), and the port balancing took the port registers from 43.5 ps to
29.1 ps off the mean, both at placement parasitics. Global routing ended with no overflow and
+10.1 ps of setup slack.

The build went on after that session ended and finished on its own: the top's detailed route
took 85 min at 8 threads with a peak of 23.5 GB, and ``make signoff`` then ran every later
step in the same checkout. Top stage times (ORFS logs): synthesis 2 min, floorplan 1.5 min,
placement 10 min, tree 10 min, global route 10.5 min, detailed route 85 min, final report
4.5 min. Its ECO swapped thresholds only::

    [INFO FLW-0973] eco before, slow: setup -16.59 ps, hold 26.76 ps
    [INFO FLW-0971] eco: 108 swaps to SLVT for setup, 2 to RVT for hold, 0 to SLVT for slew
    [INFO FLW-0973] eco after the swaps, slow: setup 4.98 ps, hold 16.41 ps
    [INFO FLW-0973] eco after the swaps, fast: setup 132.74 ps, hold 5.70 ps

Sign-off of the top, ``signoff run signoff/sjf_top.toml -j 8`` (2,290 s)::

    SIGNOFF FAIL sjf_top (not signed off): 25 passed; failed: ir, slack, electrical;
      open: clocks, levels
    fail pending/*: nothing fails under the pending row sjf_top:electrical: remove the row
    fail pending/*: nothing fails under the pending row sjf_top:slack: remove the row
    fail pending/*: nothing fails under the pending row sjf_top:ir: remove the row
    fail slew/func/TT: 85.254 ps (at most 60), g_receiver[4].u_receiver.write_q[1]$_SDFFE_PN0P_/CLK;
      1 of 8040 pins over
    fail sjf_slice: build/signoff/sjf_slice/report.json says OPEN

IR drop, slack and the electrical checks failed only on their stale route-2 pending rows. What
is left at the top is one clock pin's slew and the slice's own verdict.

====================  ==================  ==================
Top figure            route-2             release-1
====================  ==================  ==================
Die area              108,140 um2         108,140 um2
Setup, SS             -1.8 ps             +6.6 ps
Hold, FF              met                 +5.7 ps
Port register skew    59.6 ps             31.3 ps
Clock skew            138.1 ps (flat)     81.7 ps
Clock slew, TT        within 60 ps        85.3 ps (one pin)
IR drop, VDD / VSS    7.68% / 7.36%       0.762% / 0.705%
Power                 288 mW              292.2 mW
====================  ==================  ==================

The slew miss is one receiver register that the tree builder hung on a leaf buffer 89 um away
at the south end of the spine (read from the tree stage's database): its clock net had 80 um
of wire. The same run's tree left seven more sinks 42 to 89 um from their leaf buffers.

The other steps of ``make signoff`` on this build: the scan shift simulations (slice 21 s, top
231 s), the four-state simulations (4 s, 54 s), the memory test of all 36 macros on the final
netlists (408 s) and the views read-back (126 s) passed. Of the own target checks, SLVT share,
utilization, channels, scan chains, reject latency, IR sum (VDD 0.936%, VSS 0.879%) and clock
insertion and skew (477.2 ps, 95.8 ps at SS) passed, and flat timing failed: setup and hold
were met at both corners (slow +12.5 / +16.4 ps, fast +124.8 / +5.7 ps), but six slice ports
were outside their budgets by 0.1 to 11.3 ps (doc/plan.rst, Budgets).

``signoff run signoff/sjf_slice.toml -j 4 --release`` on the release build::

    SIGNOFF FAIL sjf_slice (not signed off): 28 passed; failed: slack

Release 1.0 is therefore not this build's commit, 4b9ce76, but 9a6a867 (run release-2). The
fixes for the slice's hold path, the far clock sinks and the slice budgets went into that run.
