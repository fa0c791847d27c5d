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
Hash lanes           Four copies, one per window position, parity trees on the key read out
                     of the key window in the dispatch cycle
Dispatch             Tags in order, up to four requests per cycle, one per slice port, and
                     the kind, clear and test drains
Reorder buffer       128 entries in four ``fakeregfile_32x46`` banks (``tag[1:0]``), with the
                     slice and port of each tag in flops
Response receivers   One per slice port, each ``QUEUE_DEPTH + 4`` entries deep
Merge                Retires up to four entries per cycle in tag order and checks tags
Output               Packs pairs from lane 0 and drives the ``out_*`` stream
Test control         Drains, grants the memory tests and clears the tables afterwards
Ring node            The top's 16-bit node, first on the ring
Resets               Two-flop synchronizers for both resets, and one more for each slice on
                     each clock
===================  =======================================================================

Each slice holds two request receivers, two walk units, two in-order response queues of
``QUEUE_DEPTH`` entries, the filter lookup, the insert unit, the clear sequencer, the bank
arbitration, its memory test controller and its ring node, around eight memories.

Top datapath
~~~~~~~~~~~~

Release 1.3 rebuilds six units of the top in fewer cells. Each keeps every cycle of the units
that it replaces, so ports, links and the reorder buffer see the same values in the same cycles.
Path delays below are from the slow corner, at 833 ps less 25 ps of uncertainty.

Key window
  The three beat slots hold each key and row id, compacted as before, and no hash. A registered
  one-hot source for each of the four window positions selects its key and row id out of the
  twelve slot lanes, and a hash lane per position forms ``h[45:2]`` from the selected key. The
  select, the hash and dispatch's link select make one path from the source register to the
  dispatch register: about 45 ps from the clock, 60 ps of select buffering, three levels of
  AND-OR, five levels of two-input XOR, two more levels of AND-OR and the setup, about 450 ps
  before wires. The registered views for every dispatch count are those of release 1.2.

Dispatch
  Each of the eight links takes its request from one window position, or from none. The
  position is a one-hot formed from registered state alone: the slice's first and second
  positions in the window, the port choice and the clear. One AND-OR select per link then loads
  tag, key, hash, kind and row id, so the swap between the two ports is gone from the data path.
  A clear loads port 0 of each slice with no position, its kind forced and slice ``s`` given the
  tag of position ``s``.

Response receivers
  Release 1.4 restores the result register of release 1.2 ahead of the queue. The receiver
  captures ``rsp_valid`` and ``rsp_data`` at the link edge into its result register, clocked
  from a leaf of the main tree like every free register. Synthesis keeps 42 of its 43 bits,
  since the top never reads the dropped flag. The response is counted in the next cycle and written at the
  next edge from the result register into the entry at the write pointer, through that entry's
  clock gate, whose enable is the registered valid and the write pointer's decode. The write
  pointer advances with the registered valid. The entries hold each response inverted, so that
  the result register's inverted flop output drives them without an inverter, and the read
  select takes the entries' inverted outputs, which are the response itself. Counts, ready and the head and second flags keep
  the cycles of release 1.3, which already counted each response as if it had waited in a
  result register, so the links, the merge and the reject latency see the same values in the
  same cycles. The queue holds ``QUEUE_DEPTH + 4`` entries behind the result register, as the
  slice does behind its input register: the ready loop never lets the receiver hold more than
  ``QUEUE_DEPTH + 4`` responses counted and captured, and the assertion that no response is
  written into an entry still held stands. The receiver gives the merge its even and odd words
  and a registered flag for which is older. The response clocking is described under Clocks,
  in "Response capture and the receivers' gates".

Merge
  The merge turns each registered response select towards the even or odd word by that flag,
  two gates ahead of the wide select. A lane's probe row is read from the reorder-buffer bank
  that holds its slot's entry, with the slot and bank selects combined, and the entry's tag and
  kind still go to the check.

Output
  The stage is a queue of three beats written in place. The oldest drives ``out_tdata`` and
  ``out_tkeep`` through a registered one-hot read select, so a beat never moves between
  registers and ``out_tready`` reaches only the read pointer, the count and the valid flop. The
  output path is about 45 ps from the clock, 80 ps of select buffering, one AND-OR and an
  inverter, within the 393 ps that the 415 ps output delay leaves. The entries are port
  registers behind three clock gates. The clock hook moves a gate whose registers land more than
  80 ps after the free ones, and these did (81 to 83 ps in trial t2 of run area-1), so the port
  step then holds them with the other port registers.

Reorder-buffer route
  The twelve routes read ahead move along with the retire pointer. Each bank reads only the row
  two past its oldest, which feeds the far end of the window, and a route written at the last
  edge inside the window replaces its held copy. Every route is written before its entry
  becomes visible to the merge, so the held routes are those that the table holds.

Resets
  Each synchronizer's flops carry a keep attribute, so flat synthesis keeps the eleven of the
  RTL (one core, one port, one ring, and one on each clock for each slice) apart.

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
reorder buffer, and three more buffers 4 um apart east of the last stop. The tree builder then
works from the net that the last buffer drives, and from the nets behind each clock gate, with
the slice's SLVT buffers (BUFx24 to BUFx12f). The slices' clock pins are not on that tree. Each
has a buffer of its own beside it in the spine, fed from the net ahead of the trunk's last spine
stop, because a slice's registers sit a whole slice tree below its pin. The top's registers, one tree below the
tap, then see the edge about when the slices' registers do. Each slice's tree starts at its own ``clk`` and ``ring_clk``
pins. At both levels the memories' clock pins are taken off before the tree is built, and each then
gets a leaf buffer of its own beside its clock pin, fed from the net above the nearest register
leaf. The tree builder would otherwise give them a macro tree of their own, clocked well apart
from the registers they exchange data with. The northeast slice is the farthest
and sees the clock last, and the dispatch and merge flops in the spine see it first. So requests
into that slice gain setup time and lose hold margin, and its responses lose setup time. The
insertion delay must stay within 595 ps and the skew within 100 ps over the flops of both
levels.

The latency budget at the slow corner, from ``clk`` to the flops, is set so that every group of
flops lands in one window of 60 ps, well inside the skew limit:

=====================================  ===========  ==========================================
Part                                   Budget (ps)  Built as
=====================================  ===========  ==========================================
Trunk, ``clk`` to the tap              150          SLVT BUFx16f stages at most 75 um apart
Top tree, tap to free flops            230          the tree builder, SLVT BUFx24 to BUFx12f
Gated flops, tap to flops              230 to 290   large gates hung higher with a subtree;
                                                    gates of 48 or fewer drive them directly
Slice branch, trunk to slice pin       160          own BUFx16f beside each pin
Slice tree, pin to flops               220          the slice's own tree
Window for all flops                   380 to 440
=====================================  ===========  ==========================================

Until run release-3 the tree builder took the platform's first threshold, LVT, for the top's
tree, and the slices branched off ahead of the last trunk buffer. LVT buffers speed up more than
SLVT ones from the slow to the fast corner, so that tree, balanced against the slices at the slow
corner, was 26 ps early at the fast one at the tree stage of release-3. The SLVT tree with the
extra trunk buffer gave +9 ps (slow) and -7 ps (fast) at the tree stage of a trial (run tree-1),
and release 1.2 built it. The smaller top of release 1.3 has a shallower tree: with one extra
buffer its registers landed at 381.3 to 466.2 ps at the slow corner against the slices' 420.3 to
498.2 ps, 116.9 ps over both levels (run release-6). Three extra buffers move the top's registers
about 48 ps later at the slow corner and 38 ps at the fast one (run skew-1). The spread over both
levels is then set by the top's own, its ungated registers 20 to 63 ps before the mean of all
its registers and its gated ones up to 39 ps after. The later top also moves the responses'
least budget the wrong way. The receivers' gated entries, which capture ``rsp_data`` over short
wires, then need it held up to about 80 ps past a slice's mean clock at the slow corner, where the
least budget allows 20 ps (estimates of run skew-1), and the flow adds no delay on those paths.

The first pass (run route-2) met the window except at the clock gates. Flat timing put the free
top flops at 362 to 391 ps and the slices' flops at 381 to 451 ps, but the flops behind the
ingress and key-window gates at the north end of the spine at up to 500 ps, because each gate
sat at a leaf of the main tree with a subtree of its own below it. After the tree is built, the
clock hook therefore measures each gate's flops against the free flops and hangs a gate that is
more than 80 ps late on a buffer of its own from the net of the main tree whose arrival is
earlier by that offset, so the gate sits at a branch point and its subtree takes the place of the
levels it skipped. The receivers' 64 gates, about 40 ps late, stay at their leaves. The same
hook then gives port registers more than 30 ps from the mean arrival a buffer from an earlier
or, for early ones, a later net, since sign-off holds them within 5% of the period. The slice
uses the port step alone. The hook's log lists every move and the offsets before and after.

Before both steps the hook also moves any register or clock gate more than 40 um from its leaf
buffer to the nearest leaf buffer of the same tree. The step reads only leaf nets: the ring clock's
small tree hung four reset synchronizer flops on a level-two net 74 um from its buffer in trial t2
of run capture-1, with a 70 ps edge at TT, which that step does not see, and that tree has no leaf
near them. At the top, every clock net's registers still further than 40 um from the net's driver
after that step therefore get a BUFx12f of their own at their centre, driven from the same net
(``FAR_SINK_BUFFER``); on t2's tree the step finds those four flops and nothing else, and on the
tree of run release-9 (trial t4 of run capture-2) it buffers four groups: those four flops, two
more ring-clock flops and two single registers at the spine's north end. Each buffer adds its
delay to its own registers alone. The tree builder's sink clustering had left
one receiver register of the top 89 um from its leaf in run release-1, where its clock slew was
85 ps against the 60 ps limit. In run release-2 the step moved seven sinks of the top, the
furthest 149.6 um from its leaf, and none of the slice, whose furthest sink was 31.7 um away.

Clock gates
~~~~~~~~~~~

Each memory test controller runs from a clock gate that is enabled only while a test is
requested or running, in reset and in the cycle that ends a test, so the controllers draw no
clock power in mission mode. The gate's test
enable is ``scan_en``, so the controllers' flops shift with the rest in scan. In the top, the
ingress registers, the key window's slots, the output buffers and each response receiver's
entries also have clock gates, 73 gates in all with the top's memory test controller's. Every
gate's test enable is ``scan_en``, so in scan shift every gate passes the clock and every gated
register shifts with the rest. The tree treats a gate by the number of registers behind it, as
described next.

