Clock skew over both levels and the fast slew at the slice pins (skew-1)
=======================================================================

Run release-6 (commit a87f8db) missed two figures that this run traces and changes: the clock
spread over the flops of both levels, 116.9 ps against 100 ps at the slow corner, and the slew at
one slice pin, ``u_slice_se/req_data[33]``, 31.2 ps against the slice view's 30 ps at the fast
corner. Trials t5 to t8 were run at the top from release-6's synthesis and floorplan (trial t3's,
whose databases equal release-6's), with the slice of that release. The changes of t5 are in
commit ed65ecb. Those of t6 to t8 are not in the flow.

How release-6's clock lands
---------------------------

Read on release-6's routed top with its parasitics at the slow corner
(``report_checks``, ``arrival_max_rise``):

===================================  =======================================================
Point                                Arrival at the slow corner
===================================  =======================================================
``clock_trunk_2`` output             113.7 ps (the net that also feeds the four slice buffers)
Slice buffers' inputs                175.5 and 175.7 ps (east), 181.3 and 181.8 ps (west)
Slice clock pins                     210.7 to 217.9 ps
``clock_trunk_4`` output (the tap)   216.6 ps
===================================  =======================================================

Flat timing of release-6 put the top's flops at 381.3 to 466.2 ps (mean 396.2 ps) and the
slices' at 420.3 to 498.2 ps. The slices' own trees spread their flops from 209.6 to 280.1 ps
after the pin, and the top's tree its flops from 164.7 to 249.6 ps after the tap. With the slice
pins x ps after the tap, the spread over both levels is about 115.4 + x ps for x above -30 ps, so
the slice pins have to come about 20 ps or more before the tap: the top's registers were too
early against the slices', not the slices' trees too deep.

Trial t5: three trunk buffers after the branches (in the flow)
--------------------------------------------------------------

CLOCK_TRUNK_DELAY_STOPS = 3 puts three BUFx16f SLVT buffers, 4 um apart, after the last spine
stop, where release-6 had one; the slices still branch off ahead of them. scripts/tree_balance.sh
on the databases after global routing (placement parasitics, clock wires at M5's resistance),
against release-6's at the same stage:

=======================  =====================================  =====================================
Figure                   release-6                              t5
=======================  =====================================  =====================================
Top registers, slow      mean 473.2 ps, 424.8 to 513.9 ps       mean 521.5 ps, 458.6 to 560.4 ps
Top registers, fast      mean 329.0 ps, 296.9 to 359.0 ps       mean 367.0 ps, 321.5 to 395.0 ps
Slice clock pins, slow   249.0 to 250.0 ps                      249.1 to 249.8 ps
=======================  =====================================  =====================================

The top's mean moved 48.3 ps later at the slow corner, its earliest register 33.8 ps and its
latest 46.5 ps. Carried over to release-6's flat figures, the top would span about 415 to 513 ps
against the slices' 420 to 498 ps, about 98 ps over both levels: within 100 ps, but by less than
this estimate's own error. The spread is now set by the top itself. Its 2,421 ungated registers
lie 20 to 63 ps before the mean of all its registers and its 4,768 gated registers up to 39 ps
after it (earliest ``u_rob_route.ahead_q``, latest the entries of ``g_receiver[6]``).

A first t5 tree stage also set GATE_SKEW_TARGET to 40 ps. The gate step then moved the
receivers' gates, 40 to 69 ps late, in three rounds (16, 24 and 25 new buffers) and left gates
up to 75.1 ps late, since one new buffer from a higher net serves every gate of a leaf over long
wires; hold repair then started at 4,790 endpoints, worst -88.4 ps. It was stopped, and the
target stays at 80 ps.

At the tree stage, timing repair found 367 setup endpoints (release-6: 22) and 4,338 hold
endpoints, and inserted 2,622 hold buffers. Global routing had no overflow (M3 42.5% the fullest
layer), and its repair left +10.0 ps of setup and +10.0 ps of hold on the budget views, the
margins it works to. Cell area after global routing is 6,530.4 um2 against release-6's 6,352.7
(+2.8%), so the record's cell area moves by more than its 2% and must be recorded again from the
next build.

The fast slew at the slice pins (in the flow)
---------------------------------------------

The slice's fast view limits its inputs to 30 ps and its slow view to 55 ps. At release-6's
global routing the pin had 28.65 ps of 30 at the fast corner and 41.28 ps at the slow one, just
the slow corner's limit less SLEW_MARGIN's 25%, so repair held the margin at the slow corner only.
The fast budget view now gives every slice input 0.8 of the view's limit, 24 ps
(flow/scripts/budget_view.tcl; the real views are unchanged, compared byte for byte). In t5, repair
after placement found 387 slew violations and inserted 657 buffers in 383 nets (release-6: 75
and 82), and after global routing 143 and 229 (50 and 54). Read with the real views on the
global-routing parasitics, no pin is over its slew limit at either corner, and
``u_slice_se/req_data[33]`` has 14.0 ps at the fast corner.

The slices' response least budget
---------------------------------

A slice output's least budget bounds how long after the slice's mean clock the top may need the
output held; ``rsp_data`` has -20 ps. Release-6's flat timing found ``u_slice_se/rsp_data`` at
-33.1 ps at the slow corner, captured by the receivers' gated entries, whose clock lands 57 ps
after that slice's mean. Moving the top's registers later moves this figure the other way. An
estimate at the slow corner from the top's own timing (runs/skew-1/rsp_least.tcl, which takes
the slice's mean as its pin's arrival plus 197 ps, as in release-6), least over each slice's
``rsp_data`` pins:

