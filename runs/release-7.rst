Build of commit ed65ecb (release-7)
===================================

``make signoff`` in a fresh clone of commit ed65ecb into an empty build folder, with nothing
done by hand, from 00:01 to 04:01 at 8 threads (240 minutes). It is the second build of release
1.3: release-6's RTL and floorplan with three trunk buffers after the slices' clock branches, the
fast budget view's slew share of 0.8 (run skew-1), the chain inputs' hold floors 10 ps below
release 1.2's, and the top's per-corner final timing report. In its first hour it shared the
machine with trials t5 to t8 of run skew-1 at 4 to 8 threads, and from 02:56 with two further
sign-off runs of its top (below).

The slice signs off again and is release 1.2's, file by file. The top's layout passes every
check of sign-off that judges it, the slew at the slice pins among them, but the run ends SIGNOFF
FAIL on two written records of the commit: signoff/pending still held the row of release-6's slew
miss, which nothing failed under any more, and the record of figures held release-6's cell area.
Both are renewed after this run (the row is gone, and runs/signoff.csv holds this build's cell
area and wire length). Release 1.3 is therefore not signed off, and release 1.2 stays the signed-off
release. The next build of the same flow is the one that can sign 1.3 off; it should give the same
figures, since trial t5 and this run, at the same thread count, agreed in every database up to
the tree stage and in every metric after global routing.

Slice
-----

Stage times at 8 threads: synthesis 0.5 min, floorplan 1 min, placement 3.1 min, tree
1.6 min, global route 2.6 min, detailed route 17.1 min (12.9 GB), final report 2 min, then the
ECO stage and the views. Sign-off in ``make signoff``::

    SIGNOFF PASS sjf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its views were compared with the build of release 1.2's commit cc06169 made beside run release-6:
