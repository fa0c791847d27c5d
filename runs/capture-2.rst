The last misses of the response capture, and the top's ECO router (capture-2)
=============================================================================

Trial t2 of run capture-1 met the clock over both levels (77.2 ps at SS) and flat timing, but left
four misses: ``u_slice_se/test_req`` 25.5 ps over its 520 ps budget at SS, the clock slew at TT
(four ring-clock flops 74 um from a branch buffer, seven receiver flops behind gates that drive
them), one 129-load net over the cells' slew limit, and a global placement that diverges with
every other input (GPL-0305). This run changes the flow for each (commit e2dcaee; doc/plan.rst
says why for each change), judges trial t4 of the top on release 1.2's slice at the tree stage
and at global routing, and starts the release build from the same commit (run release-9), whose
top repeats t4 through global routing checksum for checksum. t4's own detailed route was killed
for memory beside that build, which routed its copy. The run also probes the top's buffering ECO
five more times.

Trial t4
--------

t4 is the top of commit e2dcaee's flow at 8 threads, on release-7's slice (release 1.2, copied
from capture-1's trials) with its view sessions run again by the new flow. Those sessions wrote
the real views and the early views byte for byte as before at all three corners (compared with
``cmp``) and raised 905, 1,274 and 1,185 clock-to-output values of the slow, fast and typical
budget views to the budgets of the outputs that the top captures.

Two first attempts stopped early and changed the flow before t4 went on:

- With the placer's routability mode still on, global placement diverged at density 0.20
  (GPL-0305) after 19 routability rounds that ended 'could not reach target', with 8.4% of
  inflation; t2 had placed after 11 rounds and 5.3%. The top now places without that mode
  (``GPL_ROUTABILITY_DRIVEN = 0``): global placement then took 139 s and placed, with 3.9% of
  timing-driven growth and nothing else.
- The tree's repair of long wires put a buffer between a leaf net and the memory test
  controller's gate (``net8814``), and the step that moves direct gates off branch nets stopped
  on it (FLW-0929). The step now looks through such buffers to the tree net above, and leaves
  a gate below a leaf where it is (FLW-1006).

At the tree stage the far-sink step moved two receiver gates to a nearer leaf, and the new step
gave four groups of registers with no leaf within 40 um a buffer of their own: the four reset
synchronizer flops of the ring clock seen in t2, two more ring-clock flops, and two single
registers at the spine's north end. The 129 direct gates moved to their registers' centre by up
to 21.4 um.

Clock arrival at SS by group, on the stage's own parasitics (``t4_groups_*.txt``; capture-1's
figures for t2 beside them):

==========================  ==================  ==================
Group, SS                   t2                  t4
==========================  ==================  ==================
Slices' clock pins, tree    249.1 to 249.6      269.1 to 269.8
Tree, top free              471.3 to 497.7      482.8 to 507.4
Tree, receivers' entries    475.9 to 508.7      490.5 to 512.0
Tree, other gated           474.9 to 536.8      515.7 to 559.6
Tree, whole top             65.5 ps spread      76.8 ps spread
Slices' clock pins, GRT     259 to 262          262.6 to 263.5
Global routing, whole top   489.1 to 560.4      480.8 to 547.8
Global routing, spread      71.3 ps             67.0 ps
==========================  ==================  ==================

Carried over by t2's own shift from global routing to its final extraction (-62.7 ps at the
earliest top register, -67.3 ps at the latest) and with the slices' flops moved by the 2.5 ps
by which their pins moved, t4's top would span about 418 to 481 ps and the slices about 418 to
491 ps: about 73 ps over both levels, an estimate.

=====================================  ============  ============
Figure                                 t2            t4
=====================================  ============  ============
Cells at synthesis                     31,788        31,788
Tree: setup endpoints repaired         137           33
Tree: hold endpoints, buffers          5,379, 2,977  5,599, 3,075
Global routing: overflow               0             0
Global routing: wire length            433,474 um    433,693 um
Global routing: fullest layer          M3, 42.85%    M3, 42.81%
Global routing: cell area              6,452.5 um2   6,363.4 um2
Global routing: hold buffers           699           855
Global routing: worst setup, flow      +5.9 ps       +9.5 ps
Global routing: worst hold, flow       +9.9 ps       +10.0 ps
=====================================  ============  ============

