Slice port budgets in the top's flow (budget-1)
===============================================

Flat timing of run release-3 found four slice ports outside their budgets while their paths met
timing (``u_slice_se/rst_n`` and ``u_slice_sw/rst_n`` at 393.5 and 388.4 ps against 380 ps at
the slow corner, ``u_slice_sw/rsp_ready`` at -9.5 against -5 ps and ``u_slice_sw/scan_in_core``
at 17.8 against 20 ps at the fast corner), and setup misses of 25.2 and 6.8 ps on two chain
inputs of ``u_slice_ne``, driven at up to 340 ps of slew. The top's flow timed the slices with
their real views, so it neither saw the budgets nor had a reason to keep them. This record
follows three trials of the top to global routing, one change at a time, each judged at global
routing, and the detailed route of the last.

Setup
-----

Every trial used release-3's routed slice (the slice's layout at commit 6672e77 is the same,
since that commit changed the views and the top only). Its views were written again by
flow/scripts/timing_view.tcl with the budget views of flow/scripts/budget_view.tcl, one corner
a session, from the release-3 slice database, and the top was built from synthesis with 4
threads at commit 6672e77 plus the uncommitted changes named below, in a scratch build folder.
The comparison is the top of run release-4 at global routing (the clean build of 6672e77, with
the slices' real views), built at 8 threads beside the trials.

Budget views
------------

The session that writes a corner's view also writes a copy in which each input pin's setup is
at least the period less the top's setup uncertainty less the latest arrival that the pin's
budget allows, and its hold at least the earliest allowed arrival less the top's hold
uncertainty, with margins of 2 and 6 ps (doc/plan.rst, Input slews and budget views). The
allowed arrivals are read in the session: the slice's mean clock arrival (208.0 ps slow,
153.6 ps fast), the pin's input delay over its reference register with ideal drivers, and the
wire to the pin's first cells. ``rst_n``'s setup at the slow corner rose from 153.1 to 228.9 ps,
and ``scan_in[2]``'s hold from 158.8 to 225.0 ps. The top's place, route and ECO then read the
budget views, and the top's own views the real ones.

Reading the real view against the slice's own paths: at ``rst_n`` the real view's setup lets the
top arrive 14.8 ps later than the slice's own timing allows at the slow corner, which matches
release-3, where the top's sign-off had 52.7 ps of slack at ``u_slice_se/rst_n`` and flat timing
36.7 ps. The floors are therefore taken from the budgets, not added to the view's values.

Trials at global routing
------------------------

=========================================  ==========  ========  =========  ==========  ==============
Top at global routing                      Setup (ps)  Hold      Slew       Instances   Wire (um)
                                                       (ps)      misses
=========================================  ==========  ========  =========  ==========  ==============
release-4, real views                      +9.2        +10.0     1          52,312      495,709
1: budget views                            +7.4        +0.4      9          53,536      499,819
2: as 1, no buffer removal in repair       -14.9       +4.2      0          53,587      499,811
3: as 2, north slices' chain pins north    +8.1        -3.8      0          52,445      491,162
=========================================  ==========  ========  =========  ==========  ==============

Setup and hold are the flow's own figures on the budget views (release-4: real views), slew
misses are pins over their limit, from the global-route report.

Trial 1. Nine slice chain inputs were over the view's slew limit, up to 353.6 ps at
``u_slice_ne/scan_in[1]`` against 30 ps (fast). The driver of that pin was a buffer 3 um away
after placement, 90 um away after the tree stage and 190 um away after global routing: the setup
repair's first move, buffer removal, took the buffers that repair_design had put along the wire,
and no repair_design runs after it. Release-3's flat setup misses on the same pins have the same
cause. Commit change: flow/scripts/keep_buffers.tcl sets SKIP_BUFFER_REMOVAL for the top's
repair after the tree and at global routing (the floorplan's repair is unchanged).

Trial 2. No pin was over its slew limit, and the northeast slice's chain inputs came 0.7 to
12.0 ps past their budget at the slow corner (setup against the budget view, -14.9 ps on
``u_slice_ne/scan_in[2]``, -46.8 ps in all); on the real views every endpoint met, the worst
+10.9 ps. These inputs run from the top's ``scan_in`` pins at the south end of the spine, which
the top's limits give 415 ps after the top's mean clock arrival, over about 230 um of buffered
wire to the slice's pins at y = 204 um, to the slice's 650 ps budget. Commit change: the chain
pins of the two north slices (``scan_in`` and ``scan_out`` 0 to 17) move to the north edge,
the northwest slice's west of the ingress pins and the northeast slice's east of them
(flow/scripts/floorplan_top.tcl; flow/scripts/check_floorplan.tcl checks it, and fails on trial
2's placement with the pins in the south).

Trial 3. Setup met on the budget views with 8.1 ps to spare, with no slew or capacitance misses
and 133 instances more than release-4's top at the same stage. One hold check stayed 3.8 ps
short at the fast corner, ``scan_in[11]`` to ``u_slice_ne/scan_in[2]``: that path starts at an
input port, so it has no reconvergence credit, and the budget view's hold floor there counts from
the clock's late arrival at the slice pin, about 10 ps stricter than the budget's middle, plus
the 6 ps margin. On the real view, whose hold there is 132.0 ps against the floor of 171.0 ps, that check has about 35 ps of slack.

Detailed route of trial 3
-------------------------

Trial 3's detailed route (6 threads) was held while release-4's top was in detailed routing,
resumed at 05:45 and killed by the kernel for memory at about 06:18, 33 minutes into its own
routing, when the sign-off of release-4 and the release build of commit cc06169 ran beside it
(the trial ran with the highest OOM score). It was not started again, since the release build's
own top route came next. The routed result of these changes, and their flat timing, are therefore
that build's (run release-5).
