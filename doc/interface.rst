Pacarana-SJF interface
======================

Pacarana-SJF is the semi-join probe engine of one DDR5-4800 channel. A host first loads up to
4,096 dimension rows (the build side) into a hash table with a blocked Bloom filter in front of
it, and then streams fact rows (the probe side) through the engine. For every probe row whose key
was built, one (probe row, build row) pair leaves the engine, in the order in which the probe
rows arrived. This document specifies what is seen at the ports and registers of the top level,
``sjf_top``, and of its hardened slice, ``sjf_slice``, fully enough to verify either from it.
The block plan, floorplan and budgets are in the Pacarana-SJF plan.

All logic runs from the core clock ``clk`` at 1.2 GHz. The register ring runs from ``ring_clk``
at 200 MHz, which is asynchronous to ``clk``. Cycle counts in this document are ``clk`` cycles
unless a ring clock is named.

Top-level ports
---------------

=================  ====  =====  ==========  ===================================================
Port               Dir   Width  Clock       Use
=================  ====  =====  ==========  ===================================================
``clk``            in    1                  Core clock
``rst_n``          in    1      async       Core reset, active low
``in_tvalid``      in    1      clk         Ingress beat valid
``in_tready``      out   1      clk         Ingress beat accepted when high with ``in_tvalid``
``in_tdata``       in    256    clk         Four lanes of {row id[31:0], key[31:0]}
``in_tkeep``       in    32     clk         Eight bits per lane, lane ``i`` at bits 8i+7 to 8i
``in_tuser``       in    2      clk         Beat kind
``out_tvalid``     out   1      clk         Output beat valid
``out_tready``     in    1      clk         Output beat taken when high with ``out_tvalid``
``out_tdata``      out   256    clk         Up to four lanes of {build row[31:0], probe row[31:0]}
``out_tkeep``      out   32     clk         Eight equal bits per lane
``ring_clk``       in    1                  Ring clock
``ring_rst_n``     in    1      async       Ring reset, active low
``ring_in``        in    1      ring_clk    Serial data into the ring
``ring_out``       out   1      ring_clk    Serial data out of the ring
``ring_shift``     in    1      ring_clk    Shift enable of the ring
``ring_update``    in    1      ring_clk    Update strobe of the ring
``scan_en``        in    1      static      Scan enable, 0 in mission mode
``scan_in``        in    64     shift       Scan chain inputs
``scan_out``       out   64     shift       Scan chain outputs
=================  ====  =====  ==========  ===================================================

Both streams follow AXI4-Stream. A beat moves in a cycle in which valid and ready are both high.
Once ``out_tvalid`` is high, it stays high and ``out_tdata`` and ``out_tkeep`` stay unchanged
until the beat is taken. The engine never waits for ``out_tready`` before raising
``out_tvalid``. There is no ``tlast``, because the engine does not group pairs into packets.

Ingress beats
-------------

Lane ``i`` of ``in_tdata`` occupies bits 64i+63 to 64i, with the key in the low half and the
row id in the high half. A lane is valid when all eight of its ``in_tkeep`` bits are high. A
lane with any of its eight bits low is ignored.

========  =========  ===============================================================
in_tuser  Kind       Effect
========  =========  ===============================================================
0         probe      Each valid lane looks up its key. The row id is the probe row.
1         build      Each valid lane inserts its key with the row id as build row.
2         clear      Empties the whole table. The lanes are not read.
3         reserved   The beat is accepted and has no effect.
========  =========  ===============================================================

Keys are processed in stream order, lane 0 first within a beat. A probe or build beat with no
valid lane has no effect.

Operation
---------

A host normally sends one clear beat, then the build beats, then the probe beats. Each probe
key that matches a built key gives one pair, whose build row is the row id of the most recently
built row with that key. A probe key that matches nothing gives nothing.

The engine keeps the kinds apart. When the kind of the next key differs from the kind of the
requests still in flight, dispatch waits until every earlier request has retired. A probe
therefore sees exactly the rows built before it in the stream, and a build row is never seen
by a probe that came before it.

Output beats
------------

Lane ``i`` of ``out_tdata`` carries one pair at bits 64i+63 to 64i, with the probe row in the
low half and the build row in the high half. Pairs leave in probe order, packed from lane 0, so
``out_tkeep`` is 8, 16, 24 or 32 ones from bit 0 upward, and lanes above the last pair are
zero. How the pairs are divided into beats depends on timing and is not specified. A verifier
compares the sequence of pairs.

Hash fields
-----------