Response capture and the receivers' gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 missed two figures of the requirements that release 1.2 met: the clock skew over
both levels (100.6 ps at SS in run release-8, against at most 100 ps) and the slice-port budgets
in flat timing (every slice's ``rsp_data`` 49 to 60 ps past its least budget at SS). Both come
from one structure. Read on release-8's routed top with its extracted parasitics at SS (a probe
of each clock gate's pins and registers, recorded in run capture-1), each receiver entry's
ICGx1 gate hangs on a leaf net of the main tree, its clock pin at 398 to 409 ps, as early as
the free registers' leaf buffers. The gate takes 36 to 40 ps to its output, and the tree
builder then gives each gate's 42 registers a subtree of five buffers in two levels, about
60 ps more, so that the 2,688 entry registers land at 494 to 518 ps, the latest of the design,
while the top's free registers land at 417 to 470 ps and the slices' at 418 to 490 ps. The
entries also captured ``rsp_data`` straight from the slice pins, so every response was judged
against that late edge. The memory test controller's gate, 28 registers within 4.8 by 5.7 um,
lands them at 497 to 499 ps through three buffers: a compact group gets the same two levels, so
the subtree's depth, not the wire, makes the delay.

Release 1.4 changes both parts:

1. Capture on the main tree. Each receiver captures the response at the link edge into its
   result register (Top datapath above), clocked from a leaf of the main tree like the free
   registers, and writes the entry from that register at the next edge. The slices' response
   outputs are then judged against a free register's edge, as in release 1.2, whose flat timing
   (run release-5) had every slice port within its budget.
2. Gates that drive their registers. Each entry has two clock gates, one for each half of its
   flops (21 and 22 registers after synthesis), with the same enable. A clock gate with at most
   48 registers behind it, that is the 128 receiver gates and the top's memory test gate (28),
   is an ICGx8DC SLVT cell, the tree's own threshold, and drives its registers directly: its net
   is left out of the tree builder's list, and the gate's clock pin stays a sink of the main
   tree, clustered with the free registers on a leaf net. The flow's clock hook swaps the cell
   before the tree is built (flow/scripts/clock_top.tcl), since the RTL instantiates the
   platform's ICGx1 at both levels and the slice stays as it is. After the tree is built, a
   direct gate that the tree builder clustered on a branch net moves to the nearest leaf net
   of its tree (flow/scripts/far_sinks.tcl), since with no subtree below it its registers
   would land a level early.

   A first trial (t1 of run capture-1) gave each entry one ICGx8DC for all 42 registers. Read
   at global routing at SS, the entries' clock spread from 453 to 555 ps, the registers at the
   far end of each entry's 40 to 65 um span up to 40 ps after the near ones, and one gate that
   the tree builder had hung on a level-one net put its entries 40 ps before every free
   register. Half an entry spans about half the length, a quarter of the wire's RC delay, and
   puts about 17 fF on its gate, for which the slow view gives the ICGx8DC about 23 ps and a
   25 ps edge, where the ICGx1 and its subtree took about 100 ps in release-8. The ingress,
   key-window and output gates, with 260 to 279 registers each, keep their subtrees and are
   hung higher by the hook as before (clock pins at 354 to 360 ps, registers at 476 to 499 ps
   in release-8).

The placer places each entry's registers between the result register's bits and the merge's word
selects, as before: in release-8 each entry's 42 registers span 4 to 13 um by 40 to 62 um. It left
the direct gates of trial t2 about 19 um from their registers' centre, up to 39 um from the
farthest, and at TT seven flops of ``g_receiver[5]`` saw a 61 to 63 ps edge against sign-off's
60 ps. Once the tree is built, the clock hook therefore moves each direct gate to its registers'
centre, by up to 20 um on t2's tree, and the legalization after the repair gives it a site; its
clock pin stays on its leaf net, whose buffer then drives the longer wire. Trial t3 of run
capture-1 had moved the gates before the tree instead, and the tree builder then fed the memory
test controller's gate from a leaf far from it, which put its registers 45 ps late. The flow sets
no region for the registers. The gate balance step of the
hook still measures every gate's registers against the free ones and moves a gate more than 80 ps
late, and the far-sink step, which works on the tree builder's leaf nets, leaves the direct nets
alone.

Each path keeps one cycle, and none takes an exception:

==========================================  ===============================================
Path                                        Why it meets 833 ps at SS and holds at FF
==========================================  ===============================================
Slice response output register to the       The slice's budgets for ``rsp_data`` and
result register                             ``rsp_valid`` count at its pins and stand. The
                                            capture moves to a free register, about 55 ps
                                            earlier than the entries' edge: the path used
                                            140.8 ps of its 500 ps in release-6, so setup
                                            keeps over 250 ps. The free registers still
                                            land 30 to 40 ps after the slices' mean clock,
                                            so the responses stay 20 to 30 ps past their
                                            least budget unless the top delays them: the
                                            early views (Slice ports) have the top's hold
                                            repair add that delay on the 336 bits.
Result register to an entry                 Inside one receiver: clock-to-output and the
                                            wire to eight entries, about 60 ps against
                                            808 ps. The entries' edge is expected within
                                            about 30 ps of the result register's, so hold
                                            at FF needs at most a few buffers on each of the
                                            336 bits, which the flow's hold repair adds.
Registered valid and write pointer to each  A three-bit decode and an AND from free
gate's enable                               registers into a gate on the same leaf level,
                                            far inside the cycle less the gate's setup.
Entry to the merge's selects                The logic of release 1.3, launched about 55 ps
                                            earlier than there, so setup gains that much.
                                            The entries launch near the merge registers'
                                            edge, so hold needs little of the select
                                            logic's own delay at FF.
Scan shift through result and entry         Shift at 100 MHz with every gate open. Chain
registers                                   neighbours on free and direct-gated registers
                                            differ by tens of picoseconds, which the flow's
                                            hold repair covers with ``scan_en`` free, as now.
==========================================  ===============================================

The mode changes keep their behaviour. The drains wait for every receiver to be empty, and a
receiver is empty only with its result register's valid low and no response counted, as in
release 1.3. During the memory test no request is outstanding, so no result is valid and every
entry gate stays closed. The memory test controller's gate changes its cell, not its logic,
and its 28 registers move about 50 ps earlier against the reorder-buffer banks' clock pins, so
its paths into and out of the banks are read again at the tree stage (the register-file pins
need about 50 ps of hold, and the top's closest hold path in run early-1 ended at one). In scan shift every gate's test
enable holds it open.

What each change costs and buys:

==========================================  ===============================================
Change                                      Cost and gain
==========================================  ===============================================
Result registers, 8 of 42 flops             336 flops (the RTL's 43rd bit, the dropped
                                            flag, has no reader and is removed). With the
                                            entries held inverted and two gates an entry,
                                            the top synthesizes to 31,788 cells against
                                            31,925 in release 1.3 (trial t2 of run
                                            capture-1); the result register with the
                                            entries held as they arrive gave 32,501. Buys
                                            the capture of every response on a free
                                            register's edge.
129 gates as ICGx8DC SLVT                   64 gates more at synthesis, each 0.70 um2
                                            against the ICGx1's 0.26 um2, and 329 clock
                                            buffers fewer than in release-8's layout, the
                                            subtrees of the receivers (326) and of the
                                            top's memory test controller (3).
Hold buffers on the responses and from the  as many as the repair needs; they count in the
result registers to the entries             layout, not in synthesis. The responses' share
                                            buys their least budget.
==========================================  ===============================================

With the entries among the free registers, the top's latest registers would be the key window's
(489 to 499 ps in release-8), and the spread over both levels about 82 ps at SS against 100 ps,
aimed at 95 ps or less, since routing alone moved it by 11 ps in run early-1. The top's mean clock
arrival, from which its port delays count, moves about 20 ps earlier, nearer the whole design's,
which also narrows the gap that flat timing sees at the stream ports and the top's own chain
inputs (21.6 ps at FF in run release-7).

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released by two-flop synchronizers
at the south end of the spine. Every other flop uses a synchronous reset, because ASAP7's scan
flops have none. Each slice has a synchronizer of its own on each clock, which flat synthesis keeps
apart from the others. The minimum
lengths in the interface follow from the handshakes they must clear. A core reset must reach the
ring side of each test handshake through a two-flop synchronizer on ``ring_clk``, which takes up
to three ring cycles or 15 ns, so ``rst_n`` is held for 20 core cycles (16.7 ns). A ring reset
must pass its synchronizer, so four ring cycles suffice.

Floorplan
---------

The four slices are near-square and stand two on each side of a north-south spine of top logic
and macros. The northeast slice is placed R0, the southeast MX, the northwest MY and the
southwest R180, so the west pair mirrors the east pair and every slice's ports face the spine.
Ingress pins are on the north edge at the top of the spine, with the scan pins of the north
slices' chains (0 to 8 through the northwest slice west of them, 9 to 17 through the northeast
slice east of them). Output, ring and reset pins and the other scan pins are on the south edge
at its foot, and ``clk`` is at the southwest corner, beside the DDR5 PHY that supplies it. In
mission mode the chain inputs are timed at the core clock from the top's pins, 415 ps after the
top's mean clock arrival, to the slices' 650 ps budgets; from the south edge the northeast
slice's chain inputs had about 230 um of wire, and a trial of the top with budget views (run
budget-1) delivered them up to 12 ps past budget at the slow corner. Slices route signals on M1 to M6 and the top on M1 to M7, with the power mesh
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

