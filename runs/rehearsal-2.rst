Metal-only rehearsal on release 1.5's build (rehearsal-2)
=========================================================

The rehearsal of run rehearsal-1, run again on the databases of release 1.5's build (run
release-11, commit d88e0aa), with the flow of commit 2ec2066: the patch steps shared by both
levels' patches (flow/scripts/spare_eco.tcl), the changed nets routed among the held wires
(flow/scripts/spare_route.tcl) with a check of them after each pass
(flow/scripts/spare_check.tcl), and the comparison of the released and the patched GDS layer by
layer (scripts/gds_layers.py). It ran at 4 threads in a checkout of its own, on a copy of the
release build's folders, as ``make slice-rehearsal`` and ``make top-rehearsal``, which are no
part of the hand-off or of ``make signoff``.

Slice
-----

On the released slice (``eco``, the database that the slice's views and sign-off are taken from)
the patch took group ``spare_010`` again, as in rehearsal-1, since the slice's layout up to its
ECO stage is the same:

- ``_01151_`` re-driven through ``spare_010_nand_0`` (other input on the group's high tie) and
  ``spare_010_inverter_0`` to its former load ``_28153_/A1``;
- ``_01064_`` through ``spare_010_xor`` (other input low) to its former load ``hold4569/A``;
- ``u_receiver_1.body_q[5][41]`` cloned on ``spare_010_flop``, clocked from
  ``clknet_leaf_163_clk_regs``, D and SE on the register's own nets, QN driving ``_23499_/A``.
  SI stays on the low tie, so no chain changes.

Four spares, 12 nets with changed pins (the two tie nets among them)::

    [INFO FLW-0986] spare eco: 12 nets to route again: _00673_, _01064_, _01151_, _04817_,
      clknet_leaf_163_clk_regs, net3531, spare_010_flop_qn, spare_010_high, spare_010_inverter_y,
      spare_010_low, spare_010_nand_y, spare_010_xor_y

The first pass routed clean by the router's count (152 s of routing) and its check found the two
corner spacings that rehearsal-1 found, which became obstructions; the second pass (119 s) left
none::

    [WARNING FLW-0995] spare check: Corner Spacing on M2 at (39.7670, 27.4680) um, clknet_leaf_163_clk_regs
    [WARNING FLW-0995] spare check: Corner Spacing on M3 at (39.9420, 19.5650) um, spare_010_xor_y
    [INFO FLW-0988] spare route: 22749 nets held as special wires, 12 to route (0 of them kept nets freed), 2 obstructions
    [INFO FLW-0991] spare route: 0 kept nets routed again, 0 other kept nets with changed wires
    [INFO FLW-0996] spare check: 0 violations on the 12 changed nets

``make slice-rehearsal`` took 13.3 minutes at 4 threads (09:29 to 09:42): reconnection and DEF
1.2 minutes, two route passes with their checks, the final report and the GDS.

The layers whose shapes changed, from scripts/gds_layers.py on the released and the patched GDS
(runs/rehearsal-2/slice_layers.txt; 34 layers compared, exit 0 with the slice's allowed layers)::

    M1           19/0          21 polygons differ, 0.0038 um2 changed
    M2           20/0         366 polygons differ, 1.1486 um2 changed
    V1           21/0          50 polygons differ, 0.0162 um2 changed
    V2           25/0         246 polygons differ, 0.0797 um2 changed
    M3           30/0         513 polygons differ, 1.3612 um2 changed
    V3           35/0          37 polygons differ, 0.0160 um2 changed
    M4           40/0          57 polygons differ, 0.3230 um2 changed

Every base layer, V0, the threshold layers, V4 to M6 and the pin and label layers are unchanged,
and the slice has nothing above M6 (the frozen check's ``layers`` item holds V7, M8, V8 and M9).
The M1 polygons are the landing pads of new V1 vias on cell pins. The comparison was seen to fail
(exit 1) on the patched GDS with one rectangle added on M8, and to stop (exit 2) on a file that
does not exist.

Sign-off, ``signoff run signoff/sjf_slice_rehearsal.toml --only
frozen,equiv,timing,routing,drc,lvs -j 4 --out build/signoff-runs/slice-rehearsal``, from 09:42
to 10:08, beside the slice's ``--release`` run of the release build::

    PASS  frozen       8 of 8 items passed, 164 s
    PASS  lvs          7 of 7 items passed, 247 s
    PASS  electrical   13 of 13 items passed, 593 s
    PASS  parasitics   3 of 3 items passed, 593 s
    PASS  slack        36 of 36 items passed, 595 s
    PASS  corners      11 of 11 items passed, 595 s
    PASS  routing      6 of 6 items passed, 969 s
    PASS  clocks       16 of 16 items passed, 996 s
    PASS  constrained  19 of 19 items passed, 996 s
    PASS  exceptions   3 of 3 items passed, 996 s
    PASS  sdc          21 of 21 items passed, 997 s
    PASS  equiv        6 of 6 items passed, 1038 s
    PASS  drc          3 of 3 items passed, 1558 s
    SIGNOFF PARTIAL sjf_slice-rehearsal (not signed off): 13 passed; not run: lock, design, bench,
      coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, antenna,
      power, ir, rebuilt, levels, goals, faults, record

The frozen check's figures: ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0, ``nets_rerouted`` 12.

=======================================  ==========  ==========
Worst slack (ps)                         Released    Rehearsal
=======================================  ==========  ==========
Flow, slow corner, setup                 +9.08       +9.09
Flow, slow corner, hold                  +25.59      +25.59
Flow, fast corner, setup                 +68.10      +68.10
Flow, fast corner, hold                  +0.75       +0.75
Sign-off, func at SS, setup              +8.89       +8.89
Sign-off, func at FF, hold               +0.41       +0.41
=======================================  ==========  ==========

The flow's figures are spare_eco.tcl's on the released parasitics and spare_route.tcl's on the
new extraction; the sign-off figures are those of the release build's ``--release`` run of the
slice and of the rehearsal's run. Wire length went from 192,620.7 to 192,645.0 um (+24.3 um).

Top
---

The release build's top had not finished its ECO stage when the rehearsal had to start, so the
top's rehearsal ran on the top's routed database before the ECO stage (``base``, the final
report's database, -6.78 ps of setup at SS), with ``make top-rehearsal FLOW_THREADS=4
top_final=<copy of that folder>``, from 12:59. The patch::

    [INFO FLW-0992] rehearsal: 52 free groups, 50 register leaves of clk
    [INFO FLW-0992] rehearsal: spine 148.500 to 191.808 um, banks 133.728 to 167.328 um
    [INFO FLW-0994] rehearsal: net8315, driven at y = 175.9 um, through spare_012_nand_0 and
      spare_012_inverter_0 at y = 130.0 um to _43872_/A
    [INFO FLW-0994] rehearsal: _01205_ through spare_012_xor to _29641_/B
    [INFO FLW-0994] rehearsal: u_merge.response_q[68]$_DFF_P_ cloned on spare_028_flop, clocked
      from clknet_leaf_101_clock_trunk_tap_regs, to hold14809/A
    [INFO FLW-0986] spare eco: 13 nets to route again: _01205_, _04230_,
      clknet_leaf_101_clock_trunk_tap_regs, net8315, net8604, spare_012_high, spare_012_inverter_y,
      spare_012_low, spare_012_nand_y, spare_012_xor_y, spare_028_flop_qn, spare_028_low,
      u_merge.response[68]

``net8315`` is driven north of the reorder buffer's banks and now reaches its load south of them
through the spine group ``spare_012``, so its new wire crosses the spine's most congested
stretch. The first pass routed the 13 nets among 40,935 held nets in 652 s, with the router's
count at 0 and no kept wire changed, and the slack unchanged (-6.78 ps at SS, +2.09 ps of hold at
FF)::

    [INFO FLW-0991] spare route: 0 kept nets routed again, 0 other kept nets with changed wires

Its check then found 10 corner spacings on the changed nets, on M2, M3 and M4, seven of them on
``net8315`` where it leaves the banks' north edge and one on ``u_merge.response[68]``::

    [INFO FLW-0996] spare check: 10 violations on the 13 changed nets

The second pass, with the 10 places as obstructions, routed the 13 nets in 900 s, again with no
kept wire changed, and its check was still running when the runs were stopped at 13:43, so the
top's rehearsal has no checked route, final report, GDS, layer comparison or sign-off. What it
shows so far: the held-wire route works at the top's size (no DRT-1231, no kept wire moved, 11
and 15 minutes for the two routes at 4 threads), and the router's missed corner spacing is more frequent
across the spine than in the slice.

Not run
-------

The top's rehearsal to its end and its sign-off; a rehearsal on the top's final (``eco``)
database. The rehearsals' databases were not put through the project's own targets, flat timing
or the scan shift test, and no views were written from them.
