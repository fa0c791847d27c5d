Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the
plan, and a second set of cases came later from a reading of the plan and the requirements. Each
row gives a failing case that was worked through the plan, how serious it is, what changed, and
the test or run that covers it. The specification named in the fixes is the Pacarana-SJF
interface.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Uniform keys with a tenth matching at ``QUEUE_DEPTH`` 4. With ports chosen by lane
       order, 72% of a slice's keys land on port 0, and a walk holds its port for several
       cycles, so a cycle model of the plan gave 2.70 probe rows per cycle.
     - serious
     - A probe goes to the port of its slice with fewer outstanding requests. Each port has its
       own walk unit, and its filter lookups continue behind a walk, with the response queue
       completing in order.
     - The cycle model at ``QUEUE_DEPTH`` 2, 4 and 8, and the bench's workload run, which
       prints ``FIGURE probe_rows_per_cycle``.
   * - R2
     - Inserts of two keys that share a filter word or head word race on the two ports and lose
       bits or unlink a row. Duplicate keys split across ports leave the older row at the head.
     - serious
     - Every insert goes through port 0 in stream order. The slice holds one insert at a time,
       and its read follows the previous insert's write, so no read-modify-write overlaps
       another and no forwarding is needed.
     - The insert-unit protocol model, the bench's shared-word and duplicate-key run, and an
       RTL assertion that no two read-modify-writes of one word overlap.
   * - R3
     - A match dispatched in cycle 0 retires in cycle 9. A reject dispatched to the same port in
       cycle 1 must answer after it, so the seven-cycle bound fails through ordinary waiting.
     - serious
     - The bound is stated for a reject with no bank conflict, no unanswered older request on
       its port, and its response link ready. The slice gives six cycles for that case.
     - RTL assertions in the slice (four edges from input register to response output register)
       and in the top (seven cycles from dispatch register to result register).
   * - R4
     - A clear beat is hashed like a probe and reaches one slice, so the other three keep their
       rows and a second full build overflows.
     - serious
     - A clear beat becomes exactly four clear requests, one to port 0 of each slice, whatever
       its lanes hold. A clear resets filter, heads, free-row counter and overflow flag.
     - The bench's build-and-probe run: build, clear with one valid lane, build a disjoint full
       set, probe old and new keys.
   * - R5
     - With ready seen one cycle late, a slice pops a response that the top cannot hold, so it
       is lost and every later pair of that port shifts by one.
     - serious
     - The transfer cycle is defined exactly, the ready loop is four cycles, and every receiver
       holds ``QUEUE_DEPTH + 4`` entries with ready high while it holds ``QUEUE_DEPTH`` or fewer.
       Requests and responses carry the tag, and the merge checks it.
     - The link protocol model, receiver assertions that nothing arrives into a full queue, the
       merge's tag assertion, and the bench's back-pressure run.
   * - R6
     - A top memory test starts with 40 probes outstanding and overwrites the reorder buffer. A
       slice test answers probes from March data. A request during core reset starts the
       controller against the clear sequencer.
     - serious
     - A ring command only requests a test. Test control drains the engine, grants, and clears
       every table after the test. A request during core reset is refused.
     - The bench's memory-test runs under traffic, during and just after core reset, and a
       wrapper assertion that no memory sees a test access and a functional access in one cycle.
   * - R7
     - With the slice taken from ``key[1:0]`` and a hash of the high bits, keys 1 to 4,096 put
       1,025 rows in one slice in three cases of four.
     - serious
     - The slice depends on ``key[11:0]`` alone, so any 4,096 consecutive keys split exactly
       1,024 to a slice. The capacity for other key sets is stated, and the host reads the
       overflow flags over the ring.
     - The reference model's check of every start offset, and the bench's build of keys 1 to
       4,096 with no overflow and 4,096 pairs.
   * - R8
     - The kit's memory views OR each write into the old word, so March tests fail on good
       memories, clear cannot zero the filter, and reorder-buffer entries merge from tag 128 on.
     - serious
     - The project has its own models of the three macros, with overwrite, registered read, the
       write mask and planted faults. Every simulation and sign-off use them.
     - Memory tests passing all 36 memories and naming a planted fault, and runs of more than
       128 probe rows.
   * - R9
     - About 1.4 W/mm2 over the slices with one feed point per bump gives 1.7 to 2.4% drop at
       the top alone.
     - serious
     - Bumps at 50 um or less per rail, each fed at several points across its pad on M9. The
       limit is split into 0.4% in a slice and 1.6% at the top.
     - The top's drop analysis with the bump map as sources, and the slice's own.
   * - R10
     - M6 and M8 both run east-west, so the top's mesh meets a slice's M6 straps only where
       they happen to align.
     - minor
     - Vertical M7 straps over each slice join the M8 mesh to the slice's M6 straps.
     - The top's grid check and drop analysis.
   * - R11
     - The slice outline sized from synthesis leaves no room for scan, macro-input hold buffers
       and repair, so the routed slice reads 57 to 59% against 54%.
     - minor
     - Utilization is measured on the routed slice, and the outline is set at RTL freeze from
       the routed cell area of the first full pass.
     - The floorplan check in CI and the utilization measured on the routed slice.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ready passing a slice flop and a top flop and then gating the dispatch register's
       load, ready falls too late at ``QUEUE_DEPTH`` 4, five requests arrive for four entries,
       and the merge hangs on the lost tag. A retiming stage makes it worse.
     - serious
     - The transfer cycle is defined, the loop is counted at four cycles, and the four entries
       of skid space sit beyond ``QUEUE_DEPTH``, so a depth of 2 still works.
     - The link protocol model at the smallest depth, and the receiver overflow assertions on
       every link in every bench run.
   * - S2
     - Two response entries per port with ready raised only when two are free halve each port's
       response rate, and the in-order merge then stalls every port near 2.5 rows per cycle.
     - serious
     - Each top response receiver has ``QUEUE_DEPTH + 4`` entries under the same ready rule.
     - The cycle model and the workload run's figure.
   * - S3
     - A probe beat accepted just before a test request still sits in the hash lanes, so a
       drain that watches only the reorder buffer grants the test and the beat's probes then
       read March data or a cleared table.
     - serious
     - Test control waits for the ingress stage, hash lanes and dispatch, leftover keys
       included, as well as the reorder buffer, response receivers and output stage.
     - The bench's memory test requested under traffic.
   * - S4
     - The slice's pin list has no path for a grant, so a slice built from the plan starts its
       test on the ring command during probing.
     - serious
     - Each slice has ``test_req``, ``test_grant`` and ``test_done`` pins on the core clock. The
       ring command only raises the request, and the controller starts on the grant.
     - The bench's memory test of a slice under traffic.
   * - S5
     - The last inserts of a build are still queued when the host captures the overflow flag,
       so it reads 0 while 104 rows are later dropped.
     - serious
     - The top's status has an idle bit that is set only when no accepted beat or request is
       unfinished. The host waits for it, captures once more, and then reads the flags.
     - The bench's overflow build, which reads the flags only after idle.
   * - S6
     - The plan gives about 1.4% of builds of 3,800 random keys overflowing a slice. The
       reference model's exact multinomial figure is 1.12%, and 100,000 simulated builds give
       1.10%.
     - minor
     - The specification states 1.1%.
     - The reference model's overflow estimate, printed by its command-line run.