The judge of run early-1 (``t4_judge_*.txt``) reads setup with the budget views, which now hold
the captured outputs to their budgets: its worst setup at SS at global routing is +8.8 ps at
``u_ingress.beat_slice[1]``, and no path through a slice output is worse. Read with the early
views, every slice output keeps at least 10.0 ps of hold at SS and 10.1 ps at FF. The layout
picture at global routing is runs/images/sjf_top_grt_capture-2_t4.png.

The top's ECO router
--------------------

Capture-1 left the buffering ECO on the routed top with router violations it could not clear
(454 on release-8's top, 2,846 on t2's, most of them shorts on the new buffers' nets), after pins
without access points (DRT-1231) on nets that the ECO had not changed. The stage detaches every
wire, routes every net globally for the resizer's estimates, puts the wires back on the nets that
kept their pins and places, and routes the rest in detail. Probes on t2's routed top (its base
variant, before the swaps-only ECO), each with the tree's non-default rules taken off:

- Guides given back (``eco_keep_guides.diff``): the global route writes new guides for every
  net, so each kept wire was given back the guides it was routed on before the detailed route.
  The same pin as in capture-1 had no access point (``u_output.g_entry[0].stored_data_q[86]``,
  pin SE), and the second route had 5,864 violations at 60% of its first pass, against 3,394
  over the whole first pass without the guides. Stopped; the guides are not the cause.
- Wires detached and put back with nothing else changed (``detach.tcl``, on release-8's routed
  top): 0 violations after the first pass, as with the rules taken off alone. Detaching is not
  the cause either.
- Incremental global routing from the routed state (``eco_incremental.diff``): no wire detached,
  the resizer's new nets estimated from placement, ``global_route -start_incremental`` before the
  repair and ``-end_incremental`` after the changed nets' wires are destroyed. The repair added
  228 cells and left no slew, capacitance or fanout violation in its estimate; pin access passed,
  and the first pass had 1,298 violations at 30%. Stopped for the next probe, which adds to it.
- The same, with every net whose M1 to M3 wires ran within 0.3 um of a new, moved or resized
  cell routed again too (``eco_ripup.diff``, 3,860 nets): the first pass ended at 12,652
  violations, and the router then stopped on the same SE pin as above (DRT-1231). Stopped.
- Incremental global routing with every new and resized cell placed a site clear of the kept
  cells (``set_placement_padding`` around the ECO's legalization, ``eco_padding.diff``): first
  pass 7,586 violations, second 3,859, then in the third the router found no access point at
  another SE pin of the same kind on a net that the repair had not changed
  (``u_output.g_entry[0].stored_data_q[226]``, ``net5769``), and its retry began again from the
  start. Stopped.
- The same, with every other net whose M1 or M2 wires cross a cell with a pin on a net to be
  routed again taken off as well (``eco_pins.diff``; 3,707 such cells and 9,325 nets): the passes
  went from 15,969 to 2,361 violations, as a fresh route does, and in the third the router again
  found no access point at ``stored_data_q[226]``'s SE pin; the retry, which also routes again the
  nets over that cell (none), was at 1,968 violations in its first pass when it was stopped.

In every probe on t2's top the repair also split the scan enable nets (the trial's configuration
sets the flow's fanout limit of 64, which t2 was built without), so many changed nets end on
SDFHx1 flops, whose SE and SI pins are M2 bars across the cell. The pins that lost their access
point were such SE pins in this run's probes and an SI pin in capture-1's, on nets with and
without changes. The cause is therefore narrowed to
pin access at M2 pins among kept wires, and not found; the top's ECO stage keeps threshold swaps,
which on release-9 left the two chain inputs of ``u_slice_ne`` 2.15 and 0.19 ps inside the budget
views' 6 ps hold margin (flat timing: within budget). The probes' changes are kept as patches
against flow/scripts/eco_repair.tcl of commit e2dcaee; none is in the flow.

Outcome
-------

The flow changes close what t2 missed, as release-9 shows: the top's clocks and electrical checks
pass, flat timing finds all 76 slice ports within their budgets at both corners, and the clock
over both levels spreads 72.8 ps at SS. The buffering ECO on the top is still open.
