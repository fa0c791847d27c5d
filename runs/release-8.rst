Build of commit 8b7e7d2 (release-8)
===================================

``make signoff`` in a fresh clone of commit 8b7e7d2 into an empty build folder, with nothing
done by hand, from 05:19 to 09:34 at 8 threads (255 minutes). The commit is release-7's
flow (commit ed65ecb) with the two written records that failed release-7's top renewed: the
stale pending row of release-6's slew miss removed, and runs/signoff.csv holding release-7's
cell area and wire length. From 05:30 it shared the machine with trial early-1 at 8 threads,
whose detailed routing ran beside this build's (the trial's processes first in line for the
kernel's out-of-memory choice), so its tree, routing and sign-off stages took longer than
release-7's.

Both levels sign off, so **release 1.3 is signed off at commit 8b7e7d2**. Its own target checks
miss flat timing and the clock skew over both levels, as release-7 did; both stay in
signoff/pending, with the top's cell count.

Slice
-----

Stage times at 8 threads: synthesis 0.4 min, floorplan 1.4 min, placement 4.7 min, tree
2.4 min, global route 3.5 min, detailed route 21.2 min (13.0 GB), final report 3.3 min, then the
ECO stage and the views. Sign-off in ``make signoff`` (557 s)::

    SIGNOFF PASS sjf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +2.4 ps at SS, hold +1.6 ps at FF, IR drop 0.181%, 60.4 mW. The slice is release 1.2's:
its final netlist, LEF, the Liberty views at three corners and the budget views are identical
bytes to release-7's build (sha1 sums compared), which run release-7 had compared with release
1.2's commit cc06169 file by file.

Top
---

Stage times at 8 threads: synthesis 1.8 min, floorplan 1.5 min, placement 7.1 min, tree
14.3 min, global route 17.9 min, detailed route 81.7 min (20.2 GB), final report 4.7 min, then the
ECO stage and the views. The build repeats release-7's: the top's final netlist and its three
Liberty views and LEF are identical bytes, the SPEF differs only in its date line, and
``strmcmp`` finds the two GDS files equal. Sign-off in ``make signoff`` (``-j 8``, 1,962 s)::

    SIGNOFF PASS sjf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +6.3 ps at SS, hold +2.3 ps at FF, IR drop 0.884%, port register skew 23.9 ps, clock slew
36.6 ps, 290.9 mW with the slices, cell area 6,442.3 um2, wire length 354,472 um, DRC and LVS
clean. The record check passed all 16 figures.

The top was also run with ``--release`` on this build (``-j 8``, from 08:43 to 09:16), after the
slice's own sign-off had written its result and beside the build's own sign-off of the top::

    SIGNOFF PASS sjf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice was run with ``--release`` as well (``-j 6``, from 09:19 to 09:38)::

    SIGNOFF PASS sjf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Other steps and the own targets
-------------------------------

Scan shift through all chains at both levels, four-state at both levels, the memory test of all
36 macros with the planted faults (eight runs: no fault, and faults in two banks of the top's
reorder buffer and in a filter, two head and two chain macros of the slices, each named), the
views read back and the integration notes' figures passed. ``make signoff`` ends with
``missed: targets`` and exit 2, since two own target checks miss, as in release-7::

    PASS slvt_share: sjf_slice 16.9%, sjf_top 14.1%, design 16.0% SLVT (at most 28%)
    PASS slice_utilization: 54.08% of the 145.26 um core (cells 2983 um2, macros 8427 um2), target 54% within 1 point
    PASS channel_width: sjf_slice 18 gaps, widest plain channel 7.45 um (at most 12 um); sjf_top 8 gaps, widest plain channel 4.01 um (at most 12 um)
    PASS scan_chains: 64 chains at the top (at most 64), 37 to 355 flops (at most 400), 18702 flops in all; slice chains 9
    PASS reject_latency: 92 rejects, 6 to 6 cycles (at most 7, at least 50 samples)
    PASS ir_drop_sum: slice plus top VDD 0.956%, VSS 1.06% (at most 2% per rail)
    FAIL flat_timing: slow: setup 0.8 ps, hold 22.5 ps, through the slice pins setup 75.9 ps,
      hold 45.3 ps, 72 slice ports within budget; 4 slice ports over budget; fast: setup
      172.4 ps, hold -4.0 ps, through the slice pins setup 205.7 ps, hold 3.5 ps, 70 slice ports
      within budget; negative hold slack; 6 slice ports over budget
    FAIL clock_insertion_skew: clk insertion 517.8 ps, skew 100.6 ps, ring_clk insertion
      241.9 ps, skew 37.4 ps at the slow corner (at most 595 and 100 ps); over: clk skew 100.6 ps
    PASS memory_paths: filter read to response entry 19.4 ps; into the filter macro 62.1 ps

The two misses are release-7's to the tenth of a picosecond, since the databases are the same;
runs release-7 and skew-1 give their causes, and run early-1 the attempt made beside this
build. Both stay in signoff/pending with the top's cell count (31,925 at synthesis against
30,000).

Gain
----

======================================  =============================  =============================
Figure                                  Release 1.2 (run release-5)    Release 1.3 (run release-8)
======================================  =============================  =============================
Top cells at synthesis                  40,049                         31,917
Top cell area after routing             7,319.5 um2                    6,442.3 um2
Spine width                             62.208 um                      43.308 um
Die area                                108,140 um2                    102,450 um2
Bench-workload power, with the slices   293.3 mW                       290.9 mW
======================================  =============================  =============================

.. image:: images/sjf_top_route_release-8.png
   :width: 480
