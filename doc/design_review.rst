Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the
plan, and a second set of cases came later from a reading of the plan and the requirements. A
third set reviews the testbench itself, after the mutants that the top's full sign-off left alive.
Each row gives a failing case that was worked through the plan, how serious it is, what changed, and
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
       and in the top's own benches (seven cycles from dispatch register to result register for
       a probe that the slice's filter rejected), and ``case_passing_misses`` in the ``cases``
       run, whose probes pass the filter and miss on an idle slice.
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

Testbench review
----------------

The top's full sign-off (run route-2) left these mutants alive: 90, 91, 95, 98 and 101 of the
control draw and 3, 27 and 29 of the whole draw, with 11 hung. Mutants 98, 29 and 11 were applied
by hand to a copy of the RTL outside the repository, and every new check below was run once on a
copy with a fault, with the RTL assertions off (``+verilator+noassert``) as the mutant runs have
them. The edges quoted are those of the RTL of this tree in the bench's own runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Mutant 98 makes the walk search of one port skip the entry after an even slot, so that
       entry is walked only after the entry ahead of it has been sent, or after a younger one.
       Mutant 29 makes an empty bucket in lane 3 of head bank 1 look valid to one walk unit,
       which then reads chain row 0 before it misses. Both change only when pairs leave, and
       the bench checked pairs, not their timing.
     - minor
     - A directed case sends, on each port of each slice in turn, three hits on one-row buckets
       and a filter false positive on an empty bucket (lane 3 of head bank 1), while the other
       port takes rejects. A one-row walk holds the walk unit for 5 cycles and an empty one for
       3, so the three pairs must leave exactly 5 and 8 cycles apart.
     - ``case_walk_spacing`` in the ``cases`` run. Mutant 98 gives gaps of 8 and 5 on port 1
       of ``u_slice_sw``, mutant 29 gaps of 5 and 10 on port 1 of ``u_slice_ne``.
   * - T2
     - Mutants 90 and 3 add chain and filter reads whose data nothing uses, since every read is
       used in the cycle after it and a spare read lands a cycle later. Mutant 95 drops the
       buffer count from the output stage's empty flag, but the buffer is never filled while
       the output register is empty. Mutant 101 and mutant 27 change terms that cannot be used:
       a reorder buffer cannot be empty after one request is sent, and the window's kinds after
       two or more dispatched keys are used only on an empty reorder buffer.
     - none
     - None is possible, since none of them changes a port. Sign-off's proof of equivalence did
       not finish on the whole top.
     - Each mutant still passes every run of the bench.
   * - T3
     - Mutant 11 stops one slice's test from finishing. The bench failed, but only at its
       400 us watchdog, which took 17 s alone and passed the runner's 22 s limit under load,
       so the mutant was recorded as hung.
     - minor
     - A drain, a wait for ``in_tready``, a wait for a test or a wait for probe beats that
       times out now ends the run.
     - The ``memtest_traffic`` run ends at 16 us (0.4 s) with mutant 11, and at 19 us with the
       slice's mutant 18 (a port 0 walk that never ends), hung in both sign-off runs.
   * - T4
     - Review case S3 was checked only against a calibration on an idle engine, so a drain that
       released the test one cycle early still passed.
     - minor
     - ``case_request_behind_beat`` states every edge. With R the ring edge of the request,
       ``in_tready`` is first seen low at R+5, the beat is taken at R+4-k for k of 0 to 5, its
       pairs leave 17 edges after it in one output beat, and ``in_tready`` is high
       again 3,347 edges after the pairs, or 3,346 after it fell on an idle engine. The beat
       holds one probe of each slice, or two of slice 0 in different filter, head and chain
       banks, each the newest row of its bucket.
     - The ``cases`` run. With the output stage left out of the drain, ``in_tready`` rises one
       edge early in every round. Mutant 91, which keeps one window position from dispatch,
       makes two of the four pairs and the rise one edge late.
   * - T5
     - A clear is answered after its last write, a protocol-model decision that the RTL had not
       been held to exactly.
     - minor
     - In the slice bench the clear is answered exactly 268 cycles after it arrives: the port 1
       probe received with it is answered first (10 cycles), then 256 writes, then 2 cycles. At
       the top, a test requested while a clear runs leaves ``in_tready`` high again exactly
       3,613 edges after the clear beat is taken.
     - ``case_clear_and_port_1`` of ``sjf_slice_cases_tb`` and ``case_request_behind_clear``.
       A clear answered one cycle before its last write fails both.
   * - T6
     - Port 1 order around a clear, a protocol-model decision.
     - minor
     - A port 1 probe received in the clear's cycle is answered 10 cycles after it arrives from
       the old table, and one received a cycle later is answered exactly 2 cycles after the
       clear. That probe's key lies in filter word 255, the last one written, and must miss.
     - ``case_clear_and_port_1``. Port 1 ignoring the clear count gives a hit from the old
       table, and a clear that does not wait for port 1 is answered 6 cycles early.
   * - T7
     - No response entry is reused in the cycle in which it is sent, a protocol-model decision.
     - minor
     - With the response link held and nine rejects queued, the first response is captured 3
       edges and ``req_ready`` is seen high 5 edges after ``rsp_ready`` rises, and the rejects
       follow back to back.
     - ``case_entry_reuse`` of ``sjf_slice_cases_tb``. An entry taken in the cycle it is sent
       makes ``req_ready`` high after 4 edges and loses responses.
   * - T8
     - A four-state run of the top failed with an empty log while another ran beside it. Every
       run used the same folder and emptied it first, so the later run deleted the earlier
       one's log and the earlier one then read the later one's log before anything was written
       to it.
     - minor
     - Each run of ``tests/gate/four_state.sh`` takes a new folder under ``build/gate`` and
       removes its compiled simulation once it has run. A time-out is reported as such.
     - Two runs of the top 25 s apart on the route-2 netlists: before the fix the first failed
       on an empty log, after it both passed.

