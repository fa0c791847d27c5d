Models
======

Two Python models stand beside the RTL. The reference model (``model/sjf_model.py``) gives
the observable result of a stream of ingress beats as the interface specification defines it,
with no timing. The cycle model (``model/cycle_model.py``) follows every request through
dispatch, the slice links, the slice ports and the merge, one clock edge at a time, and gives
throughput and reject latency. Both run on Python 3 with numpy. Every figure below comes from
the command named with it, with the default seed of 1, so it repeats exactly.

Reference model
---------------

The model holds each slice's filter, bucket heads, chains, free-row counter and overflow flag
as the Table section of the specification lays them out, and computes the hash fields from the
masks of the Hash fields section. For a list of beats (kind, four lanes of key and row id,
lane valid bits) it returns the pairs in probe order, each slice's overflow flag and row count,
and the beat and lane of every dropped insert. ``beat_from_bus`` turns ``in_tdata``,
``in_tkeep`` and ``in_tuser`` into a beat, so a testbench's vectors can be checked directly.

The first two hash masks come out as ``0x00000638`` and ``0x000004A8``, as specified.

Slice loads
~~~~~~~~~~~

Keys 1 to 4,096 give these loads (``python3 model/sjf_model.py``).

=====  ==============  ======
Slice  Instance        Rows
=====  ==============  ======
0      ``u_slice_nw``  1,024
1      ``u_slice_ne``  1,024
2      ``u_slice_se``  1,024
3      ``u_slice_sw``  1,024
=====  ==============  ======

The same command computes the slice of every key from the full hash for 4,102 windows of 4,096
consecutive keys. These are every start offset of ``key[11:0]`` and six large starts
(``0x00010000``, ``0x12345678``, ``0x7FFFF801``, ``0x89ABCDEF``, ``0xFFFFF000`` and
``0xFFFFF800``, the last of which wraps through zero). Every window puts exactly 1,024 keys
in each slice.

Capacity for random keys
~~~~~~~~~~~~~~~~~~~~~~~~

The share of builds of independent uniform keys that overflow some slice was simulated over
100,000 builds with the real hash (``python3 model/sjf_model.py``). The exact share treats the
four slice loads as a multinomial, which holds because ``key[1:0]`` alone makes the slice
uniform.

=========  ============  ==========
Keys       Simulated     Exact
=========  ============  ==========
3,800      1.096%        1.119%
4,096      100.000%      99.9996%
=========  ============  ==========

Note that the Capacity section of the interface specification gives about 1.4% for 3,800
keys. Both the simulation and the exact figure give 1.1%, so that sentence should be corrected.
A build of 4,096 random keys fits only when every slice gets exactly 1,024, which happens in
3.9 in a million builds.

Memory test outcome
~~~~~~~~~~~~~~~~~~~

``slice_memory_test`` and ``top_memory_test`` run the March C- sequence of the Memory test
section over eight 256-word memories or four 32-word memories, with stuck-at faults given as
macro number, address, bit and stuck value. They return the macro and address of the first
failing read, the lowest macro number winning within one read, and the March element in which
it failed, counted from 0 for the first write of zeros.

===============  ==================================  =====================
Fault            First failing read                  Reported address
===============  ==================================  =====================
Stuck at 1       Element 1, read 0 in ascending      The faulty address
                 order
Stuck at 0       Element 2, read 1 in ascending      The faulty address
                 order
===============  ==================================  =====================

With several faults the earliest read wins, so a stuck-at-1 fault in any macro is reported
ahead of a stuck-at-0 fault in another, whatever their addresses.

Cycle model
-----------

The cycle model advances every register at each edge from the state before it. It contains
these units, with the timing of the specification:

- dispatch over a window of eight keys (the current beat's leftover keys and the next beat),
  issuing up to four per cycle in stream order, at most one per slice port, and stopping at
  the first key that cannot go. A probe takes the port of its slice with fewer requests sent
  and not yet retired, ties to port 0, or the other port when that one is taken or its sampled
  ready is low. Inserts use port 0. At most 128 tags are outstanding.
- the request and response links, registered at both ends, with the ready flop loaded with
  whether the entries held number ``QUEUE_DEPTH`` or fewer, and room for ``QUEUE_DEPTH + 4``
  behind the input register. An overflow stops the model.
- each slice port's request queue, ``QUEUE_DEPTH`` in-order response entries, filter lookup
  and walk unit, with single-port banks where an insert goes ahead of probes and the two
  ports' probes take turns bank by bank.
- the slice's insert unit, one insert at a time, reading in one cycle and writing in the next.
- the top's response receivers and the merge, which retires up to four entries per cycle in
  tag order and checks each response's tag and kind.

A reject reaches the top's result register six cycles after the dispatch register. A probe
that hits on its first chain row takes nine cycles with one cycle per walk step and eleven with
two, and every further chain row adds one or two cycles.

Where the specification leaves a choice open, the model takes the following one.

- A walk step is one memory read, of the head word or of a chain row. With two cycles per step
  the read data of both are registered.
- A probe that passes the filter records the result in its response entry, and its walk reads
  the head word one cycle later. A walk unit starts its next walk in the cycle after it
  finishes one.
- A response entry that is sent in a cycle can be taken by a new request in that same cycle.
  Without this, ``QUEUE_DEPTH`` 4 with two-cycle steps gives 3.59 rows per cycle.
- The merge takes responses from a receiver's queue, one cycle after the result register.
- Ingress and the hash lanes are a fixed delay that never starves dispatch, and
  ``out_tready`` stays high.

Clears and the memory test are not part of the cycle model.

Throughput
~~~~~~~~~~

The workload builds keys 1 to 4,096 (1,024 rows per slice), then sends a sustained stream of
probe beats of four uniform 32-bit keys, a tenth of them drawn from the built keys. Probe rows
retired per cycle are counted over 20,000 cycles after 1,000 cycles of warmup
(``python3 model/cycle_model.py``). The peaks are the reorder buffer's occupancy and the
largest slice request queue and top receiver queue behind their input registers.

===========  ====  ==========  ========  ============  =============  ==============
Depth        Step  Rows per    Matching  Reorder       Request queue  Receiver queue
                   cycle                 buffer peak   peak           peak
===========  ====  ==========  ========  ============  =============  ==============
2            1     2.577       0.101     75            6              6
4            1     3.732       0.100     67            6              7
8            1     3.735       0.100     65            10             7
2            2     2.407       0.100     75            6              6
4            2     3.653       0.101     111           8              8
8            2     3.735       0.100     110           10             12
===========  ====  ==========  ========  ============  =============  ==============

At the planned ``QUEUE_DEPTH`` of 4 the engine sustains 3.65 rows per cycle even with
two-cycle walk steps, against the required 3.0. At a depth of 2 it does not reach 3.0 with
either step. With no matching keys the same command gives 3.737 rows per cycle at depth 4,
which is the limit of in-order dispatch with two requests per slice. The build itself takes
2,057 cycles.

The queues reach exactly ``QUEUE_DEPTH + 4`` entries in this workload (depth 2, and depths 4
and 8 with two-cycle steps), so the room that the Slice links section gives is needed in full.

The consecutive build is gentle on walks, because 4,095 of its 4,096 keys are found at the
first chain row. The same command repeats the depth 4 runs after a build of 3,800 random keys,
whose chains reach six rows. That gives 3.727 rows per cycle with one-cycle steps and 3.539
with two-cycle steps.

Reject latency
~~~~~~~~~~~~~~

Reject latency is counted from the dispatch register to the top's result register, over every
rejected probe of the throughput runs above.

=====  ====  =====  =====  =====  =====  =====  =====  =====  ========  ========
Depth  Step  6      7      8      9      10     11     12     Above 12  Maximum
=====  ====  =====  =====  =====  =====  =====  =====  =====  ========  ========
2      1     24.4%  11.7%  8.4%   8.4%   7.0%   6.5%   5.8%   27.8%     33
4      1     49.3%  24.0%  11.4%  8.7%   3.9%   1.7%   0.7%   0.3%      15
8      1     53.1%  24.2%  10.1%  7.9%   3.2%   1.0%   0.3%   0.1%      14
2      2     19.8%  9.6%   8.0%   7.1%   6.9%   7.8%   6.5%   34.4%     38
4      2     23.5%  14.8%  10.2%  9.0%   9.7%   10.0%  6.9%   15.9%     29
8      2     42.6%  19.7%  8.8%   6.9%   7.1%   7.3%   3.3%   4.3%      26
=====  ====  =====  =====  =====  =====  =====  =====  =====  ========  ========

Most rejects wait longer than seven cycles, behind an older walk on their port, a bank turn or
a full top receiver. Every reject of the kind that the Reject latency section bounds (every
older request of its port answered at dispatch, no bank conflict, sampled ready high) took
exactly six cycles in every run.

Self-checks
-----------

``python3 -m unittest discover -s model`` runs twenty checks of both models: the hash masks
and slice loads, duplicate keys, kind ordering, clears and partial lanes, a full slice, shared
filter and head words, memory test outcomes, the capacity figures against each other, the
cycle model's pairs against the reference model with output stalls, port choice, reject and
walk latency, the link room under a full stall (with one entry less the model overflows), and
throughput at the planned depth. They take about five seconds.
