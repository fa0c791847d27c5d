Directed cases, coverage and mutants
====================================

The testbench gained a run of directed cases (``+test=cases +seed=9``), which replaces the fourth
random run, so both levels still have twelve runs. It turns the counterexample traces of the
protocol models into stimulus at the design's sizes, places a memory test request at an exact
edge behind a probe beat (design review case S3) and behind a clear, withdraws a request while
test control drains, and reads the idle bit while a pair waits in the output register. The
memory-test run now also plants a stuck bit in the same memory of all four slices at once, for
each of the eight slice memories, and in the two reorder-buffer banks it did not reach before.
Every case checks the pairs against the reference model, and the timed cases also check the
edge at which each beat was taken and at which ``in_tready`` fell.

The timed request works from the ports alone. The ring update is placed so that the request's
ring edge lies at least 5 ps from any ``clk`` edge, and a first request on an idle engine
measures the edge at which ``in_tready`` is first seen low (the fifth ``clk`` edge after the
request's ring edge) and how long it stays low (3,346 cycles for a test of every node). Each
later round places its beat against that edge and fails when the beat is taken at another edge.

A second bench, ``sjf_slice_cases_tb``, drives one slice through its link pins as the top
does. It is needed because the top drains before every clear, so it never sends the port 1
traffic around a clear that two of the recorded decisions are about. It is not part of the
slice's sign-off configuration yet.

Coverage
--------

Both levels were above the bar before this work, so no exclusion was needed. The figures are
from ``signoff run signoff/sjf_top.toml --only coverage`` and ``signoff run
signoff/sjf_slice.toml --only coverage``, each with ``-j 3`` and its own ``--out``.

=========  =======================  =======================  =======================  ======================
Level      Lines before             Branches before          Lines after              Branches after
=========  =======================  =======================  =======================  ======================
sjf_top    99.60% (1,250 of 1,255)  99.34% (452 of 455)      99.76% (1,252 of 1,255)  99.56% (453 of 455)
sjf_slice  100% (440 of 440)        100% (224 of 224)        100% (440 of 440)        100% (224 of 224)
=========  =======================  =======================  =======================  ======================

Before, the top left out the merge's tag-error branch, the return of test control from drain to
open when a request falls, and test control's default state. The withdrawn-request case covers
the second. The tag error is reached only when a response differs from its entry, and the
default state only from an unused state code, so neither can be reached with a correct design.
With those two excluded, in a copy of the configuration, the top reads 100% of lines and
branches, but the exclusions are not needed for the bar.
The check still fails on the pending row ``sjf_*:coverage``, which no longer covers a failure and
must be removed.

Mutants
-------

``signoff run signoff/sjf_top.toml --only bench,mutants -j 6`` and the same for the slice, before
and after the new runs:

=========  ===============  ===============  ===============  ===============
Level      All before       Control before   All after        Control after
=========  ===============  ===============  ===============  ===============
sjf_top    26 of 30, 86.7%  14 of 20, 70%    27 of 30, 90%    15 of 20, 75%
sjf_slice  27 of 30, 90%    18 of 20, 90%    27 of 30, 90%    19 of 20, 95%
=========  ===============  ===============  ===============  ===============

The memory-test run now catches the head-memory comparator held at zero in ``u_slice_ne`` and
the slice test port that cleared its failing address in every ring cycle in ``u_slice_se``. The
directed run catches the insert that started without a free response entry. The survivors that
remain are these.

=====  ======  =========================================================  ===========================================================
Level  Number  Change                                                     Why it lives
=====  ======  =========================================================  ===========================================================
top    3       Filter enable of ``u_slice_se`` held high                  Extra reads whose data no lookup uses
top    27      One kind bit of window position 5 held at 1                Delays one key on an empty reorder buffer, pairs unchanged
top    29      Head valid bit of bank 1, lane 3 held at 1 in one walker   A walk of an empty bucket misses as before, only later
top    90      Walk enable of one chain bank held high in ``u_slice_nw``  Extra chain reads whose data no walk uses
top    91      Dispatch allowed during a test-control clear               The window is always empty then
top    95      Buffer count left out of the output stage's empty flag     The buffer holds nothing while the output register is empty
top    98      One slot index bit of the walk search in ``u_slice_sw``    Not analysed
top    101     One term of the reorder-buffer empty flag held at 0        Not analysed
slice  8       Bit 3 of the clear-finished count inverted                 Not analysed
slice  16      Insert holding both filter banks                           Probes and inserts never meet in a slice behind the top
slice  19      Chain enable of one bank held high                         Extra reads whose data no walk uses
slice  104     Walk row register loaded in every cycle                    Not analysed
=====  ======  =========================================================  ===========================================================

Trace cases
-----------

Each trace is given its stimulus pattern at the design's sizes (four slices, 128 tags,
``QUEUE_DEPTH`` 4) and checked by the pairs against the reference model, the tag-error bit of
the top status, and the RTL assertions that the model's error stood for.