Sign-off's lock, design, bench and mutant checks (``--only lock,design,bench,mutants -j 4``) were
run on this tree, before the wait for probe beats gained its time-out. Mutant 101 of run route-2
is drawn as number 102 here.

=========  ====================  ====================  ====================  ====================
Level      All, route-2          Control, route-2      All, this tree        Control, this tree
=========  ====================  ====================  ====================  ====================
sjf_top    27 of 30, 90%         15 of 20, 75%         28 of 30, 93.3%       17 of 20, 85%
sjf_slice  27 of 30, 90%         19 of 20, 95%         28 of 30, 93.3%       19 of 20, 95%
=========  ====================  ====================  ====================  ====================

At the top, 29, 91 and 98 are now caught by the ``cases`` run and 11 by the ``memtest_traffic``
run. The survivors are 3, 27, 90, 95 and 102, all of row T2. At the slice, 16 (an insert holding
both filter banks), 19 (a chain enable held high) and 104 (the walk's row register loaded in every
cycle) survive, and 18 still hung.

Review of the release 1.3 datapath
----------------------------------

The rebuilt units of the top (the plan's Top datapath) were read against the interface
specification and the plan's budgets before the RTL landed, with the RTL of the rebuild beside
them. The reader also ran the bench with a logger on every port, link and reorder-buffer pin,
whose traces matched release 1.2's cycle for cycle in all twelve runs apart from the cycle before
reset, and bound checkers for the route read-ahead (up to 557,574 checks in a run, no mismatch)
and the receivers' bound (eight of eight entries reached, never more).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The keep on the reset synchronizers leaves the eleven of the RTL in the netlist, so the
       slices' core resets now come from their own synchronizers, while the crossing entry and
       four documents still named the merged one. Sign-off's crossing check would find four
       unlisted crossings. Separate synchronizers of one reset can also release a cycle apart.
     - serious
     - The crossing entry names ``u_reset.g_slice*.u_core.rst_n``. The interface states that
       synchronizers can release a cycle apart and that the ring may be shifted from the
       fourth ``ring_clk`` edge after ``ring_rst_n`` rises, and the plan and README say so too.
     - Sign-off's crossings check on the release netlist.
   * - A2
     - The ``out_*`` port registers are now the output queue's entries, behind three clock
       gates. Sign-off holds port registers within 5% of the period of the mean clock arrival,
       and a gate left 42 to 80 ps late would fail it.
     - serious
     - The clock hook moves gates that land more than 80 ps late, and the output gates came
       in 81 to 83 ps late, so they were moved. The port step then left 1,390 port registers
       on ``clk`` at most 30.0 ps from their mean (trial t2 of run area-1, at the tree).
     - Sign-off's port register skew on the release build.
   * - A3
     - Responses are now captured by gated queue entries, with eight loads on each data bit,
       where the budgets were set against one ungated result register, and the queue has no
       entry to spare at the protocol's bound.
     - serious
     - The plan gives the capture's budget and states that the top's room is exactly
       ``QUEUE_DEPTH + 4`` with the capturing entry counted, so a retiming stage on a response
       link would need one more entry. Hold repair covers the capture.
     - Flat timing with every slice port within budget at both corners, and the receivers'
       overflow assertion in every bench run.
   * - A4
     - Five of the top unit bench's own mutants no longer applied, because the lines that they
       changed are gone; among them the held output beat, the zeroed unused lane and the
       probe-row bank.
     - serious
     - The mutants were rewritten against the new output queue and merge: an entry written
       while it is read, the valid copy a cycle late, a stale probe row in an unused lane, and
       the check's and the probe row's bank rotations each turned by one.
     - ``tests/unit/top/mutants.py``: 19 of 19 changes caught.
   * - A5
     - The interface described one input register ahead of ``QUEUE_DEPTH + 4`` entries in the
       top, one entry more than it now holds. While ``out_tvalid`` is low, ``out_tkeep`` shows an
       old entry instead of zero. The key window's path estimate left out the fan-out of each
       selected key bit into its parity trees.
     - minor
     - The interface text on links now says where each end captures data. The stream values
       while ``out_tvalid`` is low stay undefined, as AXI4-Stream allows. The key window's
       path was measured in trial t2.
     - The bench's runs and trial t2 of run area-1.


Sign-off's bench, coverage and mutant checks on the release 1.3 RTL (``--only
bench,coverage,mutants -j 6``, run area-1) catch 28 of 30 mutants (93.3%) and 18 of 20 control
mutants (90%) at the top, and cover 99.8% of lines and 99.6% of branches. The four survivors are
of row T2's kinds: 2 and 90 add filter and chain reads in a slice whose data nothing uses, 27
changes a window kind used only on an empty reorder buffer, and 101 an empty flag that cannot
be set after a request is sent. Mutant 95's buffer count went with the old output stage.

