The slices' least output budgets in the top's flow (early-1)
============================================================

Flat timing of run release-7 missed in two places that the top's own timing met: the slices'
``rsp_data`` came 49 to 60 ps past its least budget of -20 ps at the slow corner (16 to 29 ps at
the fast one), with ``u_slice_nw`` ``test_req`` and ``req_ready`` 4.4 and 4.3 ps under their least of
0 at FF, and ``scan_in[39]`` missed hold by 4.0 ps at FF. This run builds the top of commit
4c32431 (the code as in cfbc7f6), whose flow then held both in place and route by default
(doc/plan.rst, Slice ports: Early views, and The top's own chain inputs), on the slice of run
release-7. It is a trial: the
top was built stage by stage outside ``make signoff``, beside the build of run release-8.

Set-up
------

The slice's databases are release-7's, copied; that slice is release 1.2's file by file. Its view
sessions were run again with this commit's scripts at all three corners: the real and budget
views equal release-7's byte for byte, and the early views are new. The early view at the slow
corner caps ``rsp_data[0]``'s clock-to-output at 247.1 ps where the slice's own early arrival at
the pin is 361.3 ps, and ``test_req``'s at 226.0 ps against 362.7 ps; every output of the slice
has a cap, 1,414 table values in all at each corner. The least budgets read from the slice's
constraints are -20.0 ps for ``rsp_data`` and 0.0 ps for every other output, as written there.

A first check of OpenSTA's handling: with a second Liberty file of the slice read by
``read_liberty -corner C -min``, after the design is loaded, hold paths from a slice pin took the
second file's arc and setup paths the first file's, at both corners.

The writer's and the hook's guards were seen to fail once each, on a view without the output's
arc (FLW-0919) and on a missing early view (FLW-0925).

The top ran from synthesis at 8 threads. Synthesis, floorplan and global placement gave the
same databases as release-7 (sha1 sums agree; the netlist differs only in source paths).

Tree stage
----------

A first tree stage held every top input 25 ps longer, the stream inputs too. Hold repair then
left ``u_ingress.skid_data_q[3]`` at -38.0 ps against its 10 ps margin, and on placement
parasitics the stream inputs' hold buffers had taken setup into ``u_ingress.beat_data[16]``
24.2 ps short at the slow corner, since ``in_tdata`` reaches both. It was stopped; only the top's
own chains (inputs 36 to 63) keep the margin.

The second tree stage found 7,024 hold endpoints (release-7: 4,338), the added ones the
receivers' entries behind the slices' outputs, and inserted 2,683 hold buffers (2,622) to meet
every hold check with the 10 ps margin. Setup repair was release-7's to the cell (53 buffers,
210 resized).

Global routing
--------------

No overflow (M3 43.8% the fullest layer). Repair after routing: 146 slew violations and 230
buffers (release-7: 143 and 229), 300 setup endpoints (239) left at +0.86 ps worst against the
10 ps margin (``u_slice_se/scan_in[7]``, the budget view), and 2,340 hold endpoints (526) met
with the margin. Cell area 6,637.0 um2 (6,530.4), wire length 442,049 um (432,677).

Read on the global-routing parasitics with the early views (runs/early-1/judge.tcl), hold slack
through each slice's outputs, which is each output's distance from its least budget less the
2 ps margin:

=====================  ===========================  ===========================
Outputs                slow, worst of four slices    fast, worst of four slices
=====================  ===========================  ===========================
``rsp_data``           +16.8 ps (ne)                +2.3 ps (ne)
``rsp_valid``          +23.5 ps (sw)                +3.2 ps (nw)
``req_ready``          +42.3 ps (nw)                +10.8 ps (nw)
``test_req``           +29.9 ps (sw)                +10.6 ps (nw)
``test_done``          +30.5 ps (sw)                +12.8 ps (sw)
``scan_out``           +82.3 ps (ne)                +62.2 ps (ne)
=====================  ===========================  ===========================

With the margin, the top's own chain inputs had +1.0 ps of hold at FF, so at least 26 ps without
it, and the stream inputs +12.6 ps. Setup on the budget views was -0.1 ps at
``u_slice_se/scan_in[4]``.

Detailed routing, ECO and flat timing
-------------------------------------