.. list-table::
   :header-rows: 1
   :widths: 28 46 12

   * - Trace
     - Bench case
     - Result
   * - ``links_request_room``
     - Clear beats in cycles 1, 3, 4, 5, 6 and 7, then a build and probe
     - pass
   * - ``links_response_room``
     - Forty probes of slice 0 in beats of two, two and one key with ``out_tready`` low for
       300 cycles
     - pass
   * - ``links_capture_on_ready``
     - Three one-pair beats fill the output stage, then inserts of slice 0 in cycles 1 and 3,
       and then 32 inserts of slice 0, enough to fill both ends of port 0's response link
     - pass
   * - ``links_hold_until_ready``
     - One probe of slice 0 on an idle engine gives exactly one pair
     - pass
   * - ``links_early_grant``
     - A probe beat of two keys of slice 0 taken at the last edge before ``in_tready`` falls
       for a test request
     - pass
   * - ``links_no_kind_drain``
     - A build beat of slices 0 and 1, then at once a probe beat of two keys of slice 0, one
       of them rebuilt with a new row
     - pass
   * - ``links_insert_on_any_port``
     - One build beat of a key of slice 0, another key of slice 0 and the first key again
     - pass
   * - ``links_merge_reads_head``
     - Sixteen probes of slice 0 with ``out_tready`` low for 80 cycles, so that several
       responses of each port retire in one cycle
     - pass
   * - ``insert_overlap``, ``insert_lost_bit``
     - Keys A, B and A sharing a filter word and a head word, in one beat and in a beat a
       cycle; in the slice bench, inserts in consecutive cycles and probes on both ports
     - pass
   * - ``insert_no_compare``, ``insert_bad_link``
     - A key that passes the filter on 39 other keys of its word and shares the bucket of the
       last key built, probed over a chain row that holds the key itself from before a clear
     - pass
   * - ``insert_drop_writes``
     - Slice 0 filled to 1,024 rows, then dropped inserts of a built key with a new row and of
       a new key, then probes
     - pass
   * - ``insert_early_drop``
     - The 1,024th row of slice 0 is kept and found, and no overflow flag is set
     - pass
   * - ``insert_clear_keeps_flag``
     - A clear after the overflow, then the flags are read over the ring
     - pass
   * - ``insert_clear_early``
     - A build beat and a clear beat in the next cycle, then probes; in the slice bench an
       insert and a clear in consecutive cycles
     - pass
   * - ``insert_clear_waits_for_port_1``
     - Slice bench: an insert, a clear in the next cycle and port 1 probes in the clear's
       cycle and in the cycle after it
     - pass

The three recorded decisions are checked as follows, and all pass.

.. list-table::
   :header-rows: 1
   :widths: 30 56

   * - Decision
     - Check
   * - A clear is answered after its last write
     - Top: a test of every node requested 24 cycles after a clear beat keeps ``in_tready``
       low for 3,588 cycles against 3,346 on an idle engine, and passes. Slice: the clear is
       answered 268 cycles after it arrives, at least 256 being required.
   * - Port 1 order around a clear
     - Slice: a port 1 probe received in the clear's cycle is answered before the clear from
       the old table, and one received a cycle later is answered from the empty table.
   * - No reuse of a response entry in the cycle it is sent
     - Slice: with the response link held, nine rejects on port 0 and ``rsp_ready`` raised at
       edge R, the first response is captured at R+3, ``req_ready`` is seen high at R+5, and
       the rejects follow back to back.

Design review case S3 passes for beats taken 0 to 5 edges before the last edge with
``in_tready`` high, so that the beat is in the ingress stage, the hash lanes, the window or
dispatch when the request arrives. The pairs of the beat leave before the test, and probes of the
same keys after it find an empty table.

Failures seen on broken copies
------------------------------

Each new check was run once on a copy of one RTL file with a fault, with the RTL assertions
switched off (``+verilator+noassert``), as the mutants run. None of these copies is kept.

==========================================================  =============================================
Fault in the copy                                           Seen as
==========================================================  =============================================
Test control drains on the reorder buffer alone             Tag errors and wrong pairs in S3
Slice answers a clear when it starts                        Clear answered 12 cycles after arrival
Port 1 requests ignore the clear count                      Hit from the old table after the clear
A response entry taken in the cycle it is sent              ``req_ready`` seen high 4 edges after, not 5
Output stage empty flag tied high                           Idle shown while a pair waits
Drain never returns to open                                 Beats never accepted after the withdrawal
Walk takes the first row without comparing keys             Pair with the build row of the bucket's key
New row linked to the next free row                         Pair with the stale row of the probed key
Insert starts without a free response entry                 Pairs missing, engine stuck
==========================================================  =============================================

Not done
--------

The slice bench is not in the sign-off configuration. It needs an ``[[extra_bench]]`` entry in
the slice's configuration, and it counts for coverage and mutants only, not at a release. A
copy of the configuration with that entry passed the bench check and reached 100% coverage, but
the mutants were not run with it. The twelve runs take 10.9 s together on the top and 11.8 s on
the slice, within the 40 s budget.