Review of the release 1.4 response capture
------------------------------------------

The plan's Response capture and the receivers' gates, with the receiver's RTL of the change, was
read against the interface specification before the RTL landed: ordinary operation, the ready
loop and the queue's bound, full queues, back-to-back responses and takes of 0, 1 and 2, the
drains, the memory test, scan shift with every gate open, reset and the slice-port budgets. The
reading also ran release 1.3's and the new receiver side by side for 200,000 cycles at four traffic
mixes, with and without random resets, with no difference at any output, filled every receiver
to ``QUEUE_DEPTH + 4`` at depths 2, 4, 6 and 8 without an overflow, and tried three mutants of the
new write path, all caught by the top's unit bench. Function, the drains, the memory test, scan and
reset were found correct. The findings are on timing, cost and wording.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan said that the earlier capture brings the responses' hold inside their least
       budget, but the result registers still land 30 to 40 ps after the slices' mean clock,
       about 20 to 30 ps past the budget of -20 ps, and the cost table left out the hold
       buffers this needs.
     - serious
     - The plan now says so: the top's flow always reads the slices' early views, whose hold
       repair adds that delay on the 336 response bits, and the cost table counts those buffers.
     - Run capture-1: at the tree stage and at global routing every slice output keeps 10 ps or
       more of hold against its early view at both corners; flat timing of a routed build.
   * - C2
     - Nothing set where a gate that drives its flops lands in the tree. The tree builder could
       hang one on a branch net, and an entry's 42 flops over a 40 to 65 um span would see the
       far end much later than the near one, so the skew figure rested on an assumption.
     - serious
     - The flow moves a direct gate that the tree builder hung on a branch net to the nearest
       leaf net of its tree (flow/scripts/far_sinks.tcl), and each entry has two gates, one for
       each half of its flops.
     - Run capture-1: trial t1 (one gate an entry) had a gate on a level-one net and entries
       from 453 to 555 ps at global routing at SS; trial t2 (two gates, the move) gave the
       receivers' entries 475.9 to 508.7 ps at the tree stage and the top 65.5 ps of spread.
   * - C3
     - The memory test controller's 28 flops move about 50 ps earlier against the reorder-buffer
       banks' clock pins, whose inputs need about 50 ps of hold and held the top's closest hold
       path in run early-1; the plan did not time those paths.
     - serious
     - The plan names the paths, which the flow's hold repair and sign-off cover like any other.
     - Run capture-1's readings of hold into the banks' pins at FF; sign-off's slack check.
   * - C4
     - The clock slew of a direct gate's net was asserted, not measured, and no flow step would
       repair it.
     - minor
     - Two gates an entry halve each net's load and length, and once the tree is built the flow
       moves each direct gate to its flops' centre (flow/scripts/far_sinks.tcl).
     - Sign-off's clocks check on trial t2 of run capture-1 found seven flops of four half-entry
       gates of ``g_receiver[5]`` at 60.9 to 63.0 ps at TT against 60 ps, the gates about 19 um
       from their flops' centre; with the move, the clocks check of run release-9's top passed,
       slew at TT included.
   * - C5
     - The plan gave a synthesis count that no record held.
     - minor
     - Run capture-1 keeps the counts of each trial's synthesis.
     - ``runs/capture-1/t*_synth_stat_excerpt.txt``.
   * - C6
     - Small inaccuracies: 329 clock buffers go, not about 323; the memory test gate is also open
       in reset and in the cycle that ends a test; the select logic's delay was a slow-corner
       figure; the result register holds 43 bits in the RTL.
     - minor
     - The plan's text was corrected.
     - This review.
   * - C7
     - An odd ``QUEUE_DEPTH`` stopped elaboration in the top's receivers, though the
       requirements accept 2 to 8.
     - minor
     - The receiver's queue takes one spare entry for an odd bound, and the interface says so.
     - The top's unit bench built and run at ``QUEUE_DEPTH`` 3: its stream, test and reset runs
       pass.

