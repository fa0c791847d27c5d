Release 1.5 build of commit d88e0aa, not completed (release-11)
===============================================================

``make signoff`` in a fresh clone of commit d88e0aa into an empty build folder, with nothing
done by hand, from 07:52 at 8 threads. The commit carries the spare groups at both levels (commit
43d2c45), the top's ECO that keeps the unchanged wires (run eco-2, commit 3e3475e), and the
record renewed from trial spares-1's slice. The build was stopped at 13:43, while the
detailed route of the top's ECO stage ran, so it did not finish, and release 1.5 is not built:
the top has no ECO result, sign-off, flat timing, own target checks or simulations from this
build. Release 1.4 (commit d733825, run release-10) stays the release signed off.

The slice was complete, and was judged in full with the release bars. This is the first build of
the slice since release 1.2 (run release-4 laid it out; releases 1.3 and 1.4 carried it byte for
byte).

What ran beside it: ``make check`` of the working tree at a lower priority from 07:54 to 08:31
(10 of 10 steps passed), the slice's metal-only rehearsal and its sign-off (run rehearsal-2) from
09:29 to 10:08 at 4 threads, and the slice's ``--release`` run from 09:42 to 10:22 at ``-j 4``.

Slice
-----

Stage times at 8 threads: synthesis 1.7 min, floorplan 2.8 min, placement 10.0 min, tree
4.1 min, global route 6.3 min, detailed route 35.5 min (12.8 GB peak, 0 violations), fill and
final report 5 min, the ECO stage 22 min, its final report and GDS 5 min, the views 3 min; the
slice's views were written at 09:28, 96 minutes in. The ECO stage, now the flow that keeps wires,
found one hold miss at FF (-2.16 ps), made no threshold swap, added 2 cells and routed 4 nets
again (router passes of 43, 5 and 0 violations, 15.8 minutes at 13.6 GB), with the tree's rule
taken off 12 kept clock nets, and ended with +9.08 ps of setup at SS and +0.75 ps of hold at FF
in its own report.

``signoff run signoff/sjf_slice.toml --release -j 4 --out build/signoff-runs/slice-release``
(09:42 to 10:22)::

    SIGNOFF PASS sjf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The build's own plain sign-off of the slice, which ``make signoff`` runs after both levels'
flows, was not reached.

=========================================  =====================  ======================================
Figure                                     Release 1.2's slice    Release 1.5's build (release-11)
                                           (runs release-4/5)
=========================================  =====================  ======================================
Setup, func at SS                          +2.4 ps                +8.89 ps
Hold, func at FF                           +1.6 ps                +0.41 ps
Placed standard cells                      21,816 (routed)        22,550, of which 714 spares
Cell area                                  2,848.8 um2            2,923.6 um2
Utilization                                54.08%                 54.45%
Wire length                                190,833 um             192,621 um
Power, bench workload                      60.45 mW               60.42 mW
Static IR drop, worse rail                 0.181%                 0.187%
Port register skew                         39.4 ps (FF)           40.48 ps (limit 41.65)
Clock slew at TT                           24.1 ps                26.3 ps
=========================================  =====================  ======================================

What changed in the slice against release 1.2's, and why: the 51 spare groups (714 cells,
78.1 um2), placed after the scan stitch so that a late fix can be made in metal alone (doc/plan.rst,
Spare cells and late changes); the place and route that follow them, which change every later
stage's result; and the ECO stage that keeps the unchanged wires, with the tree's non-default rule
taken off kept clock nets, which the top's ECO needed (run eco-2) and which the slice shares. The
RTL, constraints and outline are unchanged.

The chain-input paths, the slice's tightest: their worst setup moved from +2.4 to +8.89 ps at SS,
and their worst hold from +1.6 to +0.41 ps at FF (``scan_in[0]``; trial spares-1 gave +0.56 ps
there). Both are met; the hold margin is smaller, and flat timing, which would show the top's
side of these paths, was not reached in this build.

Top
---

Stage times at 8 threads: synthesis 3.9 min (31,788 cells in Yosys's statistics, four slices
among them), floorplan 2.3 min, placement 14.0 min, tree 17.8 min, global route 31.4 min (no
overflow, M3 the fullest at 42.1%, worst setup slack +10.10 ps after its repair), then the
detailed route from 10:38 to 12:46: pin access 10.8 minutes, then six passes of 29.1, 37.1, 26.5,
18.5, 3.7 and under 1 minute, leaving 23,390, 5,519, 4,615, 321, 1 and 0 violations, 115 minutes
in all at a peak of 18.3 GB. Trial spares-1's route of its own top had gone from 22,956
violations to 0 in six passes in 63 minutes; each stage here ran slower than there (global route
31.4 against 20.0 minutes). The final report at 13:00 gave a worst setup slack of -6.78 ps at SS
(total -23.88 ps) before the ECO stage.

The ECO stage's first round (the keep-wires buffering of run eco-2) then made 58 swaps to SLVT
for setup and one for slew, which took the worst setup slack to +8.35 ps on the routed
parasitics, and its repair left +8.35 ps of setup at SS and +5.01 ps of hold at FF on the
estimate, having added 68 cells and moved or resized 114, with 310 nets to route again and the
tree's rule taken off 29 kept clock nets. That is far more than run eco-2's 65 nets on release
1.4's top, and why was not read. Its detailed route's first pass left 2,429 violations, and the
route was still running when the build was stopped.

The spare count on the top's global-route database (``scripts/targets/run.sh spares`` with
``TOP_ODB`` set to it, the slice's final database beside it)::

    PASS spares: slice 51 of 51 groups complete, 714 cells (3.17%, 78.1 um2), greatest distance
      19.8 um; top 52 of 52 groups complete, 728 cells (1.78%, 79.6 um2), greatest distance 21.8 um

The top's distance is measured before detailed placement's last changes and its routing; the
target's run on the final database, part of ``make signoff``, was not reached.

Pictures
--------

runs/images/sjf_slice_spares_release-11.png is the slice's final layout with its spare groups
marked, and runs/images/sjf_top_spares_release-11_grt.png the top's spine at global route with
its groups marked, turned a quarter turn (both drawn by flow/scripts/spares_image.tcl, as ``make
spares-images`` draws them, then scaled to PNG8).

Not obtained
------------

The end of the top's ECO stage, its final report and views; sign-off of the top, with and
without the release bars; the slice's plain sign-off within ``make signoff``; flat timing, the
skew over both levels and every own target check but the spare count; the scan shift,
four-state and memory test simulations of the top; the views' read-back. Release 1.5 therefore
has no verdict, and signoff/pending lists it.
