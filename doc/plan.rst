Pacarana-SJF plan
=================

Pacarana-SJF is the Bloom-filtered semi-join probe engine of one DDR5-4800 channel of the
analytics accelerator. It is built in ASAP7 as one top level, ``sjf_top``, holding four
placements of one hardened slice, ``sjf_slice``. This plan is the specification of the design's
structure, floorplan and clocking. What is seen at the ports and registers is specified in the
Pacarana-SJF interface, which this plan does not repeat.

Rates
-----

The core clock is half the channel's DRAM clock, 1.2 GHz. One 256-bit beat per cycle carries
four keys with their row ids, so 32 bytes at 1.2 GHz match the channel's 38.4 GB/s. The
engine must sustain three probe rows per cycle with a tenth of them matching, measured by the
workload run of the testbench.

Units
-----

The top holds, from north to south along the spine:

===================  =======================================================================
Unit                 Function
===================  =======================================================================
Ingress              Register slice on the ``in_*`` stream, with a skid entry because
                     ``in_tready`` comes from a flop
Hash lanes           Four copies, one per lane, each one register stage of parity trees
Dispatch             Tags in order, up to four requests per cycle, one per slice port, and
                     the kind, clear and test drains
Reorder buffer       128 entries in four ``fakeregfile_32x46`` banks (``tag[1:0]``), with the
                     slice and port of each tag in flops
Response receivers   One per slice port, each ``QUEUE_DEPTH + 4`` entries deep
Merge                Retires up to four entries per cycle in tag order and checks tags
Output               Packs pairs from lane 0 and drives the ``out_*`` stream
Test control         Drains, grants the memory tests and clears the tables afterwards
Ring node            The top's 16-bit node, first on the ring
Resets               Two-flop synchronizers for both resets and a registered copy per slice
===================  =======================================================================

Each slice holds two request receivers, two walk units, two in-order response queues of
``QUEUE_DEPTH`` entries, the filter lookup, the insert unit, the clear sequencer, the bank
arbitration, its memory test controller and its ring node, around eight memories.

Memories
--------

=================  =====  ======  ==========================================================
Macro              Count  Level   Use
=================  =====  ======  ==========================================================
fakeram_256x64     2      slice   Filter, bank from ``h[2]``
fakeram_256x64     2      slice   Bucket heads, four 16-bit heads to a word, 2,048 buckets
fakeram_256x128    4      slice   Chains, one row per word, bank from ``row[1:0]``
fakeregfile_32x46  4      top     Reorder buffer, read and write clocks both on ``clk``
=================  =====  ======  ==========================================================

That is 32 macros in the slices and 4 in the top. Each sits behind a wrapper with its test
multiplexers and read comparator, all combinational, so no functional memory path gains a
cycle. The kit's behavioural views OR each write into the old word and cannot serve
simulation, so the project keeps its own models of the three macros, with overwrite, a
registered read, the register file's write mask and planted faults. Every simulation and the
sign-off configuration use them. The kit provides only typical timing views of these macros,
so every timing figure that involves a macro pin is an estimate, and sign-off applies a 10%
derate to them.

A macro's read data appear 218 ps after the clock edge in its typical view, and its inputs need
50 ps of setup and 50 ps of hold. The filter read leaves 833 - 218 - 25 = 590 ps, less the
flop's setup, for the four-bit select, the AND and the comparator load, which fits in one cycle.

Clocks
------

``clk`` clocks the whole data path. ``ring_clk`` clocks the ring nodes and the ring side of each
test handshake and nothing else. The two clocks are asynchronous. Every crossing is a level
through a two-flop synchronizer, and multi-bit results cross held stable behind a synchronized
flag, so the constraints bound each crossing by a maximum delay of one core period.

In scan shift both clock ports carry the 100 MHz shift clock, and no chain mixes the domains.
No clock is divided or generated.

The top's tree starts at ``clk`` in the southwest corner, runs a trunk to the spine centre, and
feeds the top's flops and the four slices' clock pins there. The trunk is a row of SLVT BUFx16f
buffers placed by the flow's clock hook, the first at the foot of the spine, since no rows lie
under the southwest slice, and the rest at most 75 um apart up the spine to just south of the
reorder buffer. The tree builder then works from the net that the last buffer drives, and from
the nets behind each clock gate. The slices' clock pins are not on that tree. Each has a buffer
of its own beside it in the spine, fed from the net ahead of the trunk's last buffer, because a
slice's registers sit a whole slice tree below its pin. The top's registers, one tree below the
tap, then see the edge about when the slices' registers do. Each slice's tree starts at its own ``clk`` and ``ring_clk``
pins. At both levels the memories' clock pins are taken off before the tree is built, and each then
gets a leaf buffer of its own beside its clock pin, fed from the net above the nearest register
leaf. The tree builder would otherwise give them a macro tree of their own, clocked well apart
from the registers they exchange data with. The northeast slice is the farthest
and sees the clock last, and the dispatch and merge flops in the spine see it first. So requests
into that slice gain setup time and lose hold margin, and its responses lose setup time. The
insertion delay must stay within 595 ps and the skew within 100 ps over the flops of both
levels.

