First build with spare groups (spares-1)
========================================

A trial build of commit 43d2c45, the first with spare groups at both levels (doc/plan.rst,
Spare cells and late changes), with ``make signoff`` at 8 threads from 04:04 into an empty build
folder. It was to show, before a release build, that the groups place, route and pass sign-off at
both levels. The slice went through to its full sign-off. The top was stopped by hand after its
detailed route, and main's top ECO with kept wires (run eco-2, commit 3e3475e) was started on that
route instead of the trial's own ECO. The machine was shut down while that ECO's detailed route
ran, and the build folder was lost with it, so the top has no ECO result, sign-off or pictures from
this run. Release 1.5 (run release-11) builds both levels again from a later commit.

Slice
-----

The spare count (``scripts/targets/run.sh spares``) on the final database found 51 groups of 14
cells, 714 spares in all, 3.17% of the 22,550 standard cells, 78.1 um2, with every standard cell
within 19.8 um of a complete group. The utilization target passed at 54.45%. The detailed route
went from 7,541 violations to 0 in 28 minutes. The ECO stage added 2 cells and routed 2 nets again,
with router passes of 54, 23, 23 and 0 violations.

The slice's full sign-off passed every check but the record. The record failed on the cell area,
2,923.6 um2 with the spares against 2,848.8 um2, 2.6% more where it allows 2%, which the plan had
expected. Commit fdac0e2 renewed the record from this build (``--only placement,record
--record``). Figures from that sign-off:

========================================  ====================================================
Setup, func at SS                         +8.7 ps, at the chain input ``scan_in[1]``
Hold, func at FF                          +0.56 ps, at the chain input ``scan_in[0]``
Port register skew                        40.67 ps (limit 41.65 ps)
Clock slew at TT                          26.3 ps
Power, bench workload                     60.42 mW
Static IR drop, worse rail                0.187%
Wire length                               192,618 um
========================================  ====================================================

Release 1.2's slice, which releases 1.3 and 1.4 carry, had +2.4 ps of setup and +1.6 ps of hold
on the same chain-input paths. The scan shift and four-state simulations of the slice passed on
its final netlist.

Top
---

The top took 52 groups on a grid of 14 by 12 bins. Global route had no overflow (M3 at 42.8%,
the fullest layer) and a worst setup slack of +10.6 ps. The detailed route went from 22,956
violations to 0 in six passes in 63 minutes, at a peak of 18.8 GB. Before its ECO the routed top
had -21.99 ps of setup at SS, +3.14 ps of hold at FF and one slew violation, at
``u_slice_se/rsp_ready[1]``. Stage times at 8 threads: synthesis 2.1 min, global placement
6.3 min, tree 16.2 min, global route 20.0 min, detailed route 63.4 min.

The ECO with kept wires made 59 swaps to SLVT, 3 to RVT and one for slew, which brought the
worst setup slack to +7.06 ps by its log. Its buffering round then added 51 cells and marked
56 nets to route again, 5 of them split wires over M2 pins, and took the tree's rule off 29 kept
clock nets. The run ended during that round's detailed route, with no result.

Not obtained
------------

The top's ECO result, its sign-off, flat timing, the own target checks at the top, the memory
test and the top's gate-level simulations, and the pictures of both levels with their spares
marked. Release-11 obtains them.
