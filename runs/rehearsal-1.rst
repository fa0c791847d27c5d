Metal-only rehearsal on the first build with spares (rehearsal-1)
=================================================================

The plan's section on spare cells and late changes says that a metal-only fix is not proven
until a rehearsal on a released database routes clean. This run makes one at each level: a
function-preserving patch built from spares alone, on the level's routed and ECO-repaired
database, routed with every other wire kept and judged by sign-off with a frozen section. The
databases are those of the first build with spare groups (commit 43d2c45, built at 8 threads
from 04:04). The rehearsal ran from branch ``rehearsal`` at 4 threads, as ``make slice-rehearsal``
and ``make top-rehearsal`` (flow/flow.mk), which are no part of the hand-off or sign-off. The
patches are eco/rehearsal_slice.tcl and eco/rehearsal_top.tcl, the reconnection is
flow/scripts/spare_eco.tcl, and the route is flow/scripts/spare_route.tcl with
flow/scripts/spare_check.tcl. Sign-off reads signoff/sjf_slice_rehearsal.toml and
signoff/sjf_top_rehearsal.toml, which include the same limits and shared settings as the main
configurations.

The patch
---------

Each patch picks its nets, registers and group by query, from the free groups' cells and the
timer's slacks on the released parasitics, and clears do-not-touch on the spares and tie nets
that it uses. At the slice it took group ``spare_010`` at (37.5, 19.4) um:

- ``_01151_`` (three loads) re-driven through ``spare_010_nand_0`` (other input on the group's
  high tie) and ``spare_010_inverter_0`` to its former load ``_28153_/A1``;
- ``_01064_`` through ``spare_010_xor`` (other input low) to its former load ``hold4569/A``;
- ``u_receiver_1.body_q[5][41]`` cloned on ``spare_010_flop``: CLK on
  ``clknet_leaf_163_clk_regs``, the nearest leaf of the core clock that drives ungated registers
  alone, D and SE on the register's own D and SE nets, and QN driving ``_23499_/A``, one of the
  register's functional loads. SI stays on the low tie, so no chain changes, the chain listing
  stands as released and no shift-mode hold repair was needed.

That changed the pins of 12 nets, the two tie nets among them::

    [INFO FLW-0986] spare eco: 12 nets to route again: _00673_, _01064_, _01151_, _04817_,
      clknet_leaf_163_clk_regs, net3531, spare_010_flop_qn, spare_010_high, spare_010_inverter_y,
      spare_010_low, spare_010_nand_y, spare_010_xor_y

The route
---------

The incremental route (``global_route -start_incremental``, the edits, the changed nets' wires
destroyed, ``-end_incremental``, ``detailed_route``) ended clean, but moved kept wires, the core
clock's trunk among them. It took 31 minutes at a peak of 13.3 GB, with passes of 54, 30, 20, 2,
1, 1 and 0 violations::

    [INFO FLW-0991] spare eco: 17 kept nets with changed wires: net3066, clk_regs, clknet_0_clk,
      _08067_, clknet_leaf_36_clk_regs, _08587_, _09950_, clknet_0_clk_regs, clknet_1_1_0_clk_regs,
      clknet_1_0_0_clk_regs, net3469, net3174, u_mbist.gated_clk, clknet_0_ring_clk, ...

The rehearsal therefore holds the kept wires. Every routed net but the changed ones is made
special for the route, with its wire's shapes as special wires, and its wire is detached and
attached again afterwards. In a session read from the routed .odb this crashed as the router
wrote the access points back (``drt::io::Writer::updateDbAccessPoints``), and with the stored
access points alone (``-no_pin_access``) it aborted on a pin that the release had never routed
(``GuideProcessor::coverPins``), as every spare output is. The route therefore runs in a scratch
session from the patched DEF, whose database, with the held wires attached again, becomes the
result. The first such route was clean by the router's count, but sign-off's routing check found
two corner spacings between a new wire and a held one, which the router had missed (the DRC
deck found the first as M2.S.6)::

    fail rules/Corner_Spacing/M2: 1 ...: _04687_ and clknet_leaf_163_clk_regs at 39.769 27.477 um
    fail rules/Corner_Spacing/M3: 1 ...: net3532 and spare_010_xor_y at 39.951 19.565 um

