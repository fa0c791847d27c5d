Release 1.1 build (release-3)
=============================

``make signoff`` in a fresh clone of commit 2336e87 into an empty build folder, with nothing
done by hand, from 22:05 to 02:11 at 8 threads. A first start at commit e4d8d7f was stopped on
purpose during the slice's ECO stage, when the ECO's swaps on clock buffers were found (run
tree-1), and its folder was cleared.

What changed since release-2
----------------------------

- Commit a5c13df: each threshold swap of the ECO stage is guarded by the other check's slack
  at the cell's output.
- Commit 2336e87: the ECO stage swaps only a path's data cells, never a cell that drives a clock
  net, and takes them in path order. The timer's path runs back through the clock tree to the
  clock port; release-1's ECO had swapped 11 of the top's tree buffers.

Everything else, and so every stage before the ECO stages, is as in release-2: the base stages'
figures below are those of release-2.

Slice
-----

Stage times at 8 threads (ORFS logs): synthesis 42 s, floorplan 80 s, placement 4.1 min, tree
2.2 min, global route 3.0 min, detailed route 18.5 min (12.2 GB), fill, merge and final report
2.7 min, then the ECO stage, whose final report took 1.6 min, and the views. The ECO stage::

    [INFO FLW-0973] eco before, slow: setup 0.99 ps, hold 19.57 ps
    [INFO FLW-0973] eco before, fast: setup 67.52 ps, hold -3.52 ps
    [INFO FLW-0971] eco: 12 swaps to SLVT for setup, 0 to RVT for hold, 0 to SLVT for slew, 24 cells kept by the guard
    [INFO FLW-0992] port hold: 2 buffers after input ports, 0 endpoints left
    [INFO FLW-0976] eco: 5 cells added, 0 moved or resized, 4 nets to route again
    [INFO FLW-0973] eco after, slow: setup 2.72 ps, hold 23.83 ps
    [INFO FLW-0973] eco after, fast: setup 67.53 ps, hold 1.78 ps
    [INFO FLW-0979] eco: no setup, hold, slew, capacitance or fanout violation left

Sign-off in ``make signoff`` (738 s) and ``signoff run signoff/sjf_slice.toml --release -j 4
--out build/signoff-runs/slice-release``, started once the slice's views were written::

    SIGNOFF PASS sjf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +2.4 ps at SS (``scan_in[0]`` to ``u_receiver_1.body_q[0][65]``/SI), hold +1.6 ps at FF
(``scan_in[3]``), port register skew 35.8 ps (SS) to 39.4 ps (FF) against 41.65 ps, clock slew
24.1 ps at TT, IR drop 0.177% (VDD) and 0.181% (VSS), power 60.4 mW, 2,843.7 um2 of cells: the
same figures as release-2.

Top
---

Stage times at 8 threads: synthesis 1.5 min, floorplan 68 s, placement 6.1 min, tree 6.4 min,
global route 6.7 min, detailed route 73.1 min (21.8 GB), fill, merge and final report 5.7 min,
then the ECO stage, whose merge and final report took 5.3 min. The base stages repeat release-2's; the ECO stage::

    [INFO FLW-0973] eco before, slow: setup -5.94 ps, hold 27.19 ps
    [INFO FLW-0973] eco before, fast: setup 130.58 ps, hold 2.18 ps
    [INFO FLW-0971] eco: 28 swaps to SLVT for setup, 3 to RVT for hold, 0 to SLVT for slew, 0 cells kept by the guard
    [INFO FLW-0973] eco after the swaps, slow: setup 5.37 ps, hold 27.19 ps
    [INFO FLW-0973] eco after the swaps, fast: setup 130.58 ps, hold 2.18 ps
    [INFO FLW-0977] eco: threshold swaps only, nothing routed again

Sign-off in ``make signoff`` (``-j 8``, 2,728 s)::

    SIGNOFF PASS sjf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... cell_area_um2=7215.2 wire_length_um=4.0007e+05 power_mw=291.58 period_ns=0.833
      setup_slack_ns=0.005374 hold_slack_ns=0.004641 ...