The top computes 46 hash bits ``h[45:0]`` from each 32-bit key. Bit ``j`` is the parity of the
key ANDed with mask ``m[j]``. The masks come from a 32-bit xorshift generator with state
``s``, starting at ``s = 0x2545F491``. For each ``j`` from 0 to 45 in turn, the generator steps
``s = s ^ (s << 13)``, then ``s = s ^ (s >> 17)``, then ``s = s ^ (s << 5)``, all modulo
2\ :sup:`32`, and ``m[j]`` is the new ``s``. For ``j`` of 0 and 1 only, the mask is further
ANDed with ``0x00000FFC``. The first two masks are then ``0x00000638`` and ``0x000004A8``.

========================  =========================================================
Field                     Bits
========================  =========================================================
Slice                     ``key[1:0] ^ h[1:0]``
Filter bank               ``h[2]``
Filter word               ``h[10:3]``
Filter bit positions      ``h[16:11]``, ``h[22:17]``, ``h[28:23]``, ``h[34:29]``
Bucket                    ``h[45:35]``, of which bit 10 is the head bank, bits 9 to 2
                          the head word and bits 1 and 0 the lane within the word
========================  =========================================================

Slice numbers are 0 for ``u_slice_nw``, 1 for ``u_slice_ne``, 2 for ``u_slice_se`` and 3 for
``u_slice_sw``. Because the slice depends on ``key[11:0]`` alone, and for each value of
``key[11:2]`` the four values of ``key[1:0]`` give four different slices, any 4,096
consecutive keys place exactly 1,024 rows in each slice.

Table
-----

Each slice holds its own part of the table.

=================  ========================================================================
Structure          Contents
=================  ========================================================================
Filter             Two banks of 256 words of 64 bits. A key owns the four bits at its bit
                   positions in its filter word. Two of them may coincide.
Bucket heads       Two banks of 256 words, each of four 16-bit heads. Head lane ``l`` is
                   at bits 16l+15 to 16l. Bit 15 is valid and bits 9 to 0 a row number.
Chains             Four banks of 256 words of 128 bits, row ``r`` in bank ``r[1:0]`` at word
                   ``r[9:2]``. A row holds the key at bits 31 to 0, the build row at 63 to 32,
                   the successor row at 73 to 64 and the successor's valid bit at 74.
Free-row counter   Number of rows in use, 0 to 1,024.
Overflow flag      Set when an insert finds the slice full.
=================  ========================================================================

An insert into a slice with fewer than 1,024 rows sets the key's four filter bits, writes a new
row at the free-row counter with the old head of its bucket as successor, makes that row the new
head, and increments the counter. An insert into a full slice changes nothing but the overflow
flag, and its response is marked dropped.

A probe whose four filter bits are all set reads its bucket head and follows the chain from the
newest row to the oldest until it finds its key (a hit) or the end of the chain (a miss). Any
other probe is a reject and reads nothing more.

A clear sets every filter and head word to zero, the free-row counter to zero and the overflow
flag to zero. Chain words are left as they were, since no head points to them. A clear takes 256
cycles of memory writes.

Capacity
--------

A slice holds 1,024 rows, so the table holds 4,096 rows when they spread evenly. Any 4,096
consecutive keys do. Other key sets fill the slices unevenly. For independent uniform keys the
count in one slice follows a binomial distribution, so 4,096 random keys almost never fit, and
3,800 random keys overflow some slice in about 1.1% of builds. The host must read the overflow
flags over the register ring after the build and before probing. A build that overflowed has
dropped rows, and later probes of their keys may miss or return an older row.

Requests that meet
------------------

===================================  ======================================================
Case                                 Outcome
===================================  ======================================================
Duplicate build keys                 A probe returns the row built last in stream order.
                                     Older rows stay in the chain and are never returned.
Two inserts sharing a filter word    Both keys' bits are set, whatever the timing.
Two inserts sharing a head word      Both rows are linked, each in its own bucket.
Insert and probe of one key          The probe sees the insert exactly when the build beat
                                     came before the probe beat in the stream.
Build, probe or clear beat after a   Dispatch waits for every earlier request to retire.
beat of another kind
Clear in mid-stream                  Every key after the clear sees an empty table.
Build into a full slice              The row is dropped and the slice's overflow flag set.
                                     Other slices keep accepting.
Output back-pressure                 Nothing is lost. The engine stops accepting beats once
                                     its buffers and reorder buffer are full.
Memory test requested under traffic  Accepted beats finish first, then the test runs, then
                                     every table is cleared (see Memory test).
