Timing views with the level's derates (views-1)
===============================================

The Liberty views were written by ``write_timing_model`` after the level's constraints had set
their 5% cell and net derates and 10% on the memory macros. ``write_timing_model`` sets the
derating factors aside before it builds the model, so a view came out the same with and
without them. A parent derates a view's delay arcs as it derates its own cells, but not its
setup and hold arcs, so the top's sign-off and the hand-off views had no OCV inside a level on
any path into a level's pins.

The views now take their setup and hold values from a second model, written in the same session
from the corner's own SDF with every min delay scaled by the early derate and every max delay by
the late derate of its cell, lib cell or net (flow/scripts/view_derates.tcl). The clock-to-output
and clock-tree arcs stay as before, without derate, because the parent derates them.

Small case
----------

``make view-derates`` writes the views of a flop with a ten-buffer clock tree and times a parent
with one buffer in front of it, with the view and flat. View minus flat slack:

==========  =========================  =======================  ======================
Corner      Path                       Plain model (ps)         Derated view (ps)
==========  =========================  =======================  ======================
SS          into the block, setup      +27.83                   -1.95
SS          into the block, hold       +31.66                   +1.55
SS          out of the block, setup    0.00                     0.00
FF          into the block, setup      +13.22                   -0.97
FF          into the block, hold       +15.19                   +0.84
FF          out of the block, setup    0.00                     0.00
==========  =========================  =======================  ======================

Hold out of the block is +9.94 ps at SS and +4.28 ps at FF both ways (see below).

The slice
---------

The slow and fast views were written twice from the routed slice of the build that follows
release-11, after its ECO stage: once with the scripts of commit b9ea4e6 and once with these,
each corner in its own session with two threads. Every setup and hold value of the 888 in each
view rose, and no clock-to-output value changed:

======  ===============================  ===============================  =====================
Corner  Setup, median and largest rise   Hold, median and largest rise    Session, before/after
======  ===============================  ===============================  =====================
SS      +19.2, +22.9 ps (req_data[138])  +19.5, +23.3 ps (req_data[138])  32 s / 105 s
FF      +11.8, +13.9 ps (req_data[224])  +12.1, +14.3 ps (req_data[224])  37 s / 107 s
======  ===============================  ===============================  =====================

The smallest rises are those of the checks against ``ring_clk``, whose tree is short (+8.2 ps of
setup and +7.3 ps of hold at SS). The session times include reading the database, the budget views and the early views.

The budget views raised the same number of values as before (884 setup and hold values, 919 and
1,274 clock-to-output values at SS and FF). They differ from the plain flow's only at ``rst_n``,
whose derated setup and hold now ask up to 8.4 ps more than their floors at SS. The early views'
clock-to-output caps are unchanged.

Two faults were found and fixed on the way. The SDF read back without derates first gave
``ring_in``'s hold as -174.43 ps against -171.21 ps: ``read_sdf`` matched no COND with a blank
before a pin name and gave 1,001 conditional arcs the unconditional value. The COND expressions
are now written without blanks, and every setup and hold value must come back within 0.01 ps
before the derated SDF is read (all 888 within 0.0005 ps). Then, with the annotation taken off,
the session's later timing read a worst setup slack of -47.1 ps against +11.8 ps and a mean clock
arrival of 209.6 ps against 209.0, which moved the budget floors by up to 0.7 ps. A full delay
calculation after the removal brings back 208.97 ps, +11.76 ps and +28.40 ps (mean, worst setup,
worst hold), the same as before the models.

What the views still leave out
------------------------------

Both were measured in the same sessions and are unchanged by this run.

- A clock-to-output arc has one value, the latest arrival. Between the slice's earliest and
  latest arrival at an output, per transition without derate, lie up to 20.6 ps at SS
  (``test_done``, median 17.0) and 12.4 ps at FF (``scan_out[0]``, median 10.4). A parent's hold
  check on a path out of the slice is optimistic by about that much.
- The constraints drive each non-clock input with a BUFx4, and the view counts that driver's delay
  into the pin's load into the pin's checks: 3.1 ps at the median and 22.6 ps at most
  (``req_data[14]``) at SS for hold, 1.5 and 13.6 ps (``ring_rst_n``) at FF. A parent's hold
  check on a path into the slice is optimistic by that much, and its setup check pessimistic.

Not run: the top's views, which need the top's routed database, and the top's sign-off with the
new slice views.