Clock gates
~~~~~~~~~~~

Each memory test controller runs from a clock gate that is enabled only while a test is
requested or running, so the controllers draw no clock power in mission mode. The gate's test
enable is ``scan_en``, so the controllers' flops shift with the rest in scan.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released by two-flop synchronizers
at the south end of the spine. Every other flop uses a synchronous reset, because ASAP7's scan
flops have none. Each synchronized reset is registered once more for each slice. The minimum
lengths in the interface follow from the handshakes they must clear. A core reset must reach the
ring side of each test handshake through a two-flop synchronizer on ``ring_clk``, which takes up
to three ring cycles or 15 ns, so ``rst_n`` is held for 20 core cycles (16.7 ns). A ring reset
must pass its synchronizer and the slices' registered copy, so four ring cycles suffice.

Floorplan
---------

The four slices are near-square and stand two on each side of a north-south spine of top logic
and macros. The northeast slice is placed R0, the southeast MX, the northwest MY and the
southwest R180, so the west pair mirrors the east pair and every slice's ports face the spine.
Ingress pins are on the north edge at the top of the spine. Output, ring, scan and reset pins
are on the south edge at its foot, and ``clk`` is at the southwest corner, beside the DDR5 PHY
that supplies it. Slices route signals on M1 to M6 and the top on M1 to M7, with the power mesh
on M8 and M9.

Slice
~~~~~

In the slice's own frame (the northeast slice), the spine edge is the west edge and the die's
east-west centre line runs along the south edge. All slice pins sit on the west edge near its
south end, facing dispatch, the reorder buffer and merge in the spine. The eight macros form one
row along the north edge, away from the centre line. The two filter macros and the two head
macros are stacked in pairs, each pair as tall as one chain macro, so the row is six columns
84 um tall. Filter and heads are placed nearest the ports, because they carry the reject path.
Every macro's pins are on its left edge in M4, so each column faces the logic below it through
the channel on its west side, and no channel is wider than 12 um. The logic fills the band
between the macro row and the south edge.

The macros cover 4 x 16.72 x 42 + 4 x 16.72 x 84 = 8,427 um2. Utilization is counted on the
routed slice as standard cells (taps, repair and clock buffers included, fill and decap
excluded) plus macros over the core area, and must be 54%. The outline is set at RTL freeze
from the routed cell area of the first full pass.

Top
~~~

The spine holds, from north to south, ingress, the hash lanes, dispatch, the reorder buffer
macros and the response receivers and merge near the east-west centre line, then the output
stage, test control, the ring node and the reset synchronizers at the south end. The top's
outline follows from two slice outlines side by side with the spine between them and two
stacked, with plain channels within 12 um.

Power grid
~~~~~~~~~~

Each slice has M1 and M2 rails under its rows, straps up to M6, and brings its supply out on
M6 straps. The top has a mesh on M8 and M9 and adds vertical M7 straps over each slice to join
the M8 mesh to the slices' M6 straps, since M6 and M8 both run east-west. The static IR drop
limit of 2% per rail is split into 0.4% inside a slice and 1.6% at the top. The top is fed at
bumps on M9 no more than 50 um apart per rail, and each bump is given as several feed points
across its pad. Memory power is taken as 2 mW per 256x64, 3 mW per 256x128 and 1 mW per 32x46.

Test
----

Every memory is tested at speed by a March C- controller, one per slice and one in the top, run
over the register ring as the interface describes. Scan replaces every flop but the reset
synchronizers' first and second stages. Each slice has nine chains that end on its pins, and
the top stitches them with 28 chains of its own into 64, each of 400 flops or fewer. The flow
links the chains after global placement. The flops of one clock are cut into stripes square to
the die edge that holds the scan pins, one stripe for each chain, and each stripe into two
lanes. A chain runs out from that edge along one lane and back along the other, so both of its
ends lie near its pins. No chain ends on a synchronizer's first stage. The
slices' chains pass through the top unchanged, on ``scan_in`` and ``scan_out`` bits 0 to 35. The split
follows the first synthesis: a slice has about 2,900 flops, of which about 60 are on
``ring_clk``, and the top about 8,100, so eight core chains of about 355 flops and one ring chain
serve a slice, and 27 core chains of about 300 flops and one ring chain serve the top.

Budgets
-------

========================  ===============================================================
Item                      Budget
========================  ===============================================================
Core clock                833 ps at SS, 0.63 V, 100 C, with 25 ps setup and 8 ps hold
                          uncertainty, 5% derates, and 10% on the typical-only memories