Probe and insert of one slice in     Cannot arise from the top. At the slice alone, their
flight together                      order is free.
===================================  ======================================================

Slice links
-----------

The top sends requests to each slice on two request links and takes responses on two response
links, one of each per slice port. Every link is a valid and ready pair with a data word, and is
registered at both ends. The sender drives ``valid`` and ``data`` from flops and samples
``ready`` into a flop. The receiver captures ``valid`` and ``data`` into an input register in
every cycle and drives ``ready`` from a flop.

A transfer happens in every cycle in which the sender's output ``valid`` is high, whatever
``ready`` is at that moment. The sender may load a new transfer into its output register only
in a cycle in which its sampled ready is high. A transfer therefore reaches the receiver's input
register one cycle after it is sent, and the receiver must take it.

The loop from the receiver's decision to the transfers that it can no longer stop is four
cycles. The receiver's ready flop is loaded at every edge with whether the entries it holds
(its queue and its input register together) number ``QUEUE_DEPTH`` or fewer, so it never holds
more than ``QUEUE_DEPTH + 4``. A slice has room for ``QUEUE_DEPTH + 4`` entries behind its
input register, and so has the top, so no transfer is ever lost and a ``QUEUE_DEPTH`` of 2
still works. A retiming stage on a link would lengthen the loop and need one more entry in its
receiver.

``QUEUE_DEPTH`` is a constant of the design, 4, set once for both levels. The top reads each
response queue as even and odd halves, so for an odd ``QUEUE_DEPTH`` its receivers hold one
entry more than the loop needs.

Dispatch sends up to four requests per cycle in stream order, at most one to each slice port,
and stops at the first key that cannot go. A probe goes to the port of its slice with fewer
requests outstanding (sent and not yet retired, counting those sent earlier in the same cycle),
port 0 on a tie, or to the other port when that one is taken in the cycle or its sampled ready is
low.

Requests
~~~~~~~~

A request is 117 bits.

=========  =====  ==============================================================
Bits       Name   Contents
=========  =====  ==============================================================
1:0        kind   0 probe, 1 insert, 2 clear
8:2        tag    Reorder-buffer tag
40:9       key    Key
72:41      row    Build row of an insert, zero otherwise
116:73     hash   ``h[45:2]``
=========  =====  ==============================================================

The top sends inserts and clears on port 0 only. A clear carries zeros in every field but kind
and tag. Port 1 treats every request as a probe, and so does port 0 for kind 3.

Responses
~~~~~~~~~

A response is 43 bits.

=========  =========  ===========================================================
Bits       Name       Contents
=========  =========  ===========================================================
1:0        kind       Kind of the request
8:2        tag        Tag of the request
9          hit        A probe found its key
10         dropped    An insert was dropped because the slice was full
42:11      build row  Build row of a hit, zero otherwise
=========  =========  ===========================================================

Each slice port answers its requests in the order it received them. The order between the two
ports is free, except around a clear. A clear starts only after every request received before
it, on either port, has been answered, and a request received after it, on either port, is
processed only after the clear's last write. A request counts as received in the cycle in which
it enters the slice's input register, and a port 1 request received in the same cycle as a clear
counts as received before it.

Reject latency
~~~~~~~~~~~~~~

A probe that the filter rejects reaches the top's result register (the input register of its
response link) at most seven cycles after it was in the top's dispatch register. The bound
holds for a reject that meets no bank conflict in the slice, that finds no clear pending and
every older request of its port answered, and that finds the sampled ready of its response link high. The slice
pipeline gives six cycles for such a reject. The request reaches the slice's input register
after one cycle and its port queue after two. The filter memory latches the address at the
third edge, and the bit select and AND of the read word fill the response entry at the fourth.
The response output register is loaded at the fifth edge and the top's result register at the
sixth. A reject that waits behind an older request of its port
is answered after it, so a walk on the same port delays it.

Slice ports
-----------

``sjf_slice`` has every port on the edge that faces the spine.

