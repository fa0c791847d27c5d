Slice at the frozen outline, first build
========================================

The slice was built at its frozen outline, 147.42 um square, with the logic spread by a
placement density of 0.30 (0.39 before), the port budgets corrected from flat timing, and a
first version of the port-register balancing after the tree, which moved a late register's
clock pin straight up to the net above its leaf buffer. Flow of the working tree before
commit c548626 (slice M5 every 2.7 um, chain inputs with a minimum of 0). The top was then
built on this slice's views with the new gate balancing and the first bank grid, and is recorded
further down.

Placement spread the logic over the band below the memories, at a cost in the placement
estimate (worst slack -68.1 ps, against -11.9 ps in route-2, on a chain output whose budget had
grown to 650 ps). The tree and repair recovered it: the flow's final report read worst setup
slack +10.8 ps, 0 router violations, and a die area of 21,732.66 um2 against the goal of
21,733 um2.

Sign-off, ``signoff run signoff/sjf_slice.toml -j 4``::

    SIGNOFF FAIL sjf_slice (not signed off): 25 passed; failed: record;
      open: ir, slack, clocks
    fail hold/func/FF: -0.033147 ns (at least 0), scan_in[1] to
      u_receiver_1.arrival_data[21]$_DFF_P_/SI; 8 of 6595 endpoints miss
    fail slew/func/TT: 191.25 ps (at most 60), u_insert.count_q[5]$_SDFFE_PP0P_/CLK;
      14 of 2873 pins over
    fail drop/VDD: 0.64257 % (at most 0.4), 4.5 mV at clkbuf_leaf_31_clk_regs (75.492, 95.85)

Three causes, each fixed in the next build:

- Hold at a chain's first flop. The flop's clock came 35 ps after the mean at FF, and the path
  from ``scan_in[1]`` is one buffer. Hold repair stopped at -26 ps, because the delay it needed
  would have broken setup against the 650 ps budget in mission mode, and it ran the same in the
  shift mode, which repair never sees. Flat timing of route-2 measured at least 23 ps outside
  on every chain input, so the chain inputs now take a minimum of 20 ps at the slice, and the
  balancing target for port registers went from 30 ps to 20 ps. A trial through global routing
  then repaired every hold path of the tree stage (worst +3.2 ps before routing).
- Clock slew. Moving a register's clock pin to the net above its leaf buffer hung it on a
  long wire of a higher level (191 ps at TT against 60 ps). The balancing now gives each group of
  moved registers a BUFx12f of its own from the earlier net, placed at their centre. Port
  register skew itself passed (35.2 ps against 41.7 ps).
- IR drop. The worst cell is a clock leaf buffer in a channel between memory columns. The
  slice's current file shows its path: about 36 uA along 1.7 um of the 18 nm M2 rail (2.8 mV)
  and 60 uA up a stack of single vias from M2 to M5. Spreading did not help, since a cell's drop
  is its own current times its distance to the nearest stack. M5 straps every 1.08 um (2.7 um
  before) put every cell within 0.54 um of a stack and halve each stack's current; global
  routing of the trial used 11.4% of M5 and 33.9% of M3, with no overflow.

The record check failed because the figures moved with the new outline (wire length +12%); they
are recorded again from the release run.

====================  ==================  ==================
Slice figure          route-2             this build
====================  ==================  ==================
Die area              22,052 um2          21,733 um2
Setup, SS             +12.8 ps            +10.8 ps
Hold, FF              -0.7 ps             -33.1 ps
Port register skew    49.0 ps             35.2 ps
Clock slew, TT        within 60 ps        191.3 ps
IR drop, VDD          0.413%              0.643%
Power                 59.6 mW             60.3 mW
====================  ==================  ==================

Top
---

The top's IR drop was traced first. OpenROAD's grid analysis, given the powers, resistances and
feed points of route-2's sign-off, reproduced its 7.68% exactly on the unchanged grid. Each
worst load was then followed along its branch of largest current up to M9:

==============================  ======================  ======================
Part of the path (mV)           Bank ``u_rob_1``, VDD   Slice centre, VDD
==============================  ======================  ======================
M4 pin stripes                  14.9
V4                              8.0
M5                              17.4
V5                              0.8
M6 (spine straps, slice pins)   2.3                     15.8
V6 and V7                       0.6                     1.0
M7                              1.1
M8                              8.4                     5.9
V8                              0.2                     0.5
Total                           53.8                    23.3
==============================  ======================  ======================

The analysis draws a macro's current at the middle of each of its supply pin shapes. A slice's
straps were whole-width pins, so a strap's share of 86 mA left at one point on the slice's
centre line and ran up to 4.4 um along the M6 pin to an M7 strap. A bank met the grid through
one M5 strap 2.2 um from its middle and single V4 cuts. The slice's view now publishes each
strap as pins 5.4 um long, the same metal, and the banks get a grid of their own. Estimated
with the same analysis on this build's placed top (route-2's powers):

==================================================  ===============  ===============
Top grid                                            VDD              VSS
==================================================  ===============  ===============
route-2 grid, route-2 slice view                    7.68%            7.36%
first grid of this pass (banks M5 every 0.384 um,   1.54%, at a      not run
M8 every 12.5 um), segmented slice pins             bank
bank grid with M5 every 0.24 um across the middle   0.76%, at a      0.70%
and M6 over its own pins, M8 every 5.4 um, spine    bank (0.68 mV
M5 every 2.7 um                                     at the slices)
same with M8 every 12.5 um                          1.73%            not run
==================================================  ===============  ===============

The third grid went into the release build (commit 13f8df4). This build of the top kept the
first grid, since it was already placed.

The top of this build got as far as detailed routing. After the tree, the gate balancing hung
the ingress, key-window and output gates on buffers of their own from the top of the main tree
(worst gated offset +133.6 ps before, +60.1 ps after, at placement parasitics), and the port
balancing took the port registers from 43.5 ps to 29.3 ps off the mean. Global routing ended
with no overflow and +10.2 ps of setup slack. Detailed routing was then killed by the kernel
for memory, with another 21 GB routing session running beside it::

    Out of memory: Killed process 14063 (openroad.bin) total-vm:22151664kB,
      anon-rss:21550236kB

So this build gives no routed figures for the top. A top's detailed route takes about 22 GB,
and no second routing session runs beside one from here on.

ECO stage
---------

The ECO stage was rewritten to buffer and size on an incremental global route of the routed
database. On the release build's slice its last step, a hold buffer inserted by hand ahead of
each endpoint that repair_timing had left, stopped OpenSTA twice::

    stl_vector.h:1149: ... operator[](size_type) const [with _Tp = sta::TableBlock<sta::Edge>*; ...
    Signal 6 received

The same crash followed when that step was replaced by swapping the launching flop to RVT. The
step was removed (commit d27ac82). On that slice the stage then ends with two hold endpoints at
-7.4 ps at FF and says so::

    [WARNING FLW-0979] eco: the repair left hold -7.37 ps at the fast corner