Ring clock                5 ns, asynchronous to the core clock; scan shift 10 ns
Top ports                 ``in_*`` inputs 375 ps; ``out_*`` and ``in_tready`` 415 ps;
                          ring ports 2.0 ns; every port 4 ns in shift
Crossings                 At most one core period of wire between the two domains
Reject latency            Seven cycles from dispatch register to result register, six
                          as built
Throughput                At least 3.0 probe rows per cycle with a tenth matching
Clock                     Insertion at most 595 ps, skew at most 100 ps, both levels
SLVT cells                At most 28% of all cells
Static IR drop            0.4% inside a slice and 1.6% at the top
Utilization               54% on the routed slice
Scan                      At most 64 chains of at most 400 flops
========================  ===============================================================

Slice ports
~~~~~~~~~~~

Every slice link is registered at both ends, so a link path runs from a flop in one level to a
flop in the other within one core cycle. After the 25 ps of setup uncertainty the cycle leaves
808 ps. The slice's budgets count from the mean clock arrival at its registers.

=========================================  =========  =========  ============================
Ports                                      Max (ps)   Min (ps)   Left inside the slice (ps)
=========================================  =========  =========  ============================
``req_*``, ``rsp_*``, ``test_*``           500        0          308
``rst_n``                                  300        0          508
Ring ports, scan chain 8                   2,500      0          2,475 of the 5 ns ring cycle
Scan chains 0 to 7 in mission mode         600        0          about 208
Every port in scan shift                   4,500      0          5,475 of the 10 ns cycle
=========================================  =========  =========  ============================

The slice needs its 308 ps only from a pin to its input register or from its output register to
a pin. The top's 500 ps covers a spine flop's clock-to-output of about 65 ps, up to 90 um of
buffered wire to the slice pin (about 80 ps), up to 100 ps of clock offset between the
northeast slice and the spine, which the skew limit bounds, and about 30 ps of setup, so about
275 ps is used and over 200 ps kept in reserve. For requests the late northeast clock helps
setup and costs hold. The minimum of 0 leaves hold to each level, and the top adds delay on the
northeast request wires as its own skew requires. The top registers each slice's reset beside
its pins, so 300 ps is enough outside. The ring ports' 2.0 ns at the top, about 250 ps of wire
across the die and 100 ps of skew fit in 2.5 ns. Flat timing of both levels on extracted parasitics (run route-2, own script, every slice copy
with its own parasitics) confirms the link and ring budgets at both corners, with these
exceptions, which the next pass takes as corrected budgets:

======================================  ===================  =====================
Ports                                   Budget (ps)          Used outside (ps)
======================================  ===================  =====================
``rst_n``, maximum                      300                  up to 332 (SS)
``test_req``, maximum                   500                  up to 508 (SS)
Scan chains 0 to 7 in mission mode      600                  up to 620 (SS)
``req_data`` and ``rsp_data``, minimum  0                    down to -13 (FF)
======================================  ===================  =====================

The corrected budgets are 350 ps for ``rst_n``, 520 ps for ``test_req``, 650 ps for the chain
ports in mission mode, and a minimum of -15 ps on the link data, which the slice meets with
15 ps more hold margin at its link registers.

Sizes
~~~~~

The slice outline was first set from synthesis: 2,095 um2 of cells, 209 um2 for the scan swap,
371 um2 for five buffers on each of the 848 macro inputs, 15% of repair growth, 20 um2 of clock
tree and 70 um2 of taps, about 3,110 um2 in all. With the 8,427 um2 of macros at 54% this needs
21,365 um2, so the core is 146.34 um square and the slice 148.5 um square. Two slices, the
60 um spine and the margins give a die of 359.2 by 301.1 um. The slice reads 51.5% at placement.

The RTL is frozen as of the first full pass. Its routed slice (run route-2) holds 2,970 um2 of
cells, taps and buffers included, beside the 8,427 um2 of macros, 53.2% of the present core. At
54% that area sets the frozen slice outline:

==================  ======================  =====================  ============
Outline             Core (um)               Die (um)               Die area
==================  ======================  =====================  ============
Slice               145.26 x 145.26         147.42 x 147.42        21,733 um2
Die, four slices    357.05 x 298.89 (core)  359.21 x 301.05        108,139 um2
==================  ======================  =====================  ============

The die keeps its size, because the spine between the slices needs its 60 um of width for the
top's 8,000 flops and the reorder buffer, so the 1.08 um that each slice gives up widens the
spine and the slot between the slice rows. The first pass was built on the 148.5 um slice, and
the flow takes the frozen outline from the next pass on. From the freeze on, an RTL change needs
a reason from a report, a review or a failing test.