The top's global placement runs without the placer's routability mode. In every top run up to
trial t2 of run capture-1 that mode ended with 'could not reach target' and went back to its
least congested snapshot: its estimate had 36% of the tiles over capacity, while the global
router then found no overflow and filled at most 43% of any layer (M3 in t2). What it left was
its cell inflation, 1.1% in release-8, 5.3% in t2 and 8 to 9% in the runs whose placement
diverged (GPL-0305), as trial t3 did at two densities and trial t4 of run capture-2 at 0.20.
Place and route also split any net of more than 64 loads (``SJF_MAX_FANOUT``, which sign-off
does not set): in t2 the 129 loads of ``u_key_window.head_q[0]`` took its edge to 326.8 ps at SS
after routing, against the cells' 320 ps, with no later stage that buffers.

Power grid
~~~~~~~~~~

Each slice has M1 and M2 rails under its rows, M5 straps every 1.08 um and M6 straps every
5.4 um per rail, and brings its supply out on the M6 straps. The top repeats the rails and the
M5 and M6 straps in the spine, and adds vertical M7 straps over the whole die to join the
slices' M6 straps to an M8 mesh, since M6 and M8 both run east-west. M9 straps, 12.5 um apart
per rail, are the supply pins where the bumps land. The static IR drop limit of 2% per rail is
split into 0.4% inside a slice (2.8 mV at 0.7 V) and 1.6% at the top (11.2 mV). Memory power is
taken as 2 mW per 256x64, 3 mW per 256x128 and 1 mW per 32x46 on top of its Liberty power.

The grids are sized from the bench workload's power: about 60 mW per slice (85 mA) and 288 mW
(412 mA) for the whole die, of which each reorder-buffer bank draws 7.6 mW (10.9 mA). Sign-off
feeds each level over its top supply straps and draws a block's or a macro's current at the
middle of each of its supply pin shapes. In the first pass (run route-2) a slice's straps were
pins 147 um long, so each strap's share, about 3 mA, left the grid at one point on the slice's
centre line, and each bank's 1 mA per pin at the middle of a 6 um M4 pin. The drop was traced on
the route-2 databases with OpenROAD's grid analysis, given the powers, resistances and feed
points of that sign-off (which it reproduced exactly), by solving every node and following the
branch of largest current from a load up to M9:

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

A bank met the grid through one 0.12 um M5 strap 2.2 um from its middle, and the slice's current
ran up to 4.4 um along its M6 pins to the nearest M7 strap. With M8 straps 25 um apart, M8 added
6 to 8 mV. Inside the slice, 1.6 mV of its 2.89 mV lay on 1.1 um of M2 rail between a clock leaf
buffer and the M5 strap, and 0.9 mV in the stack of single vias from M2 to M5.

The grids now take the current where it is drawn and keep every run short:

=========================  =================================================  ==============
Part                       Grid                                               Budget (mV)
=========================  =================================================  ==============
Slice pins                 M6 straps of 0.288 um every 5.4 um per rail,       2.0 with V6
                           published in the slice's view as pins 5.4 um
                           long, so the draw is spread along each strap as
                           the slice's cells spread it
Top M7                     0.544 um every 10.8 um per rail                    1.5 with V7
Top M8                     1.6 um every 5.4 um per rail                       3.0 with V8
Top M9                     1.6 um every 12.5 um per rail
Banks                      M5 straps of 0.12 um, VDD and VSS alternating      3.5
                           every 0.24 um across the bank's middle, M6 over
                           the pins of its own net, two M7 pairs to M8
Spine cells                M5 every 2.7 um per rail                           3.5
Reserve                                                                       0.7
=========================  =================================================  ==============

A bank's M5 straps stay 0.12 um wide, because on wider ones pdngen draws an M4 pad as tall as
the pin stripe, 0.096 um, which the kit's DRC deck does not allow. M8 and M9 carry no signals,
and the supply straps take 8 to 12% of M5 to M7 over the spine and the slices, and about a third
over the banks. In the slice, M5 every 1.08 um brings every cell within 0.54 um of a via stack
and shares each stack's current with a neighbour, for 22% of M5, which the slice's routing uses
to 11%.

The same analysis, run on this pass's placed top with the new grid and the segmented slice pins
and with the powers of run route-2, estimates the top at 5.34 mV (0.76%) on VDD and 4.93 mV
(0.70%) on VSS, worst at a bank, with 0.68 mV at the slices and 0.90 mV at the worst cell. With
M8 every 12.5 um the bank reached 12.1 mV, which set the M8 pitch. These are estimates until
sign-off reads the built grid.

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