Detailed routing ran beside the top's detailed routing of run release-8, with this run's processes
first in line for the kernel's out-of-memory choice; neither was stopped. It took 86.7 minutes
(20.9 GB) and ended with no violation after seven passes, as release-7's did. Wire length
361,919 um (release-7: 354,472, +2.1%). The ECO stage, on the budget views::

    [INFO FLW-0973] eco before, slow: setup -28.33 ps, hold 21.66 ps
    [INFO FLW-0973] eco before, fast: setup 93.14 ps, hold -1.20 ps
    [INFO FLW-0971] eco: 242 swaps to SLVT for setup, 0 to RVT for hold, 7 to SLVT for slew, 0 cells kept by the guard
    [INFO FLW-0973] eco after the swaps, slow: setup 5.11 ps, hold 21.66 ps
    [INFO FLW-0973] eco after the swaps, fast: setup 93.14 ps, hold -1.20 ps

The per-corner final report, with sign-off's constraints (runs/early-1/final_timing_excerpt.rpt),
agrees: slow setup +5.11 ps, fast hold -1.20 ps at ``u_rob_1.u_macro/wdata_in[5]``, a register-file
input behind ``u_dispatch.rob_wdata``, where release-7 had +2.33 ps as its worst. Sign-off was run
on this build afterwards for four checks only (``--only slack,electrical,clocks,corners``):
electrical, clocks and corners passed, and slack failed hold at FF in both modes by 1.2 ps at that
input, 1 of 15,604 endpoints::

    fail hold/func/FF: -0.001197 ns (at least 0), u_dispatch.rob_wdata[51]$_SDFF_PP0_/QN to u_rob_1.u_macro/wdata_in[5]; 1 of 15604 endpoints miss

Flat timing of both levels (``scripts/flat_timing.sh``; summaries in runs/early-1/):

================================  ==========================  ==========================
Figure                            release-7                   early-1
================================  ==========================  ==========================
Setup at SS                       +0.8 ps                     -3.3 ps, 8 endpoints
Hold at FF                        -4.0 ps                     -2.5 ps, 5 endpoints
Slice ports over budget, SS/FF    4 / 6                       0 / 0
Boundary hold at FF               +3.5 ps                     +17.9 ps
Clock skew over both levels, SS   100.6 ps                    109.3 ps
Top's registers, SS               417.2 to 517.8 ps           423.6 to 528.8 ps
================================  ==========================  ==========================

Every slice port is inside its budget at both corners, ``rsp_data`` among them. The misses left
are of other kinds:

- Setup at SS: ``u_output.read_q[1]`` to eight ``out_tdata`` bits, 0.2 to 3.3 ps short. Flat timing
  counts the output delay from the whole design's reference register, earlier than the top's own.
- Hold at FF: ``out_tready`` (twice), ``in_tvalid`` and ``in_tuser[0]``, 1.4 to 2.5 ps short, the
  stream inputs' side of the same reference, and ``u_dispatch.rob_wdata[51]`` into ``u_rob_1``,
  1.2 ps short, as in the top's own report.
- Skew: the receivers' gated entries, the latest registers, landed 11.0 ps later than in
  release-7, and the top's mean 6.1 ps later. Read after the run on the databases of this run and
  of release-8 (release-7's build), at the slow corner: after the tree stage and after global
  routing, on estimated parasitics, the clock arrives at ``g_receiver[6]``'s gates and entries at
  the same times to the tenth of a picosecond in both, so the tree's cells and places are the same.
  On the routed parasitics the gates' clock pins see it 10.9 ps later (420.2 against 409.3 ps),
  the lag growing down the path: 3.6 ps at ``clock_trunk_2``'s output, 4.6 ps at the tap's root
  buffer, 8.8 ps at the next level and 10.7 ps at the leaf buffer. The difference
  is in the clock nets' routed wires, with 2.1% more wire in all, not in the tree.

An ECO-only variant (``eco2``, not in the flow) gave the stream ports 10 ps of margin in the ECO's
constraints, inputs' hold and outputs' setup. It swapped four cells to RVT for hold, and flat
timing at FF then found the stream inputs at +0.6 ps and more and only the register-file input at
-1.2 ps; setup at ``out_tdata`` stayed at -3.3 ps, since the top's own timing left those paths more
than the margin.

Outcome
-------

The early views do what they were for: every slice output within its least budget at both
corners, for 1.6% more cell area. The build is not a release: its top misses hold by 1.2 ps in
its own final report, flat timing misses at the stream ports, and the skew over both levels grew.
The flow therefore keeps the code with ``EARLY_VIEWS=0`` by default (the commit of this record),
and release 1.3 is built without it. The next steps are a margin on the stream ports from the flow's
start (outputs' setup more than 10 ps, inputs' hold with the in_tdata setup limit in view), hold
buffering in the ECO stage for the last few picoseconds, and clock wiring that the added data
cells cannot lengthen (the receivers' entries lost their 11 ps in the routed clock nets).

.. image:: images/sjf_top_route_early-1.png
   :width: 480