A check of the changed nets in a session of their own now follows each route, since the
router's checker, like the router, keeps the design that it first loaded in a session, and each
violation on a changed net becomes an obstruction for the next pass. At the slice the second pass
was clean::

    [INFO FLW-0988] spare route: 22749 nets held as special wires, 12 to route, 2 obstructions
    [INFO FLW-0989] spare route: route took 86 s
    [INFO FLW-0991] spare route: 0 kept nets with changed wires
    [INFO FLW-0996] spare check: 0 violations on the 12 changed nets

Step times at the slice, in the run of commit 3834aa6 from 06:39 to 06:48: reconnection and DEF
47 s, each route pass 2.4 minutes (86 s of routing at a peak of 2.9 GB, then the comparison with
the release and the extraction), each check 16 s, the final report 2.8 minutes and the GDS 10 s,
9.1 minutes in all.

Layers
------

The released and the rehearsal GDS were compared by layer (KLayout, every layer of the slice
flattened). Shapes changed on M1, V1, M2, V2, M3, V3 and M4. The 21 changed M1 polygons are all
landing pads of changed V1 vias on the cells' pins. Every front-end layer, V0, the threshold
layers, V4, M5 and M6 are unchanged, and the slice has nothing above M6, which the frozen check
confirms for V7, M8, V8 and M9.

Timing
------

=======================================  ==========  ==========
Worst slack (ps)                         Released    Rehearsal
=======================================  ==========  ==========
Flow, slow corner, setup                 +8.74       +8.74
Flow, slow corner, hold                  +25.77      +25.78
Flow, fast corner, setup                 +68.32      +68.32
Flow, fast corner, hold                  +0.87       +0.87
Sign-off, func at SS, setup              +8.74       +8.74
Sign-off, func at FF, hold               +0.56       +0.15
=======================================  ==========  ==========

The flow's figures come from flow/scripts/spare_eco.tcl on the released parasitics and from
spare_route.tcl on the new extraction. The sign-off figures come from ``--only timing`` on
signoff/sjf_slice.toml and from the rehearsal's run. The worst hold at FF is the path from
``scan_in[0]`` to ``u_receiver_1.body_q[0][65]`` in both. The patch does not touch that path, and
its flop hangs on ``clknet_leaf_180_clk_regs``, not on the leaf that took the spare flop. What
moved it by 0.41 ps was not traced.

Sign-off
--------

``signoff run signoff/sjf_slice_rehearsal.toml --only frozen,equiv,timing,routing,drc,lvs -j 4``
on the run of commit 3834aa6, from 06:49 to 07:04::

    PASS  frozen       8 of 8 items passed, 84 s
    PASS  lvs          7 of 7 items passed, 126 s
    PASS  slack        36 of 36 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  routing      6 of 6 items passed, 552 s
    PASS  drc          3 of 3 items passed, 878 s
    SIGNOFF PARTIAL sjf_slice-rehearsal (not signed off): 13 passed; not run: lock, design, bench,
      coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, antenna,
      power, ir, rebuilt, levels, goals, faults, record

The timing group's other checks (parasitics, electrical, corners, exceptions, clocks,
constrained, sdc) passed as well. The frozen check gives cells_added, removed, resized and moved 0 and nets_rerouted 12, the
changed nets exactly. Equivalence passes with the cloned register. The first pass's run
(before the check was added) failed routing and drc on the two corner spacings above and passed
the rest.

What the rehearsal finds wanting
--------------------------------

- A used spare flop is clocked and on no chain, so the scan chain target, the floorplan check and
  the scan shift test, which accept an unchained flop only while it is tied, will fail it. A real
  fix must put the flop on a chain, with the shift-mode hold and the new chain listing that the
  plan names, or those checks need to know the fix's flops.
- Only 26 of the 181 leaf nets of the slice's core clock tree drive registers alone with no
  clock gate above them (the query also passes over leaves that carry the tree's dummy loads), so
  the leaf nearest a group can lie well away from it.
- The router's corner spacing to held wires is missed at both levels, so every metal fix needs
  the check pass, and a violation near a pin could leave no room for the obstruction.

Not checked
-----------

The rehearsal's databases were not run through the project's own targets, flat timing or the
scan shift test, and no hand-off views were written from them. The DRC deck ran on 45 of the
slice's 225 windows, while the routing check covered the whole die.