Spare cells and late changes
----------------------------

Both levels carry groups of spare cells from release 1.5 on, so that a late fix can be made in
metal alone, keeping every cell, tap and fill cell where it stands. A fix uses the spares near
the logic that it changes, reconnects their pins in metal, and leaves the rest of the layout as
it was. The RTL holds no spare. Spares serve no function until a fix uses them, and they are the
only cells in the layout that do not.

Each group holds the same 14 cells, listed in flow/spares.txt, which the flow and the spare
count (scripts/targets/spares.tcl) both read:

===========  ===================  =====  =============================================================
Kind         Cell                 Count  Late fix served
===========  ===================  =====  =============================================================
inverter     INVx2_ASAP7_75t_L    2      An inverted term or select, the polarity of a new flop's QN
nand         NAND2x1_ASAP7_75t_L  2      A missed AND term, or with an inverter a qualified enable
nor          NOR2x1_ASAP7_75t_L   2      A missed OR term, or a term forced off by a new disable
aoi          AOI22x1_ASAP7_75t_L  1      A 2:1 mux into a path, with an inverter on the select
oai          OAI21x1_ASAP7_75t_L  1      An extra enable on an OR of two terms
xor          XOR2x1_ASAP7_75t_L   1      A term inverted under control, or one bit of a compare
hold         BUFx2_ASAP7_75t_R    1      Hold delay, in the flow's slower threshold
drive        BUFx4_ASAP7_75t_L    1      Slew repair on a long or heavily loaded patch net
flop         SDFHx1_ASAP7_75t_L   1      An extra state bit, the design's own scan flop
tie_high     TIEHIx1_ASAP7_75t_R  1      Ties the nand, aoi and oai inputs
tie_low      TIELOx1_ASAP7_75t_R  1      Ties every other input, the flop's included
===========  ===================  =====  =============================================================

Most of the design's cells are RVT (13,361 of the routed slice's 21,816 in release 1.4, against
4,759 LVT and 3,696 SLVT). The logic spares are LVT instead, because a late fix most often lands
on a path that is already long, and a threshold swap changes a base layer, which a metal-only
fix cannot do. The hold buffer is RVT for more delay per cell. The group takes 1.53 um2.

The flow places the groups after global placement and the scan stitch, before the repair and
legalization of the placement stage (flow/scripts/spares.tcl). Each level's core is divided
evenly into bins of about 24 um. Every bin that holds a standard cell takes one group, and a bin
with more than one cell per um2 takes two, so the groups follow the logic and are densest where
it is. Each group is placed at the centroid of its bin's cells, or of its half of them by height
in a dense bin, and the legalizer then finds it room among them. The pitch keeps any patch wire
to about one gate delay. The figures below are the scheme applied to release 1.4's global
placements and legalized:

=========  ========  ======  ==========================================  ==============  ===========
Level      Bins      Groups  Dense bins                                  Spare cells     Distance
=========  ========  ======  ==========================================  ==============  ===========
Slice      6 x 6     51      The band under the memories                 714, 78.1 um2   19.2 um
Top        14 x 12   52      The spine from ingress to the ring node     728, 79.6 um2   19.3 um
=========  ========  ======  ==========================================  ==============  ===========

The distance is the greatest Manhattan distance from any standard cell to the nearest complete
group. Against the routed cell counts of release 1.4, the spares are 3.3% of the slice's 21,800
standard cells and 1.8% of the top's 40,000. At the slice their area adds 0.37 points to the
utilization of 54.08% in release 1.4. The slice's dense bins hold the filter select, the walk
units and the response queues, and the memory wrappers' buffers in the channels between the
memories get one group in each bin. In the spine nearly every bin is dense, so dispatch, the
reorder buffer and merge hold two groups in each bin. The slice's cell area grows by about 2.7%,
more than the 2% that sign-off's record allows, so the first build with spares renews the
record.

Every input of a spare is tied to the group's own tie cell, 11 pins on the high tie and 14 on
the low, through the nets ``spare_NNN_high`` and ``spare_NNN_low``. The tie nets and every spare
but the flop are marked do-not-touch, so timing repair neither sizes nor buffers them, and the
spare outputs are left open. The flop is not marked, because the tree builder stops on a
do-not-touch flop (ODB-0370). It lies on no timed path, so repair has no reason to change it,
and the spare count checks it after routing. Spares enter after synthesis, so the top's cell
count at synthesis does not include them. Their clock pins are on a constant, so the tree
builder sees no sink and balances nothing for them. No chain holds one. The project's own
floorplan, scan and flat timing checks accept an unchained, unclocked flop only when it is named
``spare_NNN_flop``, its clock, data and scan pins are on its group's low tie and its QN is open.
Any other flop off a chain or without a clock still fails them.

Sign-off's equivalence checks compare outputs and register next states. A spare drives nothing,
so no compared point reads it, and the unclocked spare flop has no observable output. Its
structure, timing and routing checks should see the spares as ordinary cells on constant nets
with open outputs. The first build with spares is judged by the full sign-off, and that run
settles it.

In the base, a spare flop's clock, data, scan-enable and scan-input pins are all on the group's
low tie, and QN is open. ASAP7's scan flop has no reset pin, and every flop of the design resets
synchronously, so a fix that needs a reset builds it at D from a spare gate and the synchronized
reset of the flop's own clock (``rst_n`` behind its synchronizer for the core clock, the ring
reset for ``ring_clk``). A fix first clears do-not-touch on the spares and tie nets that it
uses. It brings the flop into the tree by moving its clock pin from the tie net to a leaf net of
its clock that drives ungated registers, as one more sink on that leaf buffer. A leaf behind a
clock gate or a memory's own leaf is never used, since the first would gate the new register and
the second shifts a memory's clock. The leaf is the nearest such one whose load stays within the
clock slew limit. The core clock has leaves all over both levels. The ring clock has only a few,
near the ring node, so a ring fix takes a group near one of them.

