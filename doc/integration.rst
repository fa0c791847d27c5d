Pacarana-SJF integration notes
==============================

``sjf_top`` is the semi-join probe engine of one DDR5-4800 channel, delivered as a hard block in
ASAP7. It runs from a 1.2 GHz core clock and a 200 MHz ring clock, holds four placements of the
hardened slice ``sjf_slice`` and 36 memory macros, and carries scan chains and a memory test that
runs over a register ring. What the block does at its ports and registers is specified in the
Pacarana-SJF interface, and its floorplan, clocking and budgets are derived in the Pacarana-SJF
plan. These notes give what the chip needs to place, supply, clock, constrain and test the block.

Figures that only a finished build can give are those of run release-5, which built release
1.2 (commit cc06169). Its top's supply pins in the LEF and its chain list are the same as those
of run release-3 (release 1.1, commit 2336e87), compared file against file; its pin map differs
(Pins, below).

Outline
-------

================  ===================  ===================  ===============
Level             Die (um)             Core (um)            Core origin (um)
================  ===================  ===================  ===============
``sjf_top``       359.208 x 301.05     357.048 x 298.89     (1.08, 1.08)
``sjf_slice``     147.42 x 147.42      145.26 x 145.26      (1.08, 1.08)
================  ===================  ===================  ===============

The slices fill the four corners of the top's core, two on each side of a north-south spine
centred on x = 179.604 um. The northeast slice is placed R0, the southeast MX, the northwest MY
and the southwest R180, so every slice's pins face the spine. The spine holds the top's logic
and the four reorder-buffer macros at its centre. Signals route on M1 to M7 in the top and M1 to
M6 in the slices, and the top's power grid takes M8 and M9. The block's LEF blocks every layer
from M1 to M9 over the block, so chip wiring must go around it.

Pins
----

Every signal pin of the top is on the north or south edge, on M5. A pin shape is 0.024 um wide
and 0.192 um deep. Buses run lowest bit first, west to east.

======  ========================  ==========================================================  ==================
Edge    Layer and pitch           Pins, west to east                                          Span (um)
======  ========================  ==========================================================  ==================
North   M5, 0.096 um              ``scan_in[8:0]``, ``scan_out[8:0]``, ``in_tvalid``,         about 163.9 to
                                  ``in_tready``, ``in_tuser[1:0]``, ``in_tkeep[31:0]``,       195.3
                                  ``in_tdata[255:0]``, ``scan_in[17:9]``,
                                  ``scan_out[17:9]`` (328 pins)
South   M5, first track past      ``clk``                                                     about 2.0
        x = 2.0 um
South   M5, 0.096 um              ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in``,       about 160.9 to
                                  ``ring_out``, ``ring_shift``, ``ring_update``,              198.3
                                  ``scan_en``, ``scan_in[63:18]``, ``scan_out[63:18]``,
                                  ``out_tvalid``, ``out_tready``, ``out_tkeep[31:0]``,
                                  ``out_tdata[255:0]`` (390 pins)
East    none
West    none
======  ========================  ==========================================================  ==================

The north and south groups are centred on the spine. ``clk`` sits at the southwest corner, next
to the DDR5 PHY that supplies it. This is the pin map of release 1.2 (commit cc06169). Release
1.1 (commit 2336e87) has all scan pins on the south edge, between ``scan_en`` and
``out_tvalid``, and only the ingress pins (292, about 165.6 to 193.6 um) on the north edge.

The slice's pins, in its own frame, are all on its west edge on M4, every third track (0.144 um),
from y = 2.0 um upward to about 53.5 um. They are, south to north: ``clk``, ``rsp_valid[0]``,
``rsp_ready[0]``, ``rsp_data[42:0]``, ``rsp_valid[1]``, ``rsp_ready[1]``, ``rsp_data[85:43]``,
``req_valid[0]``, ``req_ready[0]``, ``req_data[116:0]``, ``req_valid[1]``, ``req_ready[1]``,
``req_data[233:117]``, ``rst_n``, ``test_req``, ``test_grant``, ``test_done``, ``ring_clk``,
``ring_rst_n``, ``ring_in``, ``ring_out``, ``ring_shift``, ``ring_update``, ``scan_en``,
``scan_in[8:0]`` and ``scan_out[8:0]``, 358 pins in all.

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``. Timing is analysed at 0.63 V (SS,
100 C) and 0.77 V (FF, 0 C), and the typical view is at 0.7 V (TT, 25 C). The top's supply pins
are its M9 straps, which run north-south over the whole core height. The chip's grid or bumps
must land on them. The pattern below is that of the top's power-grid script, with offsets from
the core's west or south edge (1.08 um inside the die), and the strap positions are those of
the LEFs of runs release-3 and release-5.

