Build of commit cc06169 (release-5)
===================================

``make signoff`` in a fresh clone of commit cc06169 into an empty build folder, with nothing
done by hand, from 05:56 to 10:02 at 8 threads, ending without error: both levels SIGNOFF PASS
and every own check passed. Until 07:18 it shared the machine with the end of run
release-4; the slice's detailed route ran beside release-4's sign-off.

What changed since release-4
----------------------------

Commit cc06169 (run budget-1):

- The session that writes each corner's slice view also writes a budget view, whose input
  setup and hold are raised to the slice's port budgets; the top's place, route and ECO read the
  budget views, the top's sign-off, its own views and flat timing the real ones.
- The top's timing repair after the tree and at global routing no longer removes buffers.
- The chain pins of the north slices (``scan_in`` and ``scan_out`` 0 to 17) are on the north
  edge.

The slice's layout and views are release-4's (the same files); its budget views are new.

Slice
-----

Stage times at 8 threads (ORFS logs): synthesis 39 s, floorplan 72 s, placement 4.4 min, tree
2.5 min, global route 4.0 min, detailed route 24.0 min (12.2 GB, beside release-4's sign-off),
final report 2.3 min, then the ECO stage (the same swaps and port-hold buffers as release-3) and
the views. Sign-off in ``make signoff`` (760 s) and ``signoff run signoff/sjf_slice.toml
--release -j 4 --out build/signoff-runs/slice-release``::

    SIGNOFF PASS sjf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure is release-3's: setup +2.4 ps at SS, hold +1.6 ps at FF, 2,843.7 um2 of cells,
60.4 mW.

Top
---

Stage times at 8 threads: synthesis 2.0 min, floorplan 85 s, placement 8.0 min, tree 7.8 min,
global route 8.6 min, detailed route 71.9 min (22.6 GB), final report 4.4 min, then the ECO
stage. Global routing gave the same figures as trial 3 of run budget-1, which was built at 4
threads from the same inputs: +8.1 ps of setup and -3.8 ps of hold on the budget views, 52,445
instances, no slew or capacitance miss, no overflow. The ECO stage, on the budget views::

    [INFO FLW-0973] eco before, slow: setup 6.16 ps, hold 21.54 ps
    [INFO FLW-0973] eco before, fast: setup 115.67 ps, hold -17.69 ps
    [INFO FLW-0974] eco before: 0 setup and 24 hold endpoints, 0 slew, 0 capacitance and 0 fanout violations
    [INFO FLW-0971] eco: 0 swaps to SLVT for setup, 53 to RVT for hold, 0 to SLVT for slew, 112 cells kept by the guard
    [INFO FLW-0973] eco after the swaps, slow: setup 6.16 ps, hold 21.54 ps
    [INFO FLW-0973] eco after the swaps, fast: setup 115.67 ps, hold -8.85 ps
    [INFO FLW-0974] eco after the swaps: 0 setup and 13 hold endpoints, 0 slew, 0 capacitance and 0 fanout violations

The hold endpoints left are budget-view floors. The worst, ``scan_in[11]`` to
``u_slice_ne/scan_in[2]`` at -12.7 ps in the final report, starts at an input port, where the
floor is about 16 ps stricter than the budget (run budget-1); flat timing below puts that
input's earliest arrival 15.4 ps above its least budget.

Sign-off in ``make signoff`` (``-j 8``, 2,509 s)::

    SIGNOFF PASS sjf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... cell_area_um2=7319.5 wire_length_um=3.9853e+05 power_mw=293.27 period_ns=0.833
      setup_slack_ns=0.007772 hold_slack_ns=0.003647 ...

Setup +7.8 ps at SS (``out_tready`` to ``u_output.out_tdata[252]``), hold +3.6 ps at FF
(``g_receiver[7].u_receiver.entry_q[124]`` to ``u_output.out_tdata[7]``/SI), no pin over a
slew limit (release-4's miss at ``u_slice_ne/scan_in[0]`` is gone), port register skew 26.3 ps
(SS), clock slew 33.0 ps at TT, IR drop 0.762% (VDD) and 0.705% (VSS), 293.3 mW with the
slices. ``signoff run signoff/sjf_top.toml --release -j 4 --out build/signoff-runs/top-release``,
started once the top's views were written and run beside the rest of ``make signoff``
(4,727 s)::

    SIGNOFF PASS sjf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Other steps and the own targets
-------------------------------

Scan shift through all chains (slice 30 s, top 289 s), four-state (10 s, 66 s), the memory test
of all 36 macros with seven planted faults (473 s) and the views read back (147 s) passed. The
own target checks (150 s)::

    PASS slvt_share: sjf_slice 16.9%, sjf_top 8.3%, design 13.8% SLVT (at most 28%)
    PASS slice_utilization: 54.08% of the 145.26 um core (cells 2983 um2, macros 8427 um2)
    PASS channel_width: widest plain channel 7.45 um (slice), 4.01 um (top), at most 12 um
    PASS scan_chains: 64 chains at the top (at most 64), 37 to 355 flops (at most 400)
    PASS reject_latency: 92 rejects, 6 to 6 cycles (at most 7, at least 50 samples)
    PASS ir_drop_sum: slice plus top VDD 0.94%, VSS 0.886% (at most 2% per rail)
    PASS flat_timing: slow: setup 7.5 ps, hold 21.5 ps, through the slice pins setup 53.8 ps,
      hold 100.5 ps, 76 slice ports within budget; fast: setup 122.8 ps, hold 3.6 ps, through
      the slice pins setup 205.8 ps, hold 21.5 ps, 76 slice ports within budget
    PASS clock_insertion_skew: clk insertion 485.2 ps, skew 95.0 ps, ring_clk insertion
      231.4 ps, skew 11.8 ps at the slow corner (at most 595 and 100 ps)
    PASS memory_paths: filter read to response entry 19.4 ps; into the filter macro 62.1 ps

The layout pictures in runs/images are this build's.

Flat timing
-----------

``scripts/flat_timing.sh`` with ``FLAT_OUT`` set to a folder of its own, run once the top's ECO
stage had written its netlist and parasitics, gave the same figures as the run in ``make
targets`` above::

    PASS flat_timing slow: setup 7.5 ps, hold 21.5 ps, through the slice pins setup 53.8 ps,
      hold 100.5 ps, 76 slice ports within budget
    PASS flat_timing fast: setup 122.8 ps, hold 3.6 ps, through the slice pins setup 205.8 ps,
      hold 21.5 ps, 76 slice ports within budget

Every slice port is inside its budget at both corners. The ports nearest their limits:

======================================  ===========  ======================  ===========
Port                                    Corner       Used outside (ps)       Budget (ps)
======================================  ===========  ======================  ===========
Chain inputs, maximum                   SS           601.9 to 612.8          650
``rst_n``, maximum                      SS           282.2 to 341.4          380
Chain inputs, minimum                   FF           34.4 to 42.0            20
``rsp_ready``, minimum                  FF           10.1 to 23.5            -5
``req_data``, minimum                   FF           -9.8 to 4.0             -20
======================================  ===========  ======================  ===========

The northeast slice's chain inputs, 653.0 ps in release-4 and 601.9 ps here, gained 51 ps
from the north pins. At the slow corner the top's registers land at a mean of 399.0 ps and the
slices' at 401.6 to 402.5 ps (skew 95.0 ps); at the fast corner 282.1 ps against 295.4 to
296.1 ps, 13.6 ps early (release-4: 8.8 ps).