=================  ====  =====  ==========  ===============================================
Port               Dir   Width  Clock       Use
=================  ====  =====  ==========  ===============================================
``clk``            in    1                  Core clock
``rst_n``          in    1      clk         Synchronous core reset, active low
``req_valid``      in    2      clk         Request valid, one bit per port
``req_ready``      out   2      clk         Request ready
``req_data``       in    234    clk         Port ``p`` at bits 117p+116 to 117p
``rsp_valid``      out   2      clk         Response valid
``rsp_ready``      in    2      clk         Response ready
``rsp_data``       out   86     clk         Port ``p`` at bits 43p+42 to 43p
``test_req``       out   1      clk         Memory test requested, level
``test_grant``     in    1      clk         Start the memory test, one-cycle pulse
``test_done``      out   1      clk         Memory test finished, one-cycle pulse
``ring_clk``       in    1                  Ring clock
``ring_rst_n``     in    1      ring_clk    Synchronous ring reset, active low
``ring_in``        in    1      ring_clk    Serial data in
``ring_out``       out   1      ring_clk    Serial data out
``ring_shift``     in    1      ring_clk    Shift enable
``ring_update``    in    1      ring_clk    Update strobe
``scan_en``        in    1      static      Scan enable
``scan_in``        in    9      shift       Scan chain inputs
``scan_out``       out   9      shift       Scan chain outputs
=================  ====  =====  ==========  ===============================================

From the first edge at which ``rst_n`` is low, the slice holds ``req_ready``, ``rsp_valid``, ``test_req`` and
``test_done`` low. Its free-row counter and overflow flag are cleared, but its memories are not:
the top follows every core reset with a clear of each slice.

Inside the slice
~~~~~~~~~~~~~~~~

Each port has a request queue, a walk unit and an in-order response queue of ``QUEUE_DEPTH``
entries. A request leaves its request queue when a response entry is free, and takes that entry.
A reject fills its entry at once. A probe that passes the filter goes to its port's walk unit,
which holds one walk at a time. Younger probes of the same port keep reading the filter while
an older one walks, so a reject waits only in its response entry. The response queue sends its
oldest entry once it is filled.

Port 0 also carries the inserts. An insert reads its filter word and head word in one cycle
and writes them, with its chain row, in the next. The slice holds one insert at a time, so the
read of one insert always follows the write of the one before it, no two read-modify-writes of
one word overlap, and no forwarding is needed. Build rate is not a requirement.

The filter, head and chain memories are single-port. Where two accesses want one bank in a
cycle, a clear goes first, then an insert, and the two ports' probes take turns.

Memories
~~~~~~~~

Every memory is a wrapper instance that contains one macro, its test multiplexers and its read
comparator. The macro numbers are those of the test status.

=====  ==============================  ===================  ============
Level  Instances                       Macro                Numbers
=====  ==============================  ===================  ============
Slice  ``u_filter_0``, ``u_filter_1``  fakeram_256x64       0, 1
Slice  ``u_head_0``, ``u_head_1``      fakeram_256x64       2, 3
Slice  ``u_chain_0`` to ``u_chain_3``  fakeram_256x128      4 to 7
Top    ``u_rob_0`` to ``u_rob_3``      fakeregfile_32x46    0 to 3
=====  ==============================  ===================  ============

Register ring
-------------

The ring is a serial shift path through five nodes, from ``ring_in`` through the top's node and
then the slices ``u_slice_nw``, ``u_slice_ne``, ``u_slice_se`` and ``u_slice_sw`` to
``ring_out``. Each node holds a 16-bit shift register. At a rising edge of ``ring_clk`` with
``ring_update`` high, every node takes its shift register as a command and loads its shift
register with its status. Otherwise, with ``ring_shift`` high, every shift register moves one
bit toward bit 0, takes its bit 15 from its input and passes bit 0 to the next node. A ring
access is therefore 80 shifts. The first bit shifted in ends in bit 0 of ``u_slice_sw``, and the
first bit shifted out is bit 0 of the status of ``u_slice_sw``. Both strobes are ignored while
the ring reset is active.

Command bit 0 requests a memory test of the node's level. The other bits are not used. A
further request of the node is ignored until its status shows the earlier one done or refused,
or a ring reset has cleared it.

Top status
~~~~~~~~~~

======  ===============  ============================================================
Bits    Name             Meaning
======  ===============  ============================================================
0       idle             No accepted beat, request or output beat is unfinished, and no
                         memory test or table clear is running
1       test done        The last test has finished and bits 2 to 9 hold its result
2       test failed      The last test found a fault
4:3     failing macro    Reorder-buffer bank of the first fault
9:5     failing address  Address of the first fault
10      refused          The last test request was refused or cut short by a core reset
11      tag error        A response tag did not match its entry since the core reset
12      test requested   A test is waiting for its grant or running
15:13   zero
======  ===============  ============================================================

Slice status
~~~~~~~~~~~~