=======  ============  ==========  ============  ==========  ===========  =================================
Layer    Direction     Width (um)  Spacing (um)  Pitch (um)  Offset (um)  Use
=======  ============  ==========  ============  ==========  ===========  =================================
M9       north-south   1.6         1.6           12.5        5.0          Supply pins, one ``VDD`` and one
                                                                          ``VSS`` strap per pitch
M8       east-west     1.6         1.0           5.4         2.0          Mesh under the supply pins
M7       north-south   0.544       0.544         10.8        2.0          Over the whole die, joining the
                                                                          slices' M6 straps to M8
M6       east-west     0.288       0.096         5.4         0.513        Spine
M5       north-south   0.12        0.072         2.7         0.3          Spine
M1, M2   east-west     0.018                     0.54        0            Rails under the cell rows
=======  ============  ==========  ============  ==========  ===========  =================================

==============================  ==============================
Item                            Value
==============================  ==============================
``VDD`` straps on M9            28, 12.5 um apart
``VSS`` straps on M9            29, 12.5 um apart
x of the first ``VDD`` strap    8.48 um from the die's west edge
x of the first ``VSS`` strap    5.28 um from the die's west edge
==============================  ==============================

The slice brings its supply out on M6 straps, 0.288 um wide and 0.096 um apart, one pair every
5.4 um across its whole width, published in its LEF as pins 5.4 um long. The top's M7 straps
land on them. Each reorder-buffer macro has a grid of its own: M5 straps 0.12 um wide,
alternating every 0.24 um across the macro's middle, land on its M4 pins, with M6 straps over
the pins of their own net and two M7 pairs up to M8.

The static IR drop limit of 2% per rail is shared between the two levels, since their drops
add. It counts from the top's M9 straps, which the analysis feeds along their whole length, so
the drop in the chip's own grid and bumps lies outside it, and the chip must feed every strap.
Memory power is taken as 2 mW per 256x64 macro, 3 mW per 256x128 macro and 1 mW per 32x46 macro.

========  ===============  ================  ================
Level     Share per rail   ``VDD`` drop      ``VSS`` drop
========  ===============  ================  ================
Slice     0.4%             0.177%            0.181%
Top       1.6%             0.762%            0.705%
Sum       2%               0.94%             0.886%
========  ===============  ================  ================

Clocks
------

============================  ==================================  ==================================
Item                          ``clk``                             ``ring_clk``
============================  ==================================  ==================================
Pin                           South edge, x about 2.0 um, M5      South edge, x about 159.3 um, M5
Mission mode                  1.2 GHz (833 ps)                    200 MHz (5 ns), asynchronous
Scan shift                    100 MHz (10 ns)                     100 MHz (10 ns)
Uncertainty                   25 ps setup, 8 ps hold              25 ps setup, 8 ps hold
Source latency in the SDC     none                                none
Insertion delay, SS, min/max  344.7 / 487.1 ps                    196.5 / 241.3 ps
Insertion delay, FF, min/max  236.9 / 372.9 ps                    123.0 / 171.8 ps
Skew over both levels, SS     89.2 ps (limit 100)                 17.8 ps
============================  ==================================  ==================================

Inside the block, ``clk`` runs through a trunk of SLVT buffers from the southwest corner to the
foot of the spine and up it to the centre. The tree below the trunk's last buffer feeds the top's
registers, and each slice's clock pin has a buffer of its own beside it, fed from the trunk. Each
slice carries its own trees from its ``clk`` and ``ring_clk`` pins. Insertion over the flops of
both levels is limited to 595 ps and the skew to 100 ps. The constraints set no source latency,
so the clock is ideal up to the pin. The Liberty views are written with propagated clocks, and
their clock-tree arcs on ``clk`` and ``ring_clk`` give the block's insertion delay from the pin,
which the chip's tree must balance against its other sinks.

Resets
------

==============  ============  ============  ======================  ==========================
Reset           Clock         Assertion     Release                 Minimum low time
==============  ============  ============  ======================  ==========================
``rst_n``       ``clk``       Asynchronous  Two-flop synchronizer   20 ``clk`` cycles (16.7 ns)
``ring_rst_n``  ``ring_clk``  Asynchronous  Two-flop synchronizer   4 ``ring_clk`` cycles
                                                                    (20 ns)
