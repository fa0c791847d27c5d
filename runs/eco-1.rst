The top's buffering ECO in two rounds (eco-1)
=============================================

Runs capture-1 and capture-2 left the top's ECO stage with threshold swaps alone: each buffering
ECO on a routed top kept the wires of the nets that the repair had not changed, and the detailed
router then either ended with hundreds to thousands of violations or stopped on a pin without an
access point (DRT-1231) on a net that the repair had not touched, in its second or third pass,
and began again from its first. This run routes every net again in detail instead, and takes the
timing that the new wires move with a second round of threshold swaps. It ran on run release-9's
routed top (the base variant, before its ECO stage), which release-10's build repeats checksum for
checksum, at 4 threads, with the flow of the working tree then based on commit d733825 and with
release-9's slice views. The change is in the flow as ``top-eco`` in flow/flow.mk and
``ECO_ROUTE_ALL`` in flow/scripts/eco_repair.tcl; no release is built with it yet.

What the router logs show
-------------------------

The slice's ECO of run release-9 added 5 cells and routed 4 nets again: the first pass ended at 36
violations, the third at 0. On the top, the ECOs of capture-1 and capture-2 routed 172 to 231
nets again and the first pass ended at 3,394 to 8,231 violations (19,019 where 9,325 more nets
were routed again), against 22,329 in the first pass of the top's own detailed route. In the logs
read (capture-1's ECO, release-9's own route and round 1 below), pin access ran for about 22,600
groups and found an access point for every standard-cell pin (``#stdCellPinNoAp = 0``). The
stops came later, in the second or third pass, which rip up the nets around each violation, at
the scan pins of SDFHx1 flops (SE and SI) on nets whose wires had been kept. The cause inside the
router was not found. What the logs show is that the slice's ECO, whose passes had tens of
violations, did not stop, that every top ECO with thousands did, and that round 1 below, with no
kept wire, did not.

Round 1: buffering, every net routed again
------------------------------------------

``eco_repair.tcl`` with ``ECO_ROUTE_ALL = 1``, from 22:07 to 23:51. The swaps first took the
routed top from -14.64 ps of setup at SS and -9.96 ps of hold at FF to +9.05 and -2.15 ps (79
swaps to SLVT, 31 to RVT, the same as release-9's swaps-only ECO). On the global routes,
``repair_design`` then put 49 buffers on 51 nets over the slew limit, and hold repair 11 buffers,
which left its estimate at +9.05 ps and +5.17 ps with no violation. Of the 41,130 nets, all were
routed again on the incremental global route: 92 minutes (peak 18.8 GB), passes of 22,422, 4,916,
4,730, 245, 18, 1, 1 and 0 violations, as a fresh route goes. On the new extraction, setup was
-14.24 ps at SS (13 endpoints, the worst at ``u_dispatch.req_data[919]``, and
``u_slice_ne/scan_in[0]`` at -11.0 ps), hold -0.45 ps at FF and three slice inputs over the
budget views' slew limit: the route moved every net's parasitics, and the repair's gain with them.

Round 2: threshold swaps on the new extraction
----------------------------------------------

``eco_repair.tcl`` with ``ECO_BUFFERING = 0`` on round 1's final database and SPEF, from 00:14 to
00:16, then the final report and GDS: 65 swaps to SLVT for setup, 4 to RVT for hold and 1 to SLVT
for slew, no wire changed. The top's own final report (budget views)::

    final timing: slow setup: worst slack 13.17 ps, 0 failing endpoints
    final timing: slow hold: worst slack 20.19 ps, 0 failing endpoints
    final timing: fast setup: worst slack 114.92 ps, 0 failing endpoints
    final timing: fast hold: worst slack 4.54 ps, 0 failing endpoints

Three slice inputs stay over the fast budget view's input slew limit of 24 ps, which is 0.8 of
the real view's 30 ps (``u_slice_sw/req_data[93]`` 26.06 ps, ``req_data[63]`` 24.25 ps,
``u_slice_ne/rsp_ready[0]`` 24.10 ps); a swap to SLVT on the driver is all the round may do.

On the result, with release-9's slice (``scripts/flat_timing.sh`` and ``scripts/targets/run.sh``
in a checkout whose build folder links release-9's slice and base top and this run's ECO)::

    PASS flat_timing: slow: setup 13.2 ps, hold 20.2 ps, through the slice pins setup 60.7 ps,
      hold 77.3 ps, 76 slice ports within budget; fast: setup 162.7 ps, hold 4.9 ps, through the
      slice pins setup 210.9 ps, hold 15.0 ps, 76 slice ports within budget
    PASS clock_insertion_skew: clk insertion 487.1 ps, skew 71.9 ps, ring_clk insertion 247.2 ps,
      skew 45.7 ps at the slow corner (at most 595 and 100 ps)
    PASS slvt_share: sjf_slice 16.9%, sjf_top 14.6%, design 16.2% SLVT (at most 28%)
    PASS channel_width, scan_chains, memory_paths (as in run release-9)

Sign-off of the result, ``signoff run signoff/sjf_top.toml -j 6`` in that checkout, with release-9's
slice and its own sign-off result (from 01:58 to 02:57)::

    SIGNOFF PASS sjf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +13.17 ps at SS, hold +4.89 ps at FF, IR drop 0.779% (VDD; VSS 0.689%), port register skew
19.4 ps (SS), clock slew 43.8 ps at TT, DRC and LVS clean, 291.9 mW with the slices, cell area
6,280.4 um2, wire length 355,260 um, 31,780 cells at synthesis, 33,434 timed endpoints; all 16
items of the record (renewed from run release-9) pass. An earlier run of the same checks
(``-j 4``, from 00:30 to 01:50) had failed levels and the record's power alone, since the
checkout's build folder then held no sign-off result of the slice, so that the slices' power was
left out (50.3 mW); with that result linked in, ``--only levels,power,record`` passed, and the
run above judged everything again.

Release-9's swaps-only ECO on the same database, for comparison: setup +9.05 ps and hold -2.15 ps
in the top's own final report (the two chain inputs of ``u_slice_ne`` under the budget views' 6 ps
hold margin), flat timing +9.1 and +2.4 ps, skew 72.8 ps.

Outcome
-------

A buffering ECO on the routed top ends clean and signed off when every net is routed again in
detail, and the top's own final report then agrees with flat timing and sign-off: no endpoint
fails in any of them. The detailed route is not incremental: it took 92 minutes at 4 threads here
(the top's own detailed route takes 58 at 8 in run release-10) and changes every wire, so that the buffering is only known to hold after a second round, which
may swap thresholds but not buffer. An ECO that keeps the unchanged wires, as the slice's does,
is still open on the top (signoff/pending, ``top_eco_buffering``). The flow's ``top-eco`` now runs
both rounds; this run's figures are at 4 threads, and the release build runs at 8.
The layout after round 2 is runs/images/sjf_top_route_eco-1.png.