A flop that must join a chain takes its SI from the QN of a neighbouring flop on the same clock
and drives the SI of the flop that followed it, after any hold buffer already on that link. Both
new links are timed in shift mode at the fast corner and take spare hold buffers where they miss.
The chain grows by one flop, at most 400 in any chain, and the inversions after the spare change,
so the chain listing is traced again from the patched netlist (tests/gate/scan_trace.tcl) and
the hand-off views' copy is renewed.

A metal-only fix changes the signal wiring on M2 to M6 in the slice and M2 to M7 at the top, with
the vias V1 to V5 or V6 between them, and M1 only where a new V1 via lands on a cell pin. Pins
and M1 inside cells stay as they are, since signal routing starts on M2. The supply grid, the M8
and M9 mesh and every special net are left alone, as are the cells, their places and the fill.
ASAP7 has no antenna rules, so a rerouted net needs no diode. A fix is a patch script in eco/ run
on the released routed database (flow/scripts/spare_eco.tcl, with the patch steps that the
rehearsals share), and has its own sign-off configuration with a frozen section that compares
the result with the released database for base layers, pins, pin order and outline, and names
the layers that must not change. It does not remove fill or swap thresholds, as the timing ECO
stage does.

The reconnection destroys only the wires of the nets whose pins changed, the tie nets that lose
pins among them. The router then routes those nets in a session of its own read from the
patched DEF, with every other routed net made special so that its wire stays exactly as
released, and the held wires are attached again afterwards (flow/scripts/spare_route.tcl). An
incremental route in the reconnection's own session was tried first (run rehearsal-1): it ended
clean but moved 17 kept nets near its violations, the core clock's trunk among them, and marking
wires fixed did not stop it. The router also misses some corner spacing between a new wire and a
held one, so after each pass a session of its own checks the changed nets
(flow/scripts/spare_check.tcl); each violation that it finds becomes an obstruction for the next
pass, and a held net that the router cannot route round is routed again in the next pass. The
flow allows three passes. A comparison of the released and the patched GDS layer by layer
(scripts/gds_layers.py) lists the layers whose shapes changed and fails on any other than those
named above. After a slice fix the top is signed off again with the new slice views, and flat
timing is run again.

The slice's rehearsal on the first build with spares (run rehearsal-1) and both levels' on
release 1.5's build (run rehearsal-2, the top's on its routed database before the ECO stage and
cut off after its first pass) found the following, which the plan takes as it stands:

- A spare flop that a fix clocks is on no chain, and the project's floorplan check, scan shift
  test and scan chain target accept an unchained flop only while it is tied. A fix that adds
  state therefore joins the flop to a chain as described above, with its shift-mode hold and the
  chain listing traced again; the rehearsals leave SI on its tie and are judged by the checks
  that do not read chains.
- Only 26 of the slice's core-clock leaf nets drive registers alone with no clock gate above
  them (the rehearsals' own count, which also passes over leaves that carry the tree's dummy
  loads), so the nearest usable leaf can lie some way from a group, and a new flop's clock wire
  can be long. The distance from the group to the leaf used was not measured.
- The router misses some corner spacing between a new wire and a held one (two in each slice
  rehearsal, on M2 and M3, and ten in the top's first pass, on M2 to M4, seven of them on the
  net that crosses the reorder buffer's banks), so every fix needs the check pass and a second
  route, and at the top perhaps a third, which the flow allows.
- The mix served the patch (a nand, an inverter, an exclusive-or and a flop from one group),
  and no fix needed a cell that the group lacks. The top's rehearsal has not yet been judged on
  a release 1.5 database.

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
``req_data``, ``rsp_data``                 500        -20        308
``req_valid``, ``rsp_ready``               500        -5         308
Other ``req_*``, ``rsp_*``, ``test_done``  500        0          308
``test_grant``                             500        -5         308
``test_req``                               520        0          288
``rst_n``                                  380        0          428
Ring ports, scan chain 8                   2,500      0          2,475 of the 5 ns ring cycle
Chain inputs 0 to 7, mission mode          650        20         about 158
Chain outputs 0 to 7, ``scan_en``          650        0          about 158
Every port in scan shift                   4,500      0 (20)     5,475 of the 10 ns cycle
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

The table above carries these corrections. Flat timing also found at least 23 ps outside on
every chain input at FF, so those take a minimum of 20 ps, which covers the hold of a chain's
first flop when its clock lands after the mean.

Flat timing of run release-1 (slice and top at the frozen outline) met setup and hold at both
corners, with six slice ports outside these budgets by 0.1 to 11.3 ps:

======================================  ===================  =====================
Ports                                   Budget (ps)          Used outside (ps)
======================================  ===================  =====================
``rst_n``, maximum                      350                  up to 361.3 (SS)
``req_data`` and ``rsp_data``, minimum  -15                  down to -16.7 (SS)
``rsp_ready``, minimum                  0                    down to -3.0 (FF)
Chain inputs 0 to 7, minimum            20                   down to 13.3 (FF)
======================================  ===================  =====================

The first three now take 380, -20 and -5 ps (``req_valid`` and ``test_grant`` with
``rsp_ready``), for which the slice's own timing had 49, 9.5 and 18 ps of slack to spare. The
chain inputs keep their 20 ps: the first flop of chain 0 already needs every picosecond of
delay that its setup budget leaves, so the top, not the slice, has to deliver those 7 ps; the top's
flow sees that through the budget views below. The slice's
constraints, its sign-off port entries and the flat timing script hold the same figures.

Input slews. The slice's timing views give each input pin's setup and hold as one figure, taken
at the slew that the slice's own constraints put on the pin (a BUFx4 driver: 13 to 43 ps at the
slow corner). Until run release-3 the views gave the pins no slew limit, so the top drove 365
slice input pins at over 60 ps, up to 340 ps on ``u_slice_ne/scan_in[1]``, whose chain path flat
timing then found 69 ps worse than the top's own timing on the view. Each view now gives its
non-clock inputs a ``max_transition`` of the slowest slew that the slice was timed with at that
corner plus a fifth, rounded up to 5 ps (55 ps slow, 35 ps typical, 30 ps fast), and the top's
repair holds the pins to it. In a trial of the top to global route with such views (run
tree-1) no slice data pin was over 51 ps after the tree stage, on placement parasitics. With the
LVT tree that stage inserted 6,798 hold buffers, against 4,833 in release-3, since the faster
inputs meet the chain inputs' hold figures of about 125 ps sooner; with the SLVT tree and the
extra trunk buffer as well, 3,019.

