Clock balance across the levels (tree-1)
========================================

Run release-2 put the top's registers about 40 ps after the slices' registers in flat timing at
the slow corner (mean arrivals 492.6 and 453 ps, skew 109.8 ps against 100 ps), where release-1
had 401 and 393 ps. This record traces that shift and tries the top's tree with the buffer
threshold that doc/plan.rst gives it.

Cause of the shift
------------------

The ECO stage took its swap candidates from the timer's path, whose pins run back through the
clock network to the clock port, so threshold swaps also fell on clock buffers. The netlists that
were kept show it: release-1's routed top had 705 ``BUFx24_ASAP7_75t_L`` tree buffers before its
ECO, and after it 694, with 9 swapped to SLVT and 2 to RVT. Release-2's own ECO, whose netlist was
not kept, made 49 swaps to SLVT and 58 to RVT without a guard. The guarded trial on release-2's
routed top swapped one tree buffer.

Flat timing of the trial's top with release-1's slice (``scripts/flat_timing.sh`` with
``TOP_RESULTS`` and ``SLICE_RESULTS`` pointed at the two result folders; the release-2 slice's
folder had been cleared) gave, at the slow corner::

    level top clock clk flops 8001 latest_ps 470.3 earliest_ps 397.9 mean_ps 405.8
    level u_slice_ne clock clk flops 2834 latest_ps 488.4 earliest_ps 416.4 mean_ps 404.5
    clock clk flops 19337 insertion_ps 489.2 earliest_ps 397.9 skew_ps 91.3

and at the fast corner a skew of 100.8 ps with the top's mean 279.1 ps against 298.2 ps in the
slices. Setup was +5.0 ps (slow) and hold +5.3 ps (fast); two reset pins were over their budget
at the slow corner (``u_slice_se/rst_n`` 392.0 ps and ``u_slice_sw/rst_n`` 387.0 ps against
380 ps) and four input minimums at the fast corner (``rsp_ready`` -5.8 and -10.2 ps against
-5 ps, ``scan_in_core`` 19.8 and 17.1 ps against 20 ps). The release-2 tree itself therefore lands
the top's registers with the slices' at the slow corner; the shift came from the ECO. Commit
2336e87 leaves every cell that drives a clock net out of the swaps.

The threshold of the top's tree
-------------------------------

doc/plan.rst gives the top's tree SLVT buffers, as in the slice, but the tree builder took the
platform's first threshold, LVT (``BUFx24_ASAP7_75t_L``), while the slice's tree and the trunk
are SLVT. LVT and SLVT buffers do not scale alike from the slow to the fast corner, so a top
balanced at the slow corner is early at the fast one: release-1's final top, measured from the
slices' clock pins, had 237.3 ps (slow) and 153.4 ps (fast) of tree below the pins' arrival,
where the slice's own tree is 227.8 and 167.1 ps deep (mean register arrival less pin arrival,
flat timing of release-1).

Three trials of the top's tree stage were built from one placement of the top at commit
2336e87 with release-1's slice views (4 threads for the tree, 6 for placement; uncommitted
changes to flow/scripts/clock_top.tcl in a scratch checkout). The arrivals were read at the
tree stage on placement parasitics with the clock wires at M5's resistance, one corner loaded at
a time, by scripts/tree_balance.sh; on release-1, that reading and the routed one gave the same difference between the top's
registers and the slices' pins within 7 ps (243.8 against 237.3 ps slow, 154.2 against
153.4 ps fast).

=================================  ==========  ==========  ==========  ==========
Tree (top registers less the       slow (ps)   fast (ps)   slow less   fast less
slices' clock pins, mean)                                  slice tree  slice tree
=================================  ==========  ==========  ==========  ==========
release-1, LVT tree (tree stage)   243.8       154.2       +16.0       -13.0
SLVT tree                          206.7       139.1       -21.1       -28.0
SLVT tree, slices fed one trunk    204.5       130.2       -23.3       -36.9
buffer earlier
SLVT tree, one more trunk buffer   226.4       152.9       -1.4        -14.2
at the tap
=================================  ==========  ==========  ==========  ==========

The SLVT tree with one more trunk buffer balances the slow corner and leaves the fast corner
14 ps early, against 29 ps of spread between the corners with the LVT tree. Feeding the slices
one trunk buffer earlier did not move their pins' arrival (258.6 to 261.7 ps), since the
longer branch wire took up the buffer's delay. The rest of the spread comes from parts that do
not scale with the cells: the top's longer clock wires and its clock gates. None of the trials
was routed, and the build keeps the LVT tree; the SLVT tree with the extra trunk buffer is the
candidate for the next build.

The budgets
-----------

The port budgets at the slice's pins are not seen by the top's flow: the slice's timing views
carry what the slice can take, and the reset pins, with 23.6 and 32.3 ps of setup slack in flat
timing, are outside their budget by up to 12 ps because the top's repair has no reason to
speed them. Holding the top to the budgets needs constraints at the slice pins in the top's
flow, derived from the budgets and the slice's tree depth. That is not built.

Trials to global route with input slew limits
---------------------------------------------

Flat timing of the guarded-ECO trial's top with release-3's slice (the same slice as
release-2's) found setup -25.6 ps at the slow corner from the top's ``scan_in[10]`` to the
northeast slice's second chain input, where the top's own timing on the slice's view gave
+43.3 ps. The view's setup and hold figures are single numbers taken at the slews of the
slice's own constraints, and the top drove that pin at 340 ps over an unbuffered wire; 365
slice input pins were over 60 ps. doc/plan.rst (Budgets, input slews) gives the cause and the
fix: a ``max_transition`` on each non-clock input of the views (flow/scripts/view_limits.tcl,
55 ps slow, 35 ps typical, 30 ps fast on release-3's slice).

Two trials of the top ran from synthesis to global route at 6 threads with release-3's slice
views, limits added by the same procedures (a scratch checkout of commit eaec5af with the
uncommitted changes):

============================  ==================  ==================  ==================
Figure                        release-3 (LVT      limits, LVT tree    limits, SLVT tree,
                              tree, no limits)                        extra trunk buffer
============================  ==================  ==================  ==================
Slew repairs after placement  10 nets             105 nets            105 nets
Hold buffers, tree stage      4,833               6,798               3,019
Global route overflow         0                   0                   0
Setup after global route      +8.14 ps            +5.56 ps            +9.17 ps
Instances after global route  51,195              51,951              52,312
Top less slice pins, tree     -0.6 / -25.9 ps     +3.7 / -22.6 ps     +9.1 / -6.9 ps
stage, slow / fast, less
the slice tree
============================  ==================  ==================  ==================

The slice tree's depth below its pin is 227 ps (slow) and 166 ps (fast) on release-3's slice
(flat timing with the guarded-ECO trial's top), as on release-1's. On the routed trial top,
the same LVT tree read +3 and -19 ps, so from the tree stage to the routed database the
difference grew by about 4 ps (slow) and 7 ps (fast); the third trial may then land its
registers about 13 ps after the slices' at the slow corner and level with them at the fast one.

The third trial's detailed route was started beside release-3's sign-off runs and was killed by
the kernel's out-of-memory handler (19.2 GB resident) 20 minutes in, before its first
iteration ended; it was set to go first so that the sign-off runs kept running. It is not
routed, so neither change has been judged on flat timing. Both are in the flow after commit
eaec5af, on the strength of the global route: no overflow, setup within the margin, and fewer
hold buffers than release-3.