Review of the spare cells plan
------------------------------

The plan's Spare cells and late changes, with the group listing and the placement script it
names, was read once against the requirements, the interface specification and the rest of the
plan before the flow took the spares. The reading ran the placement script on release 1.4's
global placement of the slice, legalized the result and checked the section's figures: the
group's area and tie counts, the spare share, the distance and the slice's utilization. The
top's figures, congestion in the spine, IR drop, SLVT share and sign-off's own checks on a
layout with spares were not measured in the reading. The serious findings are on the project's
own checks, which rejected the spare flops, and on the top's metal-only route.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Each spare flop is unclocked and on no chain, so the floorplan check (scan enable,
       chained count, unclocked registers), the scan shift test's chain trace, the scan chain
       target and flat timing's unclocked count all fail once spares are placed, and the
       interface said that only the reset synchronizers stay off the chains.
     - serious
     - Each of these checks accepts an unchained, unclocked flop only when it is named
       ``spare_NNN_flop``, has its clock, data and scan pins on its group's low tie and QN open,
       and counts it apart. The interface's Scan section names the spare flops.
     - The scan chain target fails on a netlist with spares without the exemption and passes
       with it; the slice's placement check and scan shift test on a placed slice with spares;
       the first full build with spares.
   * - S2
     - A metal-only fix at the top must route among kept wires, which the top's timing ECO has
       not done without stopping on pins without access points (DRT-1231), and marking wires
       fixed does not keep the router off them.
     - serious
     - The plan says that the top's metal-only route is not proven until a rehearsal on the
       released database routes clean, and names the fallback of routing the changed nets in a
       scratch session with the kept nets made special.
     - The metal-only rehearsal at both levels, judged by sign-off with a frozen section. The
       slice's passed (runs rehearsal-1 and rehearsal-2, the held-wire route with a check pass);
       the top's has not been judged on a release 1.5 database, so this finding stays open at
       the top.
   * - S3
     - A fix cannot reconnect a spare while the spare and its tie nets are marked
       do-not-touch.
     - minor
     - A fix clears the mark on the spares and tie nets that it uses first.
     - The rehearsal's script.
   * - S4
     - A spare flop that joins a chain makes two shift links without hold repair, and nothing
       writes the chain listing from a patched netlist.
     - minor
     - The plan times both links in shift mode at the fast corner with spare hold buffers where
       they miss, and traces the listing again from the patched netlist.
     - Shift-mode hold in the fix's sign-off and the scan shift test on the patched netlist.
   * - S5
     - The nearest leaf net can be a clock gate's output or a memory's leaf, which gates the new
       register or shifts a memory's clock; the ring clock has leaves only near the ring node;
       the reset of a new flop was not named.
     - minor
     - The plan takes a leaf of ungated registers of the same clock, never a memory's, a ring fix
       from a group near a ring leaf, and the synchronized reset of the flop's own clock.
     - Equivalence and crossings in the fix's sign-off.
   * - S6
     - The ECO machinery that a late change needs (a script on the released database, a patch
       in eco/, its own sign-off with a frozen section) was not described, and the timing ECO
       removes fill and swaps thresholds, both base-layer changes.
     - minor
     - The plan describes a fix as its own script that leaves fill and thresholds alone, with
       its own sign-off configuration, and notes that ASAP7 has no antenna rules.
     - The rehearsal's sign-off, frozen check included.
   * - S7
     - The scheme was not yet in the flow, and the slice's cell area grows by more than the 2%
       that sign-off's record allows.
     - minor
     - The flow runs the spares after the scan stitch in the same hook and sets the scheme's
       three settings at both levels; the first build with spares renews the record.
     - The slice's placement log (FLW-1102) and the spare count target after routing.
   * - S8
     - Three statements were wrong: the utilization step (0.39 points, not 0.38), the claim that
       most of the logic is LVT (most of it is RVT), and the via range (V1 to V5 in the slice,
       V1 to V6 at the top).
     - minor
     - Corrected; the spares stay LVT for speed, and the plan gives the reason.
     - Reading.
   * - S9
     - A 24 um grid over the slice's 145.26 um core left a 1.26 um strip of bins along the north
       edge, whose three groups served a few cells each; the script's comment described a split
       that the code does not make.
     - note
     - The core is divided evenly into bins of about 24 um (6 by 6 in the slice, 14 by 12 at
       the top), which gives 51 and 52 groups; the comment is corrected.
     - The flow's placement log and the group listing.
   * - S10
     - The requirements have every cell serve the function, and spares serve none until a fix
       uses them.
     - note
     - The plan says that the RTL holds no spare and that spares are the only cells without a
       function, kept for late fixes in metal.
     - Reading.