Budget views. The slice's real views give a pin's setup and hold from the slice's own paths, so
the top closed to what those paths leave and could use more of the cycle than a budget gives:
in run release-3 ``u_slice_se/rst_n`` arrived 393.5 ps after the slice's mean clock arrival at
the slow corner against 380, while the top's own timing held it with 52.7 ps to spare, and two
inputs arrived below their minimums at the fast corner. The session that writes each corner's
view therefore also writes a budget view, in which every input pin's setup is raised to at
least the period less the top's setup uncertainty less the latest arrival that its budget
allows, and its hold to at least the earliest arrival that its least budget allows less the
top's hold uncertainty. The allowed arrivals are the slice's mean clock arrival at its
registers plus the pin's input delay over its reference register, less the wire to the pin's
first cells, each read in the session. Margins of 2 ps (setup) and 6 ps (hold) cover the
differences between the top's check, which counts from the early or late clock at the slice's
clock pin with the reconvergence credit, and the budget's middle, and between the session's mean
and flat timing's (flow/scripts/budget_view.tcl gives the figures). The top's place, route and
ECO time the slices with the budget views; the top's sign-off, its own timing views and flat
timing read the real ones. The real views carry the slice's 5% and 10% derates in their setup and
hold arcs, and the top derates their delay arcs as its own cells. A clock-to-output arc keeps one
value, the latest arrival, and the input checks include the constraints' input driver, so the
top's hold on paths out of a slice and the driver's share at its inputs are judged by flat timing
alone (Pacarana-SJF integration notes, section Views; run views-1).

With the budget views, the top's repair keeping its buffers and the north slices' chain pins on
the north edge, flat timing of run release-5 found every slice port inside its budget at both
corners, the nearest the chain inputs at 612.8 ps against 650 ps (SS) and at 34.4 ps against
20 ps (FF).

The top's repair holds its 25% slew margin at the slow corner, where the view's input limit is
55 ps, but at the fast corner, where it is 30 ps, only the limit itself: in run release-6 one
slice pin had 28.65 ps at global routing and 31.2 ps after detailed routing. The fast budget view
therefore gives each slice input 0.8 of the view's limit, 24 ps, so that the top leaves a fifth
of the fast limit for routing (run skew-1).

Early views. A slice output's least budget bounds how long the top may need it held: at the slice's
last cell before the pin, the top's hold requirement may come at most the top's hold uncertainty
less the least budget after the slice's mean clock arrival. The real view's clock-to-output is the
slice's own, later than that mean by the launching register's clock-to-output and the path behind
it, so the top's hold repair closed only to what the slice gives: in run release-7 the receivers'
gated entries, clocked 57 ps and more after the slices' mean, took ``rsp_data`` with hold to spare
on the real views and 49 to 60 ps past its least budget of -20 ps in flat timing at SS. The view
session therefore also writes an early view, the budget view with each output's clock-to-output
capped at the earliest arrival that its least budget allows: the mean clock arrival plus the top's
hold uncertainty less the least budget plus the wire from the last cell to the pin, less a 2 ps
margin, over the top's early cell derate, which the top applies to the slice's arcs too. The least
budget is read from the output's own hold requirement in the slice's constraints. The top's
stages read the early views with ``read_liberty -min`` after the layer parasitics
(flow/scripts/early_views.tcl), so that hold analysis and repair use them while setup keeps the
budget views; sign-off, the final timing report and the hand-off views read neither. Run early-1
built the top so on release-7's slice: flat timing found all 76 slice ports within their budgets
at both corners (release-7: six over), for 1.6% more cell area in the flow's report (6,637.0
against 6,530.4 um2). It also missed in four places by a few picoseconds: the top's final report
and flat timing 1.2 ps of hold at FF at a register-file input, flat timing 3.3 ps of setup at SS at
``out_tdata`` and 2.5 ps of hold at FF at the stream inputs, and the clock skew over both levels
grew from 100.6 to 109.3 ps, since the receivers' gated entries landed 11 ps later. Release 1.3 was
built without the early views. From release 1.4 on the flow always reads them: the result
register of each receiver lands among the free registers, 30 to 40 ps after the slices' mean
clock at SS, so the responses need hold delay in the top that only the early views ask for.

Output budgets for setup. A slice output's budget bounds how much of the cycle the top may take
after the slice's last cell before the pin, counted from the slice's mean clock arrival. The real
view's clock-to-output is the launching register's own, so an output whose register lands after
that mean meets the top's setup while the top takes more than the budget: in trial t2 of run
capture-1 ``u_slice_se/test_req`` took 545.5 ps of its 520 ps at SS, its register 29.4 ps after
the slice's mean, and the top's own report had the path 29.9 ps inside its setup. The view session
therefore raises the clock-to-output of each output that the top captures in its own registers
(``req_*``, ``rsp_*`` and ``test_*``) in the budget view to at least the latest arrival that its
budget allows: the mean plus the period less the top's setup uncertainty and the budget, plus the
wire from the last cell to the pin and a 2 ps margin, over the top's late cell derate
(flow/scripts/budget_view.tcl). The budget is read from the output's setup requirement in the
slice's constraints: 500 ps for the link outputs and 520 ps for ``test_req``. ``ring_out`` and the
chain outputs keep their real values, since each also reaches the next slice's input, whose own
budget view already holds that input to its share: trial t3 of run capture-1 raised them too, and
the ring's two budgets of 2,500 ps then left the top none of the cycle (-82 ps at
``u_slice_se/ring_in`` at the tree stage). The early views are written before the floors, and with
the real views they stay byte for byte as before (checked at all three corners on release-7's
slice); the floors raise 905, 1,274 and 1,185 values of the slow, fast and typical budget views.