==============  ============  ============  ======================  ==========================

Both resets are active low. Each reaches only its synchronizer, whose flops have an asynchronous
reset, and leaves reset at the second rising edge of its clock after the pin rises, or the third
when the rise falls close to an edge. The slices leave reset within a cycle of the top. Every
other flop is reset synchronously, because ASAP7's scan flops have no reset pin, so both clocks
must run while a reset is held. ``rst_n`` must stay low for 20 core cycles, which also spans the
three ring cycles that the ring side of each test handshake needs to see it.

The two resets are independent, and no order is required between them. ``rst_n`` clears the
core domain and loses every beat inside the engine, while the ring's shift registers and test
results are kept. ``in_tready`` stays low during the reset and until the top has cleared all four
tables, about 270 cycles after the release. ``ring_rst_n`` clears the ring domain, withdraws a
test request that has not been granted, and leaves core traffic alone. At power-up, both resets
are held with both clocks running and released in either order. A memory test request made
during a core reset, or up to two ring cycles after ``rst_n`` rises, is refused and must be
repeated. The ring ignores ``ring_shift`` and ``ring_update`` while its reset is active.

Port budgets
------------

The budgets of both levels count from the mean arrival of the clock at the level's own
registers, not from its clock pin. Each SDC finds that reference by sourcing the sign-off
command's helper (/opt/signoff/sdc.tcl), so the SDCs read only where that file is installed.
Before the clock tree is built, the budgets count from the ideal clock. Every input is driven by
a ``BUFx4_ASAP7_75t_R`` in the constraints.

Top, from the top's constraints of both modes:

.. list-table::
   :header-rows: 1
   :widths: 44 14 8 20 14

   * - Ports
     - Clock
     - Dir
     - Max / min (ps)
     - Load (fF)
   * - ``in_tvalid``, ``in_tdata``, ``in_tkeep``, ``in_tuser``
     - ``clk``
     - in
     - 375 / 0
     -
   * - ``in_tready``
     - ``clk``
     - out
     - 415 / 0
     - 5
   * - ``out_tready``
     - ``clk``
     - in
     - 415 / 0
     -
   * - ``out_tvalid``, ``out_tdata``, ``out_tkeep``
     - ``clk``
     - out
     - 415 / 0
     - 10
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - ``ring_clk``
     - in
     - 2,000 / 0
     -
   * - ``ring_out``
     - ``ring_clk``
     - out
     - 2,000 / 0
     - 5
   * - ``scan_en`` and ``scan_in`` of the ``clk`` chains
     - ``clk``
     - in
     - 415 / 0
     -
   * - ``scan_out`` of the ``clk`` chains
     - ``clk``
     - out
     - 415 / 0
     - 5
   * - ``scan_in`` of chains 8, 17, 26, 35 and 63
     - ``ring_clk``
     - in
     - 415 / 0
     -
   * - ``scan_out`` of chains 8, 17, 26, 35 and 63
     - ``ring_clk``
     - out
     - 415 / 0
     - 5
   * - ``rst_n``, ``ring_rst_n``
     - none
     - in
     - 400 from the pin, no hold check
     -
   * - Every port but the clocks and resets, in scan shift
     - either
     - both
     - 4,000 / 0
     - as above

A maximum input delay is the latest time at which the chip may change the pin after the clock
edge, and the minimum is the earliest. In mission mode ``scan_en`` is held at 0. Paths between
``clk`` and ``ring_clk`` are bounded at 833 ps of delay in both modes and have no hold check,
because every crossing goes through a two-flop synchronizer or carries data held stable under a
synchronized flag.

Slice, from the slice's constraints of both modes:

.. list-table::
   :header-rows: 1
   :widths: 52 16 10 22

   * - Ports
     - Clock
     - Dir
     - Max / min (ps)
   * - ``req_valid``, ``rsp_ready``, ``test_grant``
     - ``clk``
     - in
     - 500 / -5
   * - ``req_data``
     - ``clk``
     - in
     - 500 / -20
   * - ``req_ready``, ``rsp_valid``, ``test_done``
     - ``clk``
     - out
     - 500 / 0
   * - ``rsp_data``
     - ``clk``
     - out
     - 500 / -20
   * - ``test_req``
     - ``clk``
     - out
     - 520 / 0
   * - ``rst_n``
     - ``clk``
     - in
     - 380 / 0
   * - ``ring_rst_n``, ``ring_in``, ``ring_shift``, ``ring_update``, ``scan_in[8]``
     - ``ring_clk``
     - in
     - 2,500 / 0
   * - ``ring_out``, ``scan_out[8]``
     - ``ring_clk``
     - out
     - 2,500 / 0
   * - ``scan_en``, ``scan_in[7:0]``
     - ``clk``
     - in
     - 650 / 0
   * - ``scan_out[7:0]``
     - ``clk``
     - out
     - 650 / 0
   * - Every port but the clocks, in scan shift
     - either
     - both
     - 4,500 / 0

