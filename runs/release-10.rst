Release 1.4, commit d733825 (release-10)
========================================

``make signoff`` in a fresh clone of commit d733825 into an empty build folder, with nothing
done by hand, from 22:04 to 02:12 at 8 threads (248 minutes). The commit carries the RTL and
flow of run release-9 (commit e2dcaee) and the record renewed from that build. From 22:07 to
00:23 it shared the machine with the two rounds of run eco-1 at 4 threads, from 00:30 with that run's
sign-off, flat timing and target checks of its result (``-j 4`` and ``-j 6``), and from 02:13 with
``make check`` of the working tree at a lower priority.

**Both levels end SIGNOFF PASS**, also with ``--release``, and every own target check passes.
This is release 1.4.

The build repeats run release-9: every placement and routing stage's database at both levels has
the same checksum in the flow's log; the two synthesis steps of each level differ there only by
the clone's path in the netlists' source attributes (the netlists are equal with that path
replaced); the top's final netlist, its views at both corners, LEF, chain list and the slice's
views are identical bytes (``cmp``), each SPEF differs only in its date line, and ``strmcmp`` finds
the top's final GDS equal to release-9's.

Slice
-----

Stage times at 8 threads: synthesis 0.7 min, floorplan 1.4 min, placement 4.6 min, tree
2.1 min, global route 3.3 min, detailed route 21.7 min (12.6 GB), final report 2.2 min, then the
ECO stage and the views. Sign-off in ``make signoff``::

    SIGNOFF PASS sjf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and with ``--release`` on this build (``-j 4``, from 02:32 to 02:56, after the build had ended)::

    SIGNOFF PASS sjf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice is release 1.2's. Against release-8's build (which run release-7 had compared with
release 1.2's commit cc06169 file by file), its final netlist, the LEF, the Liberty views at three
corners, the view netlist, the chain list and both modes' constraints are identical bytes
(``cmp``), the SPEF differs only in its date line, and ``strmcmp`` finds the GDS views equal.

Top
---

Stage times at 8 threads: synthesis 1.9 min, floorplan 1.3 min, placement 7.4 min, tree
10.0 min, global route 13.6 min, detailed route 58.4 min (18.1 GB, 0 violations), final report
4.8 min, the ECO stage (threshold swaps only) 5.2 min, then the views. The ECO stage took the
routed top from -14.64 ps of setup at SS and -9.96 ps of hold at FF to +9.05 ps and -2.15 ps, with
79 swaps to SLVT and 31 to RVT, as in release-9. The two hold misses left in the top's own final
report are at ``u_slice_ne/scan_in[7]`` (-2.15 ps) and ``scan_in[0]`` (-0.19 ps), read against the
budget views, whose hold requirement at a slice input is the port's least budget plus a 6 ps
margin; flat timing puts that port 4.4 ps inside its least budget at FF, and sign-off, with the
slices' real views, passes hold. Sign-off in ``make signoff`` (``-j 8``)::

    SIGNOFF PASS sjf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +9.05 ps at SS, hold +2.39 ps at FF, IR drop 0.779% (VDD; VSS 0.689%), port register skew
18.8 ps (SS), clock slew 39.6 ps at TT, DRC and LVS clean, 291.9 mW with the slices, cell area
6,275.3 um2, wire length 355,280 um, 31,780 cells at synthesis by sign-off's count, 33,434 timed
endpoints; all 16 items of the record pass. The slice's own sign-off took 717 s and the top's
2,758 s.

The top was also run with ``--release`` on this build (``-j 4``, from 01:07 to 02:25, after the
slice's own sign-off had written its result and beside the build's own sign-off of the top)::

    SIGNOFF PASS sjf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Other steps and the own targets
-------------------------------

Scan shift through all chains at both levels, four-state at both levels, the memory test of all
36 macros on the final netlists with the 7 planted faults (two banks of the top's reorder buffer,
and filter, head and chain macros of the four slices), each named (658 s), the views read back, the
picture of the clock by group and the integration notes' figures passed. ``make signoff`` ended
with ``missed: none`` and exit 0. The integration notes' generated figures were written by that
last step from this build's reports. Every own target check passes::

    PASS slvt_share: sjf_slice 16.9%, sjf_top 14.5%, design 16.2% SLVT (at most 28%)
    PASS slice_utilization: 54.08% of the 145.26 um core (cells 2983 um2, macros 8427 um2), target 54% within 1 point
    PASS channel_width: sjf_slice 18 gaps, widest plain channel 7.45 um (at most 12 um); sjf_top 8 gaps, widest plain channel 4.01 um (at most 12 um)
    PASS scan_chains: 64 chains at the top (at most 64), 37 to 355 flops (at most 400), 19038 flops in all; slice chains 9
    PASS reject_latency: 92 rejects, 6 to 6 cycles (at most 7, at least 50 samples)
    PASS ir_drop_sum: slice plus top VDD 0.956%, VSS 0.87% (at most 2% per rail)
    PASS flat_timing: slow: setup 9.1 ps, hold 18.5 ps, through the slice pins setup 83.8 ps,
      hold 73.8 ps, 76 slice ports within budget; fast: setup 171.9 ps, hold 2.4 ps, through the
      slice pins setup 216.3 ps, hold 18.2 ps, 76 slice ports within budget
    PASS clock_insertion_skew: clk insertion 489.7 ps, skew 72.8 ps, ring_clk insertion 245.6 ps,
      skew 45.1 ps at the slow corner (at most 595 and 100 ps)
    PASS memory_paths: filter read to response entry 19.4 ps at u_responder_0.done_q[0]$_SDFFE_PN0P_/D; into the filter macro 62.1 ps at u_filter_1.u_macro/addr_in[6]

The bench workload ran at 3.37 probe rows per cycle (sign-off's goals check; at least 3.3 in
release 1.4), and the mutant and coverage checks kept their figures: slice 93.3% of all mutants
and 95% of the control mutants caught, top 93.3% and 90%, the top's survivors 2, 27, 90 and 100
as before; lines and branches 100% and 100% in the slice, 99.8% and 99.6% in the top.

The clock at SS by group over both levels (runs/images/clock_arrival_release-10.png, from the
build's ``make clock-picture``) and the layout (runs/images/sjf_top_route_release-10.png) are
those of run release-9.

Release figures
---------------

==========================================  ==================  ==================  ==================
Figure                                      Release 1.2         Release 1.3         Release 1.4
                                            (release-5)         (release-8)         (release-10)
==========================================  ==================  ==================  ==================
Clock skew over both levels, SS             95.0 ps             100.6 ps            72.8 ps
Clock insertion, SS                         485.2 ps            517.8 ps            489.7 ps
Flat timing, setup SS / hold FF             +7.5 / +3.6 ps      +0.8 / -4.0 ps      +9.1 / +2.4 ps
Slice ports within budget, SS and FF        76 and 76           72 and 70           76 and 76
Top cells at synthesis                      40,049              31,917              31,780
Top cell area after routing                 7,319.5 um2         6,442.3 um2         6,275.3 um2
Die area                                    108,140 um2         102,450 um2         102,450 um2
Slice                                       release 1.2's       release 1.2's       release 1.2's
Top sign-off                                PASS                PASS                PASS
==========================================  ==================  ==================  ==================

What is left open: the top's ECO stage swaps thresholds only (signoff/pending,
``top_eco_buffering``; run eco-1 buffers in two rounds, after this release); the top's cell count
(31,780 at synthesis, within the 32,500 that release 1.4 allows, against the 30,000 aimed at in
release 1.3); the difference between the top's own final report and flat timing at the two chain
inputs named above.
