Protocol models
===============

The link protocol between the top and the slices, with the reorder buffer and the merge, and the
insert unit of the slice are model-checked in Murphi. The models were written from the
specification at the same time as the RTL, not before it. The first three decisions listed
below are compared with the RTL by directed bench cases (see the testbench review in the design
review); the others are not compared one by one. Both models
are cycle-accurate. One rule moves every register across one clock edge, and the choices that
the environment makes in a cycle (ingress beats, filter outcomes, walk lengths, merge stalls,
test requests, new slice requests) are made by separate rules next to it, so the edge itself is
computed once for each choice that affects it. A field that holds no request is left undefined,
so idle registers do not multiply the states. rumur turns each model into a C verifier, which
is compiled with ``-O2 -mcx16`` and explores every reachable state with two threads.

``make model`` runs ``model/murphi/run.sh``, which builds and runs each configuration below
under ``build/model/`` and fails when a verifier reports an error, does not build, or runs for
more than five minutes. ``make model-faults`` runs the planted faults of the last section.

Link model
----------

``model/murphi/links.m`` holds the top's dispatch, reorder buffer, merge and test control, and
every port of every slice, with each link built as the Slice links section of the
Pacarana-SJF interface specifies. Each request and response link has a sender output register
and a sampled-ready flop at the sender, and an input register that captures in every cycle and a
ready flop at the receiver. The ready flop is loaded with whether the receiver holds
``QUEUE_DEPTH`` entries or fewer, counting its input register. Behind the input register sit
``QUEUE_DEPTH + 4`` entries (the request queue in the slice, the response entries in the top).

A slice port has an in-order response queue of ``QUEUE_DEPTH`` entries and a walk unit that
holds one walk. A request leaves the request queue when a response entry was free at the start
of the cycle. A probe reads the filter for one cycle, after which it is either rejected, and its
entry is filled, or passed to the walk unit. A passed probe waits in its entry while an older
walk runs, and younger probes keep reading the filter. A walk ends in any cycle, so walks have
any length. Inserts and clears use port 0. An insert fills its entry after a read cycle and a
write cycle, and the next insert starts only after that. A clear starts when both ports of its
slice are idle and ends in any cycle, and no request of the slice is processed while it runs.
The oldest filled entry is sent when the sampled ready is high.

The top accepts beats of one or two keys of any kind, and a clear beat becomes one clear for
each slice. Dispatch gives tags in order, issues at most one request to each slice port in a
cycle, sends a probe to the port of its slice with fewer requests outstanding, and waits for
every request to retire when the kind changes. The merge retires up to four entries per cycle in
tag order, each with the head response of its slice port, and may stall in any cycle, which
stands for output back-pressure. A test request can arrive whenever no test is pending or
running. It stops the ingress, is granted once the dispatch lanes and the reorder buffer are
empty, ends in any cycle, and is followed by one clear for each slice. Beats are accepted again
once those clears have retired.

Tags are renumbered after every edge so that the oldest entry is always tag 0. The design uses
tags only for equality and for their order from the oldest, so this removes a factor equal to
the tag count without losing any behaviour.

The model runs in two configurations.

==============  ======  =====  ====  ===============  ===============================================
Run             Slices  Ports  Tags  ``QUEUE_DEPTH``  What it is for
==============  ======  =====  ====  ===============  ===============================================
``links``       2       2      4     2                Order, data, kind changes, clears, test grant,
                                                      deadlock, at the full slice and port count
``links_deep``  1       2      6     1                Queue room at both ends of a link, with more
                                                      requests on one port than the room holds
==============  ======  =====  ====  ===============  ===============================================

With four tags no port can hold more than four requests, so in ``links`` the queue room checks
cannot fail. They are exercised by ``links_deep``, in which one port can hold more requests than
a request queue of ``QUEUE_DEPTH + 3`` entries takes. ``QUEUE_DEPTH`` of 1 is below the range
the design accepts and is used only to keep that run small.

The model reports an error in each of these cases.

================================================  ============================================================
Message                                           Case
================================================  ============================================================
request queue overflow in a slice                 A slice's request queue receives a transfer when full.
response entries overflow in the top              The top's response entries receive a transfer when full.
response with no outstanding request              The top captures a response for a tag that is not
                                                  outstanding on that slice port, or that was already
                                                  answered.