Every slice output is loaded with 5 fF. The link, reset and chain budgets follow from flat timing
of both levels, as the Pacarana-SJF plan derives in its section Slice ports.

Scan
----

In scan shift ``scan_en`` is 1 and both clock pins carry the 100 MHz shift clock. The two pins
may be driven from separate nets, because no chain mixes the domains and the crossings keep their
mission-mode bound. The gate-level shift simulation holds ``rst_n`` and ``ring_rst_n`` high, and
the reset synchronizers are in no chain. Every other flop is a scan flop. Each chain runs from
``scan_in[c]`` to ``scan_out[c]`` and holds at most 400 flops.

==========  ===============  ============  =============
Chains      Flops of         Clock         Flops each
==========  ===============  ============  =============
0 to 7      ``u_slice_nw``   ``clk``       354 or 355
8           ``u_slice_nw``   ``ring_clk``  39
9 to 16     ``u_slice_ne``   ``clk``       354 or 355
17          ``u_slice_ne``   ``ring_clk``  39
18 to 25    ``u_slice_se``   ``clk``       354 or 355
26          ``u_slice_se``   ``ring_clk``  39
27 to 34    ``u_slice_sw``   ``clk``       354 or 355
35          ``u_slice_sw``   ``ring_clk``  39
36 to 62    the top          ``clk``       296 or 297
63          the top          ``ring_clk``  37
==========  ===============  ============  =============

A slice's chains 0 to 8 pass through the top unchanged. The flow links the chains by location
after global placement and writes ``scan_chains.txt`` at each level. Each chain there starts with
a line ``chain`` c, clock, ``scan_in[c]``, ``scan_out[c]``, length, and ends with ``end``. The
top's own chains list their flops one to a line in shift order, the flop nearest ``scan_in``
first. A chain that passes through a slice lists ``slice``, the instance and the slice's chain
number instead, and its flops are listed in the slice's own file.

Memory test
-----------

The register ring runs from ``ring_in`` through the top's node and the slices ``u_slice_nw``,
``u_slice_ne``, ``u_slice_se`` and ``u_slice_sw`` to ``ring_out``. Each node holds 16 bits, so a
ring access is 80 shifts. ``ring_out`` shows bit 0 of ``u_slice_sw``, and every shift moves the
whole ring one bit toward it. The following sequence tests every memory of the block and reads
the results. Both resets must be released and both clocks running.

1. Shift in the command with ``ring_shift`` high for 80 ``ring_clk`` cycles. The command is 16
   bits for each node, in the order ``u_slice_sw``, ``u_slice_se``, ``u_slice_ne``,
   ``u_slice_nw``, top, bit 0 first. Bit 0 is 1 in every node to be tested and every other bit
   is 0.
2. Hold ``ring_update`` high for one ``ring_clk`` cycle with ``ring_shift`` low. Each node takes
   its command, and each node with bit 0 set requests a test. At the same edge every node loads
   its status into its shift register.
3. The top lowers ``in_tready``, lets every accepted beat finish, grants every pending request,
   and runs the tests. The output stream must drain for the grant, so ``out_tready`` must be
   given meanwhile. Each of the six March C- elements takes two core cycles per address, so a
   slice's test takes about 3,100 core cycles (2.6 us) and the top's about 400. The top then
   clears all four tables in 256 cycles and raises ``in_tready``.
4. To read the status, shift in 80 zero bits, pulse ``ring_update`` as in step 2, then shift 80
   more times and sample ``ring_out`` before each shift. The bits come out as status bits 0 to
   15 of ``u_slice_sw``, then of ``u_slice_se``, ``u_slice_ne``, ``u_slice_nw`` and the top.
   The zero bits shifted in at the same time form the next polling command.
5. Repeat step 4 until every tested node shows its test done bit (bit 1 at every node). Status
   from the core passes through synchronizers, so a capture shows the state of about three ring
   cycles before.
