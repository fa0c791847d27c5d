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

The top's detailed routing of the release build was still running when the session ended
(2,944 violations after its third iteration), so the release build gives no routed top, no top
sign-off, no flat timing and no gate-level runs on final netlists. The top's latest routed
figures remain those of route-2.

``signoff run signoff/sjf_slice.toml -j 4 --release`` on the release build::

    SIGNOFF FAIL sjf_slice (not signed off): 28 passed; failed: slack

Release 1.0 is therefore not made: no tag is set, and the top is neither built nor signed off
in this build.
