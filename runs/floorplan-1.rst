The top's floorplan check in the build and in CI (floorplan-1)
===============================================================

The top's rules of flow/scripts/check_floorplan.tcl (slice orientations and quadrants, register
files on the centre line, pin sides, M9 supply pins and M7 straps, keep-outs, chains, spare flops,
every constraint query matching, no unconstrained port or endpoint) had last run in run spine-1.
No target called them since: CI ran only the slice's check, and neither ``make handoff`` nor
``make signoff`` ran either level's. The top's floorplan, grid and placement scripts changed after
spine-1, spare groups among them.

Both place targets now run the check on their ``3_place.odb`` as the last step of the stage, so
a failure stops ``make handoff`` and ``make signoff`` before the tree is built. CI places the top
on the placed slice's interface views (``make top-place-ci``), with the slice's chain list copied
beside them, and runs the same check.

Where the check can run
-----------------------

The check was first run on the top's floorplan, built from the interface views with the working
tree that became commit 00295ae, at 4 threads. It failed with 31,851 findings, every one expected
before placement: each standard cell unplaced, the top's chains ending on the tie cells that stand
in until the stitch, the slices' chains without a chain list (the interface had none yet) and rail
connectivity::

    check_floorplan: FAIL chain 54 reaches _50835__19 (TIELOx1_ASAP7_75t_L)
    check_floorplan: FAIL supply net VDD: PSM-0069

On the global placement (``3_3_place_gp.odb``) the chains and spares passed, but 1,050 cells not
yet legalized lay inside the slices' and banks' keep-outs, and the rails failed the same way. CI
therefore takes the legal placement. On it the check passed::

    check_floorplan: core 338.15 x 298.89 um, cells 5589 um2, macros 87339 um2, utilization 91.9%
    check_floorplan: 7546 scan flops, 52 spare flops, 22 reset synchronizer flops
    check_floorplan: 64 scan chains, the longest of 355 flops
    check_floorplan: spine 43.31 um from 148.50 to 191.81, channel between slice rows 4.01 um
    check_floorplan: sjf_top passed

The utilization line counts the slices and banks with the cells over the core. The setup slack
that the check prints (-99.8 ps at SS) is on placement estimates with the interface views of the
placed, unrouted slice and is not judged.

The CI path took about 18 minutes at 4 threads: synthesis 2.5, floorplan 2, global placement 5.6,
resizing 2.7, detailed placement 3.1 and the check 2.

Seen to fail
------------

A copy of that ``3_place.odb`` with ``u_slice_ne`` turned from R0 to MX failed with 11 findings,
among them::

    check_floorplan: FAIL slice u_slice_ne is MX, not R0
    check_floorplan: FAIL slice u_slice_ne is not in its own quadrant
    check_floorplan: FAIL macros u_slice_ne and u_slice_se overlap
    check_floorplan: FAIL cell spare_050_inverter_1 at {198.234 150.12 198.45 150.39} lies inside a macro keep-out

Before a change in this run, ``check_placement`` stopped the script on that copy (DPL-0033)
before it printed any finding. Its error is now a finding of its own, so every finding prints.
Run without its database, the check fails with ORD-0007.

Not covered
-----------

CI's top rests on the placed slice's interface, whose outline, pins and supply pins are those of
the routed slice but whose timing is not. The top's check on the routed slice's views runs only
in ``make handoff`` and ``make signoff``; its first run there is in the record of the release
build that follows.