Setup +5.4 ps at SS (``u_key_window.view_q[23]`` to ``u_dispatch.req_data[537]``), hold +4.6 ps
at FF (``scan_in[62]`` to ``g_receiver[4].u_receiver.entry_q[116]``/SI), port register skew
28.7 ps (SS), clock slew 26.3 ps at TT, IR drop 0.762% (VDD) and 0.705% (VSS), power 291.6 mW
with the slices, levels pass on the slice's PASS. The guarded trial on release-2's top had read
+11.9 ps of setup; that trial had also swapped one clock-tree buffer, which this ECO no longer
may. ``signoff run signoff/sjf_top.toml --only slack --record`` then renewed the top's slack
figures in runs/signoff.csv from this build. The ``--release`` run of the top is described
below.

Other steps of ``make signoff``
-------------------------------

Scan shift through all chains (slice 32 s, top 320 s), four-state (8 s, 75 s), the memory test
of all 36 macros on the final netlists with one good run and seven planted faults, each named by
macro and address (534 s), and the views read back (156 s) passed. The own target checks
(165 s)::

    PASS slvt_share: sjf_slice 16.9%, sjf_top 6.9%, design 13.4% SLVT (at most 28%)
    PASS slice_utilization: 54.08% of the 145.26 um core (cells 2983 um2, macros 8427 um2)
    PASS channel_width: widest plain channel 7.45 um (slice), 4.01 um (top), at most 12 um
    PASS scan_chains: 64 chains at the top (at most 64), 37 to 355 flops (at most 400)
    PASS reject_latency: 92 rejects, 6 to 6 cycles (at most 7, at least 50 samples)
    PASS ir_drop_sum: slice plus top VDD 0.94%, VSS 0.886% (at most 2% per rail)
    FAIL flat_timing: slow: setup -25.2 ps, hold 27.2 ps, ... 2 slice ports over budget, such as
      u_slice_se/rst_n u_slice_sw/rst_n; fast: setup 117.8 ps, hold 5.3 ps, ... 2 slice ports
      over budget, such as u_slice_sw/rsp_ready u_slice_sw/scan_in_core
    PASS clock_insertion_skew: clk insertion 487.1 ps, skew 89.2 ps, ring_clk insertion
      241.3 ps, skew 17.8 ps at the slow corner (at most 595 and 100 ps)
    PASS memory_paths: filter read to response entry 19.4 ps; into the filter macro 62.1 ps

``make signoff`` therefore ended with an error at its last step, the target checks.

Flat timing
-----------

The clock shift of release-2 is gone: at the slow corner the top's registers land at a mean of
405.8 ps and the slices' at 402.7 to 404.2 ps, and the skew over both levels is 89.2 ps. At the
fast corner the top's mean is 279.1 ps against 296.5 to 298.0 ps (skew 99.3 ps; the limit is
judged at the slow corner).

Two endpoints miss setup at SS (-25.2 and -6.8 ps, 32 ps in all), both chain inputs of the
northeast slice fed straight from the top's ``scan_in[10]`` and ``scan_in[9]``. The top's own
timing on the slice's view gives the first +43.3 ps: the view holds one setup figure per pin,
taken at the slice's own input slew, and the top drives that pin at 340 ps over an unbuffered
wire. Commit 14b63d8 gives the views' inputs slew limits (run tree-1); it is not yet built to
the end.

Ports outside their budgets:

.. list-table::
   :header-rows: 1

   * - Port
     - Corner
     - Budget (ps)
     - Used (ps)
     - Flat slack of the path (ps)
   * - ``u_slice_se/rst_n``, maximum
     - SS
     - 380
     - 393.5
     - +36.7
   * - ``u_slice_sw/rst_n``, maximum
     - SS
     - 380
     - 388.4
     - +45.6
   * - ``u_slice_sw/rsp_ready``, minimum
     - FF
     - -5
     - -9.5
     - +30.8 (hold)
   * - ``u_slice_sw/scan_in_core``, minimum
     - FF
     - 20
     - 17.8
     - +25.5 (hold)

Each path meets timing flat; the budgets, which the slice's own sign-off assumes, are what is
exceeded. The top's flow does not see them (run tree-1, The budgets).

Release run
-----------

``signoff run signoff/sjf_top.toml --release -j 4 --out build/signoff-runs/top-release`` in the
same checkout, started once the top's views were written, beside ``make signoff``'s own sign-off
runs (82 minutes)::

    SIGNOFF PASS sjf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the slice's ``--release`` PASS above, both levels of release 1.1 (commit 2336e87) pass
``--release``.
