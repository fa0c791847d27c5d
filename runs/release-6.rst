Build of commit a87f8db (release-6)
===================================

``make signoff`` in a fresh clone of commit a87f8db into an empty build folder, with nothing
done by hand, from 19:09 at 8 threads. It is the first build of release 1.3: the top's datapath
rebuilt in fewer cells (run area-1), the spine narrowed to 43.308 um (run spine-1), the budget
views' chain-input hold left at the real view's, and the integration notes' figures written by
scripts/doc_figures.py. Until 19:57 it shared the machine with trial t3 and a dry run of the
continuous-integration checks, and from 19:57 with a build of release 1.2's slice.

The slice signs off again. The top misses sign-off on two checks: one slice pin 1.2 ps over its
slew limit, and the record of figures, which this release moves on purpose. Release 1.3 is
therefore not signed off, and release 1.2 stays the signed-off release.

Slice
-----

Stage times at 8 threads: synthesis 29 s, floorplan 39 s, global placement 2.3 min, tree
2.4 min, global route 3.1 min, detailed route 18.4 min (12.8 GB), final report 1.9 min, then
the ECO stage and the views. Sign-off in ``make signoff``::

    SIGNOFF PASS sjf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals release 1.2's: setup +2.4 ps at SS, hold +1.6 ps at FF, 2,843.7 um2 of
cells, 60.4 mW, IR drop 0.181%.

The slice is release 1.2's. Its sources, constraints and flow scripts differ from commit
cc06169 only in lines that do not reach its layout or views: the report line of the ECO stage
(commit b8d3260), the keep attribute of rtl/common/sjf_reset_sync.sv, which the slice reads but
does not instantiate, and the budget views' chain-input hold. Release 1.2's slice was built again
from a clone of cc06169 at 8 threads beside this run, and its outputs compared with this run's:

=====================================  ==============================================
File (build/slice/views)               Against the build of cc06169
=====================================  ==============================================
``sjf_slice.gds``                      identical layout (KLayout's layout compare)
``sjf_slice.lef``, ``sjf_slice.v``     identical bytes
Liberty at three corners               identical bytes
``sjf_slice.spef``                     identical but for its date line
``scan_chains.txt``, both SDC files    identical bytes
Final netlist (``eco/6_final.v``)      identical but for source paths
Budget views                           differ by design: chain-input hold at the real view's
=====================================  ==============================================

Top
---

Stage times at 8 threads: synthesis 1.4 min, floorplan 1.1 min, placement 5.8 min, tree
8.0 min, global route 9.2 min, detailed route 69.2 min (19.1 GB, 0 violations after seven
optimization passes), final report 3.9 min, then the ECO stage. Synthesis, placement, the tree and
global routing gave the same databases as trial t3, built from the same commit at the same
thread count (the flow's sha1 sums agree): +7.5 ps of setup on the budget views, no hold, slew
or capacitance miss and no overflow at global routing, 43,668 instances. The ECO stage, on the
budget views::

    [INFO FLW-0973] eco before, slow: setup -20.59 ps, hold 22.55 ps
    [INFO FLW-0973] eco before, fast: setup 130.98 ps, hold -0.64 ps
    [INFO FLW-0974] eco before: 15 setup and 1 hold endpoints, 1 slew, 0 capacitance and 0 fanout violations
    [INFO FLW-0971] eco: 115 swaps to SLVT for setup, 19 to RVT for hold, 1 to SLVT for slew, 0 cells kept by the guard
    [INFO FLW-0973] eco after the swaps, slow: setup 5.21 ps, hold 22.55 ps
    [INFO FLW-0973] eco after the swaps, fast: setup 130.98 ps, hold 1.64 ps
    [INFO FLW-0974] eco after the swaps: 0 setup and 0 hold endpoints, 1 slew, 0 capacitance and 0 fanout violations

Sign-off in ``make signoff`` (``-j 8``, 2,151 s)::

    FAIL  electrical   11 of 13 items passed, 112 s
            fail slew/func/FF: 1 pins over; worst u_slice_se/req_data[33] 0.03121 ns (at most 0.03)
            fail slew/shift/FF: 1 pins over; worst u_slice_se/req_data[33] 0.03121 ns (at most 0.03)
    FAIL  record       9 of 16 items passed, 0 s
            fail cell_area_um2: 6264.6, recorded as 7215.2 (within 144)
            fail die_area_um2: 1.0245e+05, recorded as 1.0814e+05 (within 2.16e+03)
            fail synth_cells: 31917, recorded as 40049 (within 801)
    SIGNOFF FAIL sjf_top (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed: setup +5.2 ps at SS, hold +3.2 ps at FF, port register skew 19.4 ps,
clock slew 36.1 ps at TT, IR drop 0.779%, 290.2 mW with the slices, DRC and LVS clean, and the
crossings with the new entry for the slices' own reset synchronizers.

The slew miss is at a net from a BUFx5 in the slot between the slice rows to the southeast
slice's ``req_data[33]``, 31.2 ps at FF against the view's 30 ps. It was 1.35 ps inside the limit
at global routing, and detailed routing took the rest. The ECO's swap of that buffer to SLVT
did not close it, and the top's ECO swaps thresholds only.

The record check holds the main figures within 2% of runs/signoff.csv, which release 1.1
recorded. This release moves cell area, die area, synthesized cells, wire length and the
timed endpoints on purpose, so the figures were recorded from this build afterwards
(``signoff run signoff/sjf_top.toml --only placement,size,constrained,routing --record``),
and the next build is held to them.

Other steps and the own targets
-------------------------------

Scan shift through all chains, four-state, the memory test of all 36 macros with the planted
faults, the views read back and the integration notes' figures passed. The own target checks::

    PASS slvt_share: sjf_slice 16.9%, sjf_top 13.6%, design 15.9% SLVT (at most 28%)
    PASS slice_utilization: 54.08% of the 145.26 um core (cells 2983 um2, macros 8427 um2)
    PASS channel_width: widest plain channel 7.45 um (slice), 4.01 um (top), at most 12 um
    PASS scan_chains: 64 chains at the top (at most 64), 37 to 355 flops (at most 400)
    PASS reject_latency: 92 rejects, 6 to 6 cycles (at most 7, at least 50 samples)
    PASS ir_drop_sum: slice plus top VDD 0.957%, VSS 0.87% (at most 2% per rail)
    FAIL flat_timing: slow: setup -0.6 ps, hold 22.5 ps, through the slice pins setup 91.4 ps,
      hold 75.2 ps, 75 slice ports within budget; 1 slice ports over budget, such as
      u_slice_se/rsp_data; fast: setup 179.3 ps, hold 3.2 ps, through the slice pins setup
      200.2 ps, hold 8.5 ps, 74 slice ports within budget; 2 slice ports over budget, such as
      u_slice_nw/scan_in_core u_slice_sw/scan_in_core
    FAIL clock_insertion_skew: clk insertion 498.2 ps, skew 116.9 ps, ring_clk insertion
      231.6 ps, skew 34.0 ps at the slow corner (at most 595 and 100 ps); over: clk skew 116.9 ps
    PASS memory_paths: filter read to response entry 19.4 ps; into the filter macro 62.1 ps

At the slow corner the top's registers land at a mean of 396.2 ps, from 381.3 ps, and the
slices' at 407.8 to 414.5 ps, up to 498.2 ps; release 1.2 had 399.0 ps against 401.6 to 402.5 ps.
The slices' clock pins now sit later on the top's tree than the top's own registers, and the
spread over both levels grew from 95.0 to 116.9 ps. The chain inputs of the northwest and
southwest slices reach their first flops 15.4 and 19.0 ps after the slices' mean clock at FF,
under the least budget of 20 ps: the budget views of this commit left the chain inputs' hold at
the real view's, which the top then met with nothing to spare. The southeast slice's
``rsp_data`` uses more of the cycle outside the slice than its 500 ps, and flat setup is 0.6 ps
short there; the top now captures responses in gated queue entries (plan, Top datapath), and
this is the first build to time that capture against the budget.

The flow's own timing report
----------------------------

The stock final report reads the extracted parasitics once for both corners. On the budget
views it ends with 6 hold misses, the worst -3.10 ps from ``u_dispatch.req_data[230]`` to
``u_slice_nw``, where the ECO stage, which reads them for each corner, found none. Read for each
corner (flow/scripts/final_timing.tcl, run on this build's routed top afterwards), the budget
views give::

    slow setup: worst slack 5.21 ps, 0 failing endpoints
    slow hold: worst slack 22.55 ps, 0 failing endpoints
    fast setup: worst slack 130.98 ps, 0 failing endpoints
    fast hold: worst slack 1.64 ps, 0 failing endpoints

and sign-off, on the real views, +5.2 ps of setup and +3.2 ps of hold with no failing
endpoint. No path from one of the top's input ports fails any more (release-5: 13, the worst
-12.7 ps at ``scan_in[11]``). The top's ECO stage now writes this report as
``6_final_timing.rpt`` after the stock one. It was written into this build's report folder by
hand, after the run, and changed nothing else.

Attempts on the slew miss
-------------------------

Both were run on this build's databases after it ended, and neither is in the flow:

- A driver twice as strong (BUFx10) for the one net, followed by the ECO stage's incremental
  routing. The estimate showed no slew miss, but the router's first passes over the routed top
  found 428 and then 426 violations, at 9 minutes a pass, and the run was stopped.
- A slew margin of 35% in place of 25% at global routing, from trial t3's tree: 147 nets were
  buffered in place of 50, and the worst slew still had only 1.30 ps to spare (t3: 1.35 ps).

Gain
----

======================================  =============================  =============================
Figure                                  Release 1.2 (run release-5)    Release 1.3 (run release-6)
======================================  =============================  =============================
Top cells at synthesis                  40,049                         31,917
Top cell area after routing             7,319.5 um2                    6,264.6 um2
Spine width                             62.208 um                      43.308 um
Die area                                108,140 um2                    102,450 um2
Bench-workload power, with the slices   293.3 mW                       290.2 mW
======================================  =============================  =============================

Sign-off counts the top's cells without the four slices and four reorder-buffer banks, 31,917,
where the flow's synthesis report gives 31,925.

What is left
------------

Release 1.3 is not signed off. The top's slew miss, flat timing and the clock skew over both
levels stand in signoff/pending. Committed after this run and not yet built: the chain inputs'
hold floors in the budget views are back, 10 ps below release 1.2's to allow for the missing
reconvergence credit (their floor at ``scan_in[0]`` goes from 171.0 to 161.0 ps), and the
top's ECO stage writes the per-corner timing report. The slew miss, the skew over both levels
and the response capture's budget need a change and a trial before the next release build.