6. Read each node's result. A slice reports failed in bit 2, the failing macro in bits 5 to 3
   and the first failing address in bits 13 to 6. The top reports failed in bit 2, the failing
   bank in bits 4 and 3 and the address in bits 9 to 5. A node with its refused bit set (bit 15
   at a slice, bit 10 at the top) did not run its test, and the sequence is repeated from step 1.

Each update takes whatever the shift registers hold as the next command. A full command must
therefore be shifted in before every update, because an update straight after a capture would
take the top's idle bit (status bit 0) as a test request. The status words and macro numbers
are listed in the Pacarana-SJF interface, section Register ring.

Views
-----

``make handoff`` builds both levels from the RTL to GDS, each ending in its ECO stage, and writes
the views of the routed databases to ``build/slice/views`` and ``build/top/views``. ``make
slice-views`` and ``make top-views`` build one level with everything it needs, and ``make
signoff`` adds the sign-off runs and the project's own checks. ``make gate`` runs the scan shift
and four-state simulations on the built netlists, and ``make flat-timing`` times both levels
flat with every slice copy's parasitics.

=====================  ==========================================  ===============================
View                   Top (``build/top/views``)                   Slice (``build/slice/views``)
=====================  ==========================================  ===============================
Layout                 ``sjf_top.gds``, slices merged              ``sjf_slice.gds``
Abstract               ``sjf_top.lef``                             ``sjf_slice.lef``
Liberty                ``sjf_top_slow.lib``, ``sjf_top_typ.lib``,  ``sjf_slice_slow.lib``,
                       ``sjf_top_fast.lib``                        ``sjf_slice_typ.lib``,
                                                                   ``sjf_slice_fast.lib``
Netlist                ``sjf_top.v``                               ``sjf_slice.v``
Parasitics             ``sjf_top.spef``                            ``sjf_slice.spef``
Constraints            ``sjf_top.func.sdc``,                       ``sjf_slice.func.sdc``,
                       ``sjf_top.shift.sdc``                       ``sjf_slice.shift.sdc``
Scan chains            ``scan_chains.txt``                         ``scan_chains.txt``
=====================  ==========================================  ===============================

The top's netlist and parasitics stop at the slice instances, so a flat netlist or extraction
needs the slice's views as well. Each Liberty view covers one corner and is written in a session
of its own. The memory macros come from the kit as abstracts only, so their cells in the GDS are
empty. Simulation must use the project's own models of the three macros (in ``tb/models``),
because the kit's behavioural views OR each write into the old word.

Estimates and open items
------------------------

The kit gives the three memory macros typical timing views only, at 0.7 V and 25 C. The slow and
fast views of both levels use them with a 10% derate, so every figure that involves a macro pin
is an estimate, and the IR drop rests on the memory power assumed above. The figures of run release-5,
which built release 1.2 (commit cc06169):

=================================================  ==================  ==================
Figure                                             ``sjf_slice``       ``sjf_top``
=================================================  ==================  ==================
Setup slack, mission mode, SS                      +2.4 ps             +7.8 ps
Hold slack, mission mode, FF                       +1.6 ps             +3.6 ps
Port register skew against the mean, worst corner  39.4 ps (FF)        26.3 ps (SS)
Sign-off verdict                                   SIGNOFF PASS        SIGNOFF PASS
=================================================  ==================  ==================

Timing of both levels flat, with every slice copy's parasitics, meets setup and hold at both
corners (+7.5 ps of setup at SS, +3.6 ps of hold at FF) with every slice port inside its budget
(the table of budgets above). The views carry a ``max_transition`` on every non-clock input,
the slowest slew that the level was timed with at that corner plus a fifth (55, 35 and 30 ps
for the slice at the slow, typical and fast corner); a parent must hold the pins to it. Release
1.1's views do not carry it, and its flat timing missed setup by 25.2 ps on two chain inputs of
the northeast slice, driven at up to 340 ps of slew.

The top's own flow times the slices with budget views, copies of the slice's views whose input
setup and hold are raised to the port budgets, so that the top keeps the budgets and not only
what the slice's paths can take (the Pacarana-SJF plan, section Slice ports). They are written
to ``build/slice/budget_views`` and are not hand-off views. The top's sign-off, its own views
and flat timing read the slice's real views.

A check that the release run misses stands in the sign-off configuration's pending list with its
figure, and the block is not signed off until every level passes.
