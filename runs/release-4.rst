Build of commit 6672e77 (release-4)
===================================

``make signoff`` in a fresh clone of commit 6672e77 into an empty build folder, with nothing
done by hand, from 03:08 to 07:18 at 8 threads. Trials of the top (run budget-1) ran beside it
at 4 to 6 threads, and the release build of commit cc06169 (run release-5) from 05:56.

What changed since release-3
----------------------------

- Commit 14b63d8: each timing view gives the slice's non-clock inputs a ``max_transition`` of
  the slowest input slew that the slice was timed with at that corner plus a fifth (55, 35 and
  30 ps at the slow, typical and fast corners), and the top's tree uses SLVT buffers with one
  more trunk buffer (run tree-1).

The slice's layout is release-3's; only its views changed.

Slice
-----

Stage times at 8 threads (ORFS logs): synthesis 42 s, floorplan 73 s, placement 3.8 min, tree
1.9 min, global route 2.9 min, detailed route 19.0 min (12.3 GB), final report 1.9 min, then the
ECO stage (the same swaps and port-hold buffers as release-3) and the views. Sign-off in
``make signoff`` (764 s) and ``signoff run signoff/sjf_slice.toml --release -j 4 --out
build/signoff-runs/slice-release``::

    SIGNOFF PASS sjf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure is release-3's: setup +2.4 ps at SS, hold +1.6 ps at FF, 2,843.7 um2 of cells,
60.4 mW.

Top
---

Stage times at 8 threads: synthesis 1.7 min, floorplan 89 s, placement 8.7 min, tree 8.7 min,
global route 10.1 min, detailed route 78.0 min (22.1 GB), final report 4.8 min, then the ECO
stage. At the tree stage, 3,019 hold buffers (release-3: 4,833). At global routing setup was
+9.2 ps and hold +10.0 ps on the flow's parasitics, with one pin over its new slew limit
(``u_slice_ne/scan_in[0]``, 36.7 ps against 30 ps at FF). The ECO stage::

    [INFO FLW-0973] eco before, slow: setup -18.51 ps, hold 26.52 ps
    [INFO FLW-0973] eco before, fast: setup 126.56 ps, hold 1.34 ps
    [INFO FLW-0974] eco before: 19 setup and 0 hold endpoints, 1 slew, 0 capacitance and 0 fanout violations
    [INFO FLW-0971] eco: 42 swaps to SLVT for setup, 1 to RVT for hold, 1 to SLVT for slew, 0 cells kept by the guard
    [INFO FLW-0973] eco after the swaps, slow: setup -571.19 ps, hold 26.52 ps
    [INFO FLW-0973] eco after the swaps, fast: setup -381.46 ps, hold 1.34 ps
    [INFO FLW-0974] eco after the swaps: 0 setup and 0 hold endpoints, 1 slew, 0 capacitance and 0 fanout violations

The two "after the swaps" setup figures contradict the count of 0 setup endpoints on the line
below them and the final report's +5.28 ps on re-extracted parasitics. A replay of the ECO
stage on this build's routed top traced them to the timer's worst-slack figure
(``sta::worst_slack_scene`` and ``report_worst_slack`` both read -571.19 ps after the swaps),
while ``report_checks -slack_max -100`` found no path and the worst clk path had +5.3 ps. The
ECO's report now takes each corner's worst slack from the timer's worst paths; on the same
replay its line after the swaps reads +5.28 ps (slow) and +126.56 ps (fast). The swaps
themselves never read that figure. Sign-off in ``make signoff`` (``-j 8``, 2,618 s)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 1 pins over; worst u_slice_ne/scan_in[0] 0.03035 ns (at most 0.03)
            fail slew/shift/FF: 1 pins over; worst u_slice_ne/scan_in[0] 0.03035 ns (at most 0.03)
    SIGNOFF FAIL sjf_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
    figures: ... cell_area_um2=7313.4 wire_length_um=4.0419e+05 power_mw=293.42 period_ns=0.833
      setup_slack_ns=0.005284 hold_slack_ns=0.001337 ...

The top misses sign-off by 0.35 ps of slew at one slice pin, against the limit that commit
14b63d8 put in the views. The ECO's swap of that net's driver to SLVT did not cure it: most of
the slew is the wire's. The pin is one of those that run budget-1 found stripped of their
buffers by the setup repair's buffer removal; commit cc06169 turns that removal off at the top.
Every other check passed: setup +5.3 ps at SS, hold +1.3 ps at FF, port register skew 28.4 ps,
clock slew 29.5 ps at TT, IR drop 0.763% (VDD) and 0.705% (VSS), 293.4 mW with the slices. No
``--release`` run of the top was made, since the full run already fails.

Other steps and the own targets
-------------------------------

Scan shift through all chains (slice 30 s, top 261 s), four-state (5 s, 53 s), the memory test
of all 36 macros with seven planted faults (430 s) and the views read back (129 s) passed. The
own target checks (153 s)::

    PASS slvt_share: sjf_slice 16.9%, sjf_top 8.6%, design 13.9% SLVT (at most 28%)
    PASS slice_utilization: 54.08% of the 145.26 um core (cells 2983 um2, macros 8427 um2)
    PASS channel_width: widest plain channel 7.45 um (slice), 4.01 um (top), at most 12 um
    PASS scan_chains: 64 chains at the top (at most 64), 37 to 355 flops (at most 400)
    PASS reject_latency: 92 rejects, 6 to 6 cycles (at most 7, at least 50 samples)
    PASS ir_drop_sum: slice plus top VDD 0.94%, VSS 0.886% (at most 2% per rail)
    FAIL flat_timing: slow: setup 5.3 ps, hold 26.5 ps, through the slice pins setup 30.7 ps,
      hold 79.4 ps, 75 slice ports within budget; 1 slice ports over budget, such as
      u_slice_ne/scan_in_core; fast: setup 119.9 ps, hold 1.3 ps, through the slice pins setup
      166.5 ps, hold 19.9 ps, 76 slice ports within budget
    PASS clock_insertion_skew: clk insertion 495.4 ps, skew 94.0 ps, ring_clk insertion
      242.6 ps, skew 20.2 ps at the slow corner (at most 595 and 100 ps)
    PASS memory_paths: filter read to response entry 19.4 ps; into the filter macro 62.1 ps

Flat timing
-----------

Both corners meet setup and hold: +5.3 ps and +26.5 ps at SS, +119.9 ps and +1.3 ps at FF.
Release-3's setup misses on the northeast slice's chain inputs (-25.2 ps) are gone with the
slew limits, and so are its four budget misses (the two resets and the fast-corner minimums of
``rsp_ready`` and ``scan_in_core``). One port is over its budget: the northeast slice's chain
inputs at the slow corner arrive up to 653.0 ps after that slice's mean clock arrival, against
650 ps, with 30.7 ps of setup left inside the slice. Commit cc06169 moves those chains' pins to
the north edge (run budget-1).

Clock arrivals. At the slow corner the top's registers land at a mean of 414.3 ps and the slices'
at 411.7 to 412.1 ps (skew 94.0 ps). At the fast corner the top's mean is 295.5 ps against
304.2 to 304.6 ps, 8.8 ps early, where release-3's was 18 ps early: the SLVT tree moved the two
corners together as run tree-1 expected.