response tag differs from the retiring entry      A retiring entry meets a head response of another tag.
insert or clear on port 1                         A request other than a probe arrives on port 1.
probe and insert in flight together in one slice  A slice starts a probe while an insert or a clear is in
                                                  flight, or an insert while a probe is.
test granted with requests in flight              The test is granted while any request is in a link, a slice
                                                  or the top.
deadlock                                          No step leads anywhere (rumur's own check).
================================================  ============================================================

Every request carries its tag, and only one request holds a tag at a time, so the tag is the
identity of the request's key and row. The tag check therefore shows that each retired pair joins
the probe row of its own entry with the answer to its own request. Retirement in tag order
follows from the merge taking only the oldest entries. An edge at which the ingress has no
choice left goes straight on to the next one, so a state that cannot change repeats itself and
rumur's deadlock check sees it. Because the reorder buffer is bounded and retires in order, a
request that never finishes stops dispatch and ends in such a state.

Insert model
------------

``model/murphi/insert.m`` holds one slice cycle by cycle: the filter word, the head word, the
chain rows, the free-row counter and the overflow flag, single-port memories with their
arbitration, the insert read-modify-write, the walk units of both ports, the clear and the
in-order response queues. Requests are placed directly in a one-entry slot in front of each
port. The reference is kept beside it: for every key the build row of its latest insert, the
number of rows inserted since the last clear, and whether each key's insert has been written.
Each request takes its expected answer from the reference when it is issued.

====================  ======================================================================
Item                  Size
====================  ======================================================================
Keys                  3
Filter                One word of four bits, two bits per key
Bucket heads          One word of two lanes
Chain rows            3, one per chain bank
Response entries      2 on each port
Requests              At most three issued and unanswered at a time
====================  ======================================================================

The keys are chosen so that every sharing case occurs.

=====  ===========  =========  =======================================================
Key    Filter bits  Head lane  Notes
=====  ===========  =========  =======================================================
0      0, 1         0          Shares its bucket with 2
1      1, 2         1
2      0, 2         0          Shares its bucket with 0, and passes the filter once 0
                               and 1 are built
=====  ===========  =========  =======================================================

All three keys share the filter word and the head word, and each pair shares a filter bit.

A probe reads the filter in one cycle and uses the word in the next. A passed probe then reads
its head lane and each chain row in turn, two cycles for each read. An insert reads the filter
word and the head word together in one cycle, keeps the read words, and in the next cycle
writes them back with its bits and its new head, and writes its chain row. The free-row counter
is read in the write cycle, and an insert into a full slice writes nothing and sets the
overflow flag. Where two accesses want one memory in a cycle, a clear goes first, then the
insert write, then the insert read, and the two ports' probes take turns. A clear writes the
filter and the head word in one cycle.

Requests may arrive in any order allowed at the slice alone. Inserts use port 0 and probes
either port. A probe of a key is not issued while an insert of the same key is in flight, or the
other way round, because their order is free. Requests may follow a clear on either port at
once. The source may also stop issuing, so that a request that can never finish shows up as a
state that repeats itself.

The model reports an error in each of these cases.

================================================================  ==============================================
Message                                                           Case
================================================================  ==============================================
no filter bit is lost                                             A written key has a filter bit clear (an
                                                                  invariant).
probe did not return the most recent row of its key               A probe answers other than the latest row of
                                                                  its key, or hits a key that has no row.
insert dropped when the slice was not full, or kept when it was   An insert's dropped mark differs from the
                                                                  reference.
dropped insert changed the table                                  A dropped insert changes the filter, a head, a
                                                                  chain row or the counter, or leaves the flag
                                                                  clear.
two read-modify-writes of one word overlap                        An insert read finds an earlier insert's read
                                                                  of the same word not yet written back.
table not empty after a clear                                     The table is not empty after a clear's write.
insert write blocked by a clear                                   An insert write finds its memory taken by a
                                                                  clear.
walk reached a row that was never written                         A walk reaches a chain row not written since
                                                                  the last clear.
deadlock                                                          No step leads anywhere (rumur's own check).
================================================================  ==============================================

Chain rows are marked unwritten at a clear, although the memory keeps them, so a walk that
follows a stale link is reported rather than reading old data.

Results
-------

The figures are from one run of ``make model`` on a machine shared with other work, with two
threads.

==============  ==========  =======  ===============
Run             States      Seconds  Result
==============  ==========  =======  ===============
``links``       10,041,956  131      No error found
``links_deep``  2,979,627   29       No error found
``insert``      5,890,970   49       No error found
==============  ==========  =======  ===============

Compiling the generated C takes about a minute for each link run and twenty seconds for the
insert run. Neither model found a violation of the specification as written. The decisions that
had to be made to write them are listed below, and the planted faults show that each check can
fail.

In ``links_deep`` the request queue needs all of its ``QUEUE_DEPTH + 4`` entries, since a room
of ``QUEUE_DEPTH + 3`` overflows. A run with a response room of ``QUEUE_DEPTH + 2`` in the top
finds no error (2,979,627 states), and a room of ``QUEUE_DEPTH + 1`` overflows, so the top's
response entries never hold more than ``QUEUE_DEPTH + 2`` there. A port cannot answer faster than
one request per entry in three cycles, which keeps the response side below the bound at this
size. At these sizes the stated room is enough at both ends.

Decisions
---------

These points are not fixed by the specification. The models take them as follows, and the RTL
must either do the same or be checked again.

* A clear is answered after its last write. Test control then sees a running clear as an
  unretired entry, so an empty reorder buffer also means that no clear is running.
* A slice must know which requests on port 1 arrived after a clear on port 0. The insert model
  marks them on arrival and holds them until the clear's write, and the clear waits only for
  port 1 requests that arrived before it. A slice that instead waits for port 1 to be empty
  deadlocks (fault ``insert_clear_waits_for_port_1``). The top never sends a request behind a
  clear without draining, so the link model does not reach this case.
* A response entry that is sent at an edge takes a new request one edge later, and a request
  leaves the request queue only when an entry was free at the start of the cycle. The
  specification states no bypass for either. A port therefore answers at most ``QUEUE_DEPTH``
  rejects in any three cycles, which is 4/3 per cycle at ``QUEUE_DEPTH`` 4 and 2/3 at 2.
* The merge takes at most one response from each slice port per cycle, and only from the
  response entries, never straight from the input register.
* "More free entries" is read as fewer requests dispatched to the port and not yet retired.
  On a tie the probe goes to port 0.
* An insert needs the filter and head memories in the same cycle for its read. Its write takes
  priority over every probe, so it is never delayed. A probe waits for the filter memory while an
  insert reads or writes it.
* The two ports' probes take turns on each of the filter, head and chain memories separately,
  and the turn passes to the other port after every conflict.
* At the slice alone, a probe that needs the filter memory waits for as long as inserts follow
  each other on port 0, because each insert holds the memory in its read and write cycles and
  the next read follows at once. The top never sends both kinds together, so this has no effect
  on the engine. The models do not check that every request finishes in bounded time, only that
  none is stuck for good.

What the models leave out
-------------------------

* Resets of either domain, the register ring and the memory test itself. The test is a request
  that arrives while no test is pending and ends after any number of cycles.
* The hash. Keys map to fixed slices, words and lanes.
* The reserved beat kind, output beat packing and pair data beyond the tag of each response.
* Memory timing and bank conflicts in the link model, where a slice port's timing comes from the
  choices alone, and the reject latency and throughput figures.
* The full sizes. The link model has four or six tags instead of 128, and the insert model three
  keys, three rows and one word of each table.
* In the link model, port 1 traffic close to a clear, which the top never sends.

Planted faults
--------------

Each fault below is a small edit of a model, made by ``run.sh faults`` on a copy. The faults are
checked with one thread, so the search order is fixed and every run reports the same trace. Each
is found within a few seconds, apart from the deadlock of ``links_capture_on_ready``, which
takes about forty. The search is breadth-first, so each trace is one of the shortest to its
error. Each is the basis of a testbench case. Cycle n is the cycle after clock edge n from reset,
and a beat accepted in cycle n is dispatched at the next edge.

=================================  ====================================  ============================================================
Fault                              Found by                              Change and trace
=================================  ====================================  ============================================================
``links_request_room``             request queue overflow in a slice     The request queue has ``QUEUE_DEPTH + 3`` entries. In
                                                                         ``links_deep``, clear beats in cycles 1, 3, 4, 5, 6 and 7
                                                                         while the first clear runs. Port 0's queue overflows at edge
                                                                         10.
``links_response_room``            response entries overflow in the top  The top has ``QUEUE_DEPTH + 1`` response entries. In
                                                                         ``links_deep``, probe beats of two keys in cycles 1 and 2
                                                                         and of one key in cycle 3. The merge stalls in cycles 10 to
                                                                         15 and one port's responses overflow at edge 15.
``links_capture_on_ready``         deadlock                              The top captures a response only while its ready is high.
                                                                         Insert beats of two keys to slice 0 in cycles 1 and 3. The
                                                                         merge stalls in cycles 11 to 17, the top's ready falls with
                                                                         responses still on the link, one is lost and the oldest
                                                                         entry never retires.
``links_hold_until_ready``         response with no outstanding request  The slice holds a response until it sees ready. A probe beat
                                                                         of one key to slice 0 in cycle 1. Its response is sent twice
                                                                         and the top captures it a second time.
``links_early_grant``              test granted with requests in flight  Test control grants once the ingress is empty. A probe beat
                                                                         of two keys to slice 0 and a test request in cycle 1. The
                                                                         test is granted at edge 3 with both probes on their links.
``links_no_kind_drain``            probe and insert in flight together   Dispatch does not wait on a change of kind. An insert beat
                                   in one slice                          to slices 0 and 1 in cycle 1, then a probe beat of two keys
                                                                         to slice 0 in cycle 2.
``links_insert_on_any_port``       insert or clear on port 1             Inserts choose a port like probes. One beat of two inserts
                                                                         to slice 0, and the second goes to port 1.
``links_merge_reads_head``         response tag differs from the         The merge retires two entries of one port in a cycle but
                                   retiring entry                        reads only its head response. A beat of two inserts to slice
                                                                         0 in cycle 1 and a merge stall in cycles 11 to 13. Both
                                                                         entries retire in one cycle and the second takes the first
                                                                         one's response.
``insert_overlap``                 two read-modify-writes of one word    The next insert reads in the last one's write cycle, on
                                   overlap                               memories taken as dual-port. Inserts of key 0 in cycles 0
                                                                         and 1, and the second reads the filter word in the first
                                                                         one's write cycle.
``insert_lost_bit``                no filter bit is lost                 The same, without the overlap check. Inserts of keys 0, 1
                                                                         and 0 in cycles 0, 1 and 2. Key 1 reads the shared word
                                                                         before key 0's bits are written and writes it back without
                                                                         them.
``insert_no_compare``              probe did not return the most recent  The walk takes the first row of the bucket without comparing
                                   row of its key                        keys. Inserts of keys 0 and 1 in cycles 0 and 1, and a probe
                                                                         of key 2 on port 0 in cycle 2. The probe passes on the bits
                                                                         of 0 and 1, finds key 0's row in the shared bucket and must
                                                                         miss.
``insert_bad_link``                walk reached a row that was never     A new row links to the next free row instead of the old
                                   written                               head. Inserts of keys 1 and 0 in cycles 0 and 1, and a probe
                                                                         of key 2 on port 0 in cycle 2. The probe passes, reads key
                                                                         0's row in the shared bucket and follows its link to a row
                                                                         not yet written.
``insert_drop_writes``             dropped insert changed the table      A dropped insert still sets its filter bits. Inserts of key
                                                                         0 in cycles 0, 1 and 2 and of key 1 in cycle 5. The fourth
                                                                         insert is dropped and sets key 1's bits.
``insert_early_drop``              insert dropped when the slice was     The slice drops one row early. Inserts of key 0 in cycles 0,
                                   not full, or kept when it was         1 and 2. The third, which should take the last row, is
                                                                         dropped.
``insert_clear_keeps_flag``        table not empty after a clear         A clear leaves the overflow flag set. Inserts of key 0 in
                                                                         cycles 0, 1, 2 and 6, of which the fourth is dropped, then a
                                                                         clear in cycle 7.
``insert_clear_early``             insert write blocked by a clear       A clear starts without waiting for port 0. An insert of key
                                                                         0 in cycle 0 and a clear in cycle 1.
``insert_clear_waits_for_port_1``  deadlock                              A clear waits for port 1 to be empty. An insert of key 0 in
                                                                         cycle 0, a clear in cycle 1 and a probe of key 1 on port 1
                                                                         in cycle 2. The clear waits for port 1, and the probe waits
                                                                         for the clear.
=================================  ====================================  ============================================================