==============================  ===========  ===========  ===========  ===========
Build, stage                    ne           se           nw           sw
==============================  ===========  ===========  ===========  ===========
release-6, global routing       -9.5 ps      -37.0 ps     -10.5 ps     -32.7 ps
t5, global routing              -67.7 ps     -78.8 ps     -74.6 ps     -81.5 ps
t6, tree                        -45.5 ps     -72.2 ps     -28.5 ps     -61.0 ps
t7, tree                        -27.4 ps     -54.0 ps     -10.3 ps     -42.8 ps
==============================  ===========  ===========  ===========  ===========

Release-6's flat figures were -19.6 to -33.1 ps, so the estimate reads a few ps low. With t5's
clock the responses miss their least budget by about 50 ps. The paths have ample setup time
(``u_slice_se/rsp_data`` used 140.8 of its 500 ps in release-6), so delay on them in the top costs
nothing but cells; the flow does not yet add it, since the budget views bound only the slice's
inputs.

Trials t6 to t8: gates that drive their registers (not in the flow)
-------------------------------------------------------------------

t6 and t7 swapped each clock gate of at most 48 registers (the 64 receiver entries of 42 registers,
and one more) for ICGx8DC_ASAP7_75t_SL with no tree below it, with three (t6) and two (t7) trunk
buffers and GATE_SKEW_TARGET 40 (spread read by runs/skew-1/spread.tcl). The tree stage spread the
top's registers from 69.6 ps before to 36.2 ps after their mean, with only 56 registers more than
40 ps early; the earliest were entries of ``g_receiver[1]`` and the latest the key window's slot 0,
whose gate stayed 53.8 ps late after three rounds. The receivers' flops still landed 39.4 ps after
their gate, the wire from one gate to 42 scattered flops, and the estimate above still misses the
least budget. t6's setup repair after global routing was at -30.8 ps when it was stopped. t8 added
a step that puts an early gate behind one more buffer (two gates, 47.1 and 41.1 ps early) and was
stopped at the tree stage, since the release build needed the cores. None of t6 to t8 is in the
flow.

Outcome
-------

The flow keeps t5's clock and slew changes (commit ed65ecb), which build release-7. The spread over
both levels there is estimated near 100 ps, and the responses' least budget is expected to miss by
about 50 ps at the slow corner. Both stand until a build shows them; the next step for the second
is delay on the response paths in the top, held to the budget by the flow.