======  ===============  ============================================================
Bits    Name             Meaning
======  ===============  ============================================================
0       test requested   A test is waiting for its grant or running
1       test done        The last test has finished and bits 2 to 13 hold its result
2       test failed      The last test found a fault
5:3     failing macro    0 and 1 filter banks, 2 and 3 head banks, 4 to 7 chain banks
13:6    failing address  Address of the first fault
14      overflow         An insert was dropped since the last clear
15      refused          The last test request was refused or cut short by a core reset
======  ===============  ============================================================

The result fields (failed, failing macro and failing address) read zero while test done is low.
Status bits from the core domain pass through two-flop synchronizers, so a status capture shows
the core state of about three ring cycles before. To read the overflow flags after a build, the
host waits until a capture shows idle, then makes one more capture and reads the flags from it.

Memory test
-----------

Every memory is tested at the core clock by a March C- test with solid backgrounds, up, down or
either as given: write 0 (either), read 0 and write 1 (up), read 1 and write 0 (up), read 0 and
write 1 (down), read 1 and write 0 (down), read 0 (either). Each slice has one controller for its
eight memories and the top has one for its four, and a controller tests all its memories in
parallel. A test records the first failing read, and of several in one cycle the lowest macro
number.

A ring command only requests a test. The request crosses into the core domain, where the top's
test control handles every request, the slices' included. On a request, the top lowers
``in_tready``, waits until the ingress stage, hash lanes, dispatch, reorder buffer and output
stage are empty and no clear is running, and then grants every request that is pending at that
moment. When every granted test has finished, the top clears all four tables, as for a clear
beat, and only then raises ``in_tready`` again. A request that comes in after the grant, while
the tests or the clear run, waits for the next round. That round follows at once, and
``in_tready`` stays low through both. Results stay in the node's status until its next request.

A request made while the core is in reset is refused and the node's refused bit is set. The
ring side sees the core reset through a synchronizer, so a request made up to two ring cycles
after ``rst_n`` rises may still be refused. A core reset also refuses a request that is still
waiting for its grant. A core reset during a test ends the test, and the refused bit is set,
because the test's result is lost. The host retries a refused request.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released in step with their clocks
by two-flop synchronizers in the top, one for the top's own registers and one for each slice on
each clock, which sends the slices a synchronous reset. Separate synchronizers of one reset can
release a cycle apart.

``rst_n`` must be held low for at least 20 cycles of ``clk``, which also spans three cycles of
``ring_clk``, so that the ring side of every test handshake sees it. It clears every core-domain
register. Beats inside the engine are lost, ``out_tvalid`` falls, and the output stream restarts
with the pairs of the first probe accepted after the reset. ``in_tready`` stays low during the
reset and until the top has cleared all four tables. It rises at the 271st rising edge of ``clk``
after ``rst_n`` rises, or at the 272nd when the rise falls close to an edge. A beat that the host
holds on the ingress stream meanwhile is taken only once ``in_tready`` is high. A memory test
requested during that clear, and not refused, runs straight after it with ``in_tready`` still
low. A test that is requested or running when the reset comes is refused as described above,
while the ring's shift registers and the results of earlier tests are kept.

``ring_rst_n`` must be held low for at least four cycles of ``ring_clk``. It clears every
ring-domain register. The ring may be shifted from the fourth rising edge of ``ring_clk`` after
``ring_rst_n`` rises, because until then a slice's node can still be held in reset one cycle
after the top's. A test request that has not been granted is withdrawn. A test that is
already running finishes and is followed by the clear as usual, but its result is lost. A
request made after the ring reset, while such a test still runs, waits for the next round and
gets a test of its own. Core traffic is not affected.

With both resets applied, every control register of the design is cleared. The memory test's
result fields are data held under a flag and are not reset, so a core reset cannot change them
while the ring side reads them.

Scan
----

In scan shift, ``scan_en`` is high and both clock ports carry the 100 MHz shift clock. Each
slice has nine chains from its ``scan_in`` to its ``scan_out`` pins, and the top has 28 of its
own. Top chain ``c`` runs through ``u_slice_nw`` for ``c`` of 0 to 8, ``u_slice_ne`` for 9 to
17, ``u_slice_se`` for 18 to 26, ``u_slice_sw`` for 27 to 35, and through the top's own flops
for 36 to 63. Slice chain 8 and top chain 63 hold the flops clocked by ``ring_clk``, and every
other chain holds flops clocked by ``clk``, so no chain mixes the two domains. No chain holds
more than 400 flops. The reset synchronizers are not in any chain, nor are the unused spare
flops of the layout, which are unclocked and have every input tied low. In mission mode ``scan_en``
is low and the chains have no effect.