The top's own chain inputs. The top's input delays count from the mean clock arrival at the top's
registers, and flat timing counts them from the whole design's, which lay 21.6 ps earlier at FF in
run release-7, where ``scan_in[39]`` missed hold by 4.0 ps. Place and route therefore give the
inputs of chains 36 to 63 25 ps more hold (``SJF_INPUT_HOLD_MARGIN``, which sign-off
does not set); in run early-1 no chain input was then among the ten worst hold paths of flat timing
at FF, the tenth at +1.1 ps. The stream inputs take none: with 25 ps their hold buffers cost 24.2 ps
of setup into ``u_ingress.beat_data`` at SS at the tree stage (run early-1), and with none, flat
timing found them 1.4 ps and more to spare at FF in release-7 and 1.4 to 2.5 ps short in run
early-1.

Sizes
~~~~~

The requirements estimate about 20,000 cells for a slice and about 18,000 for the top. The flow
synthesizes each level flat, and on the RTL of release 1.3 it gives these counts, in which a
macro counts as one cell and so does each slice instance in the top:

=============  ==============  ================  =============  ===============  ==============
Level          Estimate        Cells, flat       Flops, flat    Cells by unit    Release 1.2
=============  ==============  ================  =============  ===============  ==============
Slice          about 20,000    18,212            2,873          19,676           the same
Top            about 18,000    31,925            7,232          33,342           40,057 flat
Whole design   about 98,000    104,769           18,724         112,042          112,901 flat
=============  ==============  ================  =============  ===============  ==============

The whole design counts four slices and the top without its four slice instances. The slice is
within its estimate, and the top is 1.8 times its own. Release 1.3 rebuilt six units of the top
(Top datapath above) for the top's count and the pending row ``top_cells``, after the RTL freeze,
and run area-1 records each step and the attempts that did not reach 30,000 cells. The counts by unit come from a
second synthesis of the same sources with the flow's synthesis script, cells and excluded cells,
in which every module is kept and mapped on its own, while constants and unused ports are still
carried across module ports. ``scripts/unit_sizes.sh`` runs it and generated the two tables
below.

=======================================  =======================================  ======  =====
Top unit                                 Instances                                Cells   Flops
=======================================  =======================================  ======  =====
Ingress                                  ``u_ingress``                            1,599   561
Key window and hash lanes                ``u_key_window``, with four hash lanes   7,999   930
Dispatch                                 ``u_dispatch``                           6,701   1,051
Reorder buffer banks, macros included    ``u_rob_0`` to ``u_rob_3``               491     0
Reorder buffer route                     ``u_rob_route``                          3,981   679
Response receivers                       ``g_receiver[*].u_receiver``, eight of   6,864   2,928
                                         858 cells and 366 flops
Merge                                    ``u_merge``                              3,591   226
Output stage                             ``u_output``                             1,475   789
Test control                             ``u_test_control``                       95      21
Test port                                ``u_test_port``                          115     29
Ring node and status synchronizers       ``u_ring_node``, ``u_idle_sync``,        116     21
                                         ``u_tag_error_sync``
Resets                                   ``u_reset``                              55      22
Memory test controller                   ``u_mbist``                              197     28
Slices, one cell each                    ``u_slice_*``                            4       0
Glue in ``sjf_top``                                                               63      0
Sum of the units                                                                  33,342  7,285
Flat netlist of the flow                                                          31,925  7,232
=======================================  =======================================  ======  =====

=======================================  =======================================  ======  =====
Slice unit                               Instances                                Cells   Flops
=======================================  =======================================  ======  =====
Request receiver, port 0                 ``u_receiver_0``                         5,209   1,068
Request receiver, port 1                 ``u_receiver_1``                         3,973   812
Filter lookups                           ``u_lookup_0``, ``u_lookup_1``           1,376   56
Walk units                               ``g_walk[*].u_walker``                   1,534   248
Response queue, port 0                   ``u_responder_0``                        1,745   279
Response queue, port 1                   ``u_responder_1``                        1,715   274
Insert unit                              ``u_insert``                             1,100   14
Clear sequencer                          ``u_clear``                              94      19
Bank arbitration                         ``u_arbiter``                            54      3
Memory wrappers, macros included         ``u_filter_*``, ``u_head_*``,            1,852   0
                                         ``u_chain_*``
Memory test controller                   ``u_mbist``                              259     42
Test port                                ``u_test_port``                          145     37
Ring node and overflow synchronizer      ``u_ring_node``, ``u_overflow_sync``     105     19
Issue and memory ports in ``sjf_slice``                                           515     2
Sum of the units                                                                  19,676  2,873
Flat netlist of the flow                                                          18,212  2,873
=======================================  =======================================  ======  =====

The key window, dispatch and the eight response receivers still hold 65% of the top's cells and
67% of its flops. The receivers' entries serve the registered ready loop of the links, and the
key window and dispatch keep registered views of the next keys prepared for every dispatch count,
so that the dispatch decision fits in one cycle. A fifth of the top's flat cells are flops, which
the link widths and the protocol's queue depths set, and ASAP7's scan flops have only an
inverted output, which costs an inverter wherever a flop drives a pin or a wide select.

The units add up to 1,417 cells (4.4%) more than the flat top and 1,464 (8.0%) more than the
flat slice. Most of the difference is buffers and inverters at module ports, because a module
mapped on its own buffers each output for a standard load, and it restores the polarity of
ASAP7's flops inside the module instead of folding it into the logic that reads the port. The
slice's flops match the flat netlist exactly. The flat top holds 53 flops fewer. It drops the
dropped flag, which the top never reads, from the 64 receiver entries, while its merge and
reorder-buffer route hold 11 flops more than here.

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
Die, release 1.2    357.05 x 298.89 (core)  359.21 x 301.05        108,140 um2
Die, release 1.3    338.15 x 298.89 (core)  340.31 x 301.05        102,450 um2
==================  ======================  =====================  ============

Up to release 1.2 the die kept its size around the frozen slices, and the spine between them
was 62.208 um wide. The rebuilt top of release 1.3 needs less room, and the spine is 43.308 um,
seven M5 strap pitches narrower, so the straps keep their places against its edges. Routing past
the reorder-buffer banks sets that width, not cell area: at 43.308 um global routing has no
overflow, and at 40.608 um the vertical wiring on M3 and M5 in the two lanes beside the banks
overflows (run spine-1). The first pass was built on the 148.5 um slice, and the flow takes the
frozen outline from the next pass on. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test.