LEF, netlist, the Liberty views at three corners, the chain list and both SDC files are identical
bytes, the final netlist is identical, the SPEF is identical but for its date line, and
``strmcmp`` finds the two GDS files equal. The budget views differ by design (chain-input hold
floors, and the fast view's input slew limit at 24 ps).

Top
---

Stage times at 8 threads: synthesis 0.6 min, floorplan 1.4 min, placement 6.8 min, tree
13.4 min, global route 15.2 min, detailed route 71.5 min (20.0 GB, 0 violations after five
optimization passes), final report 4.2 min, then the ECO stage. Synthesis, floorplan and placement
gave the same databases as trial t5 of run skew-1 (sha1 sums agree), and the tree stage too; after
global routing every metric agrees and the database sums differ. The ECO stage, on the budget
views::

    [INFO FLW-0973] eco before, slow: setup -55.65 ps, hold 22.53 ps
    [INFO FLW-0973] eco before, fast: setup 91.15 ps, hold 2.33 ps
    [INFO FLW-0974] eco before: 48 setup and 0 hold endpoints, 15 slew, 0 capacitance and 0 fanout violations
    [INFO FLW-0971] eco: 254 swaps to SLVT for setup, 0 to RVT for hold, 9 to SLVT for slew, 0 cells kept by the guard
    [INFO FLW-0973] eco after the swaps, slow: setup 6.29 ps, hold 22.53 ps
    [INFO FLW-0974] eco after the swaps: 0 setup and 0 hold endpoints, 3 slew, 0 capacitance and 0 fanout violations

The three slew violations there are against the fast budget view's 24 ps; on the real views none
is over 30 ps, the nearest ``u_slice_se/req_data[0]`` at 28.70 ps. The per-corner final report
(``6_final_timing.rpt``) agrees with sign-off: slow setup +6.29 ps, fast hold +2.33 ps, no failing
endpoint.

Sign-off in ``make signoff`` (``-j 8``, 2,296 s)::

    FAIL  electrical   13 of 14 items passed, 183 s
            fail pending/slew/*/FF: nothing fails under the pending row sjf_top:electrical:slew/*/FF: remove the row
    FAIL  record       15 of 16 items passed, 0 s
            fail cell_area_um2: 6442.3, recorded as 6264.6 (within 125)
    SIGNOFF FAIL sjf_top (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed: setup +6.3 ps at SS, hold +2.3 ps at FF, port register skew 23.9 ps,
clock slew 36.6 ps, IR drop 0.884% (VSS), 291.0 mW with the slices, DRC, LVS, crossings, mutants
and coverage. The cell area grew by 177.7 um2 (2.8%) over release-6's. Counted by instance name in the two
final databases, the top has 726 more repair buffers, most of them from the slew repair on the
slice input nets (657 after placement in trial t5, against 82), and 536 more hold buffers, about
two thirds and one third of the added area; the logic cells are the same.

The top was also run with ``--release`` on this build. A first run, started before the slice's
own sign-off had written its result, failed ``levels`` (no run of the slice had judged its GDS
yet) and read the power without the slices (49.4 mW), both from the order of the runs. A second
run after the build (``-j 8``, ending 04:57) passed ``levels`` and ``power`` and failed only as
above::

    SIGNOFF FAIL sjf_top (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

Other steps and the own targets
-------------------------------

Scan shift through all chains, four-state, the memory test of all 36 macros with the planted
faults, the views read back and the integration notes' figures passed. The own target checks::

    PASS slvt_share: sjf_slice 16.9%, sjf_top 14.1%, design 16.0% SLVT (at most 28%)
    PASS slice_utilization: 54.08% of the 145.26 um core (cells 2983 um2, macros 8427 um2)
    PASS channel_width: widest plain channel 7.45 um (slice), 4.01 um (top), at most 12 um
    PASS scan_chains: 64 chains at the top (at most 64), 37 to 355 flops (at most 400)
    PASS reject_latency: 92 rejects, 6 to 6 cycles (at most 7, at least 50 samples)
    PASS ir_drop_sum: slice plus top VDD 0.956%, VSS 1.06% (at most 2% per rail)
    FAIL flat_timing: slow: setup 0.8 ps, hold 22.5 ps, through the slice pins setup 75.9 ps,
      hold 45.3 ps, 72 slice ports within budget; 4 slice ports over budget; fast: setup
      172.4 ps, hold -4.0 ps, through the slice pins setup 205.7 ps, hold 3.5 ps, 70 slice ports
      within budget; negative hold slack; 6 slice ports over budget
    FAIL clock_insertion_skew: clk insertion 517.8 ps, skew 100.6 ps, ring_clk insertion
      241.9 ps, skew 37.4 ps at the slow corner (at most 595 and 100 ps); over: clk skew 100.6 ps
    PASS memory_paths: filter read to response entry 19.4 ps; into the filter macro 62.1 ps

At the slow corner the top's flops now land at 417.2 to 517.8 ps (mean 446.3 ps) and the slices'
at 418.4 to 490.3 ps (means 406.0 to 407.2 ps). The slices sit inside the top's span, and the
spread over both levels is the top's own: ``u_rob_route.ahead_q`` at 417.2 ps against the gated
entries of ``g_receiver[6]`` at 517.8 ps, 0.6 ps over the limit. Run skew-1 estimated about 98 ps.

Flat timing meets setup (+0.8 ps at SS, where release-6 missed by 0.6 ps) and misses hold by
4.0 ps at FF, from ``scan_in[39]`` into ``g_receiver[7].u_receiver.write_q[1]``: the port's input
delay counts from the whole design's mean clock, 285.8 ps at FF, and that register's clock lands
at 333.5 ps. The top's own sign-off counts the same delay from its own mean and passes. The
slices' ``rsp_data`` miss their least budget of -20 ps at both corners, -69.1 to -79.8 ps at SS
and -36.1 to -48.6 ps at FF, as run skew-1 estimated (-68 to -82 ps): the receivers' gated entries
capture them 57 ps or more after a slice's mean clock, now that the top lands later. At FF
``u_slice_nw/test_req`` and ``req_ready`` come 4.4 and 4.3 ps under their least budget of 0. The
chain inputs, 1.0 and 4.6 ps under their least budget in release-6, are within it.

Against release-6
-----------------

==================================  =====================  =====================
Figure                              release-6              release-7
==================================  =====================  =====================
Top slew at the slice pins, FF      31.2 ps (limit 30)     28.7 ps
Top setup / hold (sign-off)         +5.2 / +3.2 ps         +6.3 / +2.3 ps
Skew over both levels, SS           116.9 ps               100.6 ps
Flat setup (SS) / hold (FF)         -0.6 / +3.2 ps         +0.8 / -4.0 ps
Slice ports over budget, SS / FF    1 / 2                  4 / 6
Top cell area                       6,264.6 um2            6,442.3 um2
Power with the slices               290.2 mW               291.0 mW
Wire length                         358,024 um             354,472 um
==================================  =====================  =====================

Gain
----

======================================  =============================  =============================
Figure                                  Release 1.2 (run release-5)    Release 1.3 (run release-7)
======================================  =============================  =============================
Top cells at synthesis                  40,049                         31,917
Top cell area after routing             7,319.5 um2                    6,442.3 um2
Spine width                             62.208 um                      43.308 um
Die area                                108,140 um2                    102,450 um2
Bench-workload power, with the slices   293.3 mW                       291.0 mW
======================================  =============================  =============================

What is left
------------

Release 1.3 is not signed off. After this run the stale pending row was removed and the record
of figures was taken from this build's layout (``signoff run signoff/sjf_top.toml --only
placement,size,constrained,routing --record`` on this build folder, in a clone of its commit:
cell area 6,442.3 um2 and wire length 354,472 um; the other figures were within their 2%), so
that a build of the same flow can pass both.
Flat timing and the skew over both levels stay in signoff/pending. Both come from the receivers'
gated entries: they land 57 ps or more after the slices' mean clock and set the top's latest
flops, so the top cannot move later to close the skew without moving the responses further past
their least budget, nor earlier without widening the skew again. Run skew-1 records the attempts
on those gates and the next step: delay on the response paths in the top, held to the least
budget by the flow, and the entries' gated clock brought closer to the free registers'.
