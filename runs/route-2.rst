Second routed slice and its ECO
===============================

The slice was built again with the fixes from route-1: stacked memory pairs 0.192 um apart, M5
straps every 2.7 um, BUFx6f memory clock buffers, an SLVT tree, 15 ps of setup margin in repair
and a tenth of each slew and capacitance limit in hand. Flow of commit 981a458 with the ECO
script of fb72109, RTL of 26be29a. The routing closed with no violations. The flow's own final
report read::

    finish report_wns   wns max -11.43
    finish report_tns   tns max -30.87

The misses were eight address paths into the chain and head memories, each behind hold buffers
that guard the memories' 50 ps hold time, and one hold path from ``scan_in[5]``. A first ECO
with new buffers and incremental routing stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_insert.count_q\[1\]$_SDFFE_PP0P_/QN' and net '_02279_' ... found route to 1 pins, expected 6

The routed database keeps no global routes, and routing them again did not give the repair what
it needs. The ECO stage now swaps thresholds alone, which keeps every footprint, wire and fill
cell::

    [INFO FLW-0971] eco: 46 swaps to SLVT for setup, 0 to RVT for hold
    worst slack max 12.83
    worst slack min -0.84

The hold path's cells are already RVT, the slowest threshold in use, so it stays.

Sign-off, ``signoff run signoff/sjf_slice.toml -j 4 --record``, slow corner unless named:

====================================  ================  ======================
Figure                                route-1           route-2 after the ECO
====================================  ================  ======================
Setup, ``func``                       -8.9 ps           +12.8 ps
Hold, ``func`` at FF                  +3.9 ps           -0.7 ps
Shift mode setup                      -4.1 ns           met
Router violations                     2                 0
IR drop, VDD                          0.64%             0.41% (limit 0.4%)
Clock latency, skew                   250 ps, 49 ps     220 ps, 63 ps
Port register skew                    33 ps             49 ps (limit 41.7 ps)
Cells, cell area                      21,602, 2,827     21,746, 2,830 um2
Utilization (own script)              53.20%            53.22%
Power, bench workload                 58.5 mW           59.6 mW
Mutants, coverage                     90%, 95%; 100%    90%, 95%; 100%
====================================  ================  ======================

The closer M5 straps and smaller memory buffers took the worst drop from 4.45 mV to 2.89 mV,
now at a leaf buffer of the register tree in the logic band west of the memories, still 0.013
points over the slice's share. The SLVT tree shortened the insertion by 30 ps but left eight
``u_insert.count_q`` registers, which drive port paths, 49 ps after the mean.

The scan shift simulation passed through all nine chains of the ECO netlist, and the four-state
simulation passed (``make gate-scan-slice gate-four-state-slice``).

The layout shows the logic gathered along the west edge, where the link pins are, and under the
memory row, with the southeast quarter of the core holding little but fill. The slice outline
is set again from this pass's routed area (see the plan's Sizes section).

The top
-------

The top was placed and routed on the slice's route-2 views before the slice's ECO, which swaps
thresholds inside the slice and leaves its pins and blockages as they were. Global routing had
no overflow and detailed routing closed with no violations. The flow's final report read
-15.75 ps of setup on 27 endpoints from the key window into the dispatch registers. While it
finished, the flow started the top again from synthesis, because the slice's views had been
written anew; that run was stopped, and the routed database was taken through the final report
and GDS by hand (``do-finish do-gds``). Its chain list matched the chains traced in the routed
database flop for flop.

The first sign-off of the routed top found seven clock nets without parasitics::

    fail SS: 7 of 51164 loaded nets have no or partial parasitics (unrouted or open?):
      clock_trunk_1, clock_slice_u_slice_nw, clock_trunk_2, clock_trunk_0, ...

Each trunk and slice-branch net had the name of the buffer that drives it, which a Verilog
netlist cannot hold, so the net was lost when the netlist was read. The clock hook now names
them apart, and the ECO stage renames any such net. The ECO then swapped 106 cells to SLVT for
setup and 2 net drivers for slew, which took the flow's setup from -15.75 ps to +0.01 ps.

The whole ``signoff run signoff/sjf_top.toml -j 8 --record`` on the ECO variant passed
placement, grid, structure, design, equivalence, coverage, macros, bench, parasitics, corners,
power, LVS, routing, constraints, exceptions, SDC, gate-level simulation and RTL checks. Its
misses:

====================================  =======================================================
Check                                 Figure
====================================  =======================================================
Setup, ``func``, SS                   -1.8 ps on 4 endpoints, ``out_tready`` into ``u_output``
Slew at FF                            33 pins, worst 334.6 ps against 320 ps (``net6174``,
                                      107 loads)
Port register skew, SS                691 of 870 over 41.7 ps from the mean, worst +59.6 ps
IR drop, VDD and VSS                  7.68% and 7.36% against 1.6%
Crossings                             seven crossings with no entry in the configuration
====================================  =======================================================

The crossings were the synchronized core reset into the slices and into the top's own test
handshake, and the tag-error and idle flags into their synchronizers. The configuration now
lists them by scheme, and ``signoff run signoff/sjf_top.toml --only crossings`` passes all
seven items on the same database.

The largest miss is the IR drop. The reorder-buffer banks drop 53.8 mV, and the slices 23 mV at
their centres, with 7,844 of 123,899 supply pins below 1.6%. The grid is fed over 14 M9 straps
25 um apart, and the banks join it only through the M4 to M5 vias of their halo grid.

Flat timing (``make flat-timing``, both levels' ECO netlists and every slice copy's parasitics)
gives -20.0 ps of setup at the slow corner through the slice pins and +9.3 ps of hold, and
+121.6 ps and +3.9 ps at the fast corner. The insertion delay over the flops of both levels is
499.8 ps, within 595 ps, but the skew is 138.1 ps: the top's registers see the clock from
361.7 to 499.8 ps and the slices' from 381.5 to 451.2 ps. The late top registers are those
behind the clock gates of the ingress and the key window at the north end of the spine, whose
gated trees were built apart from the tap's tree and add about 100 ps. Hanging the gates on a
tree of their own from the trunk was tried on the placed top and did not help, since that tree
was as deep as the one it replaced. The stock tree builder, given the whole clock, balanced the
gated branches to within 53 ps, but at 740 ps of insertion.

The scan shift simulation flushed all 64 chains of the routed top, and the four-state
simulation passed. A first four-state run, started while sign-off ran beside it, ended with an
empty log and failed; run again on its own it passed.

The top's run ended ``SIGNOFF FAIL`` with 23 checks passed, DRC and LVS among them, and failed
crossings, IR drop, slack, clock skew, slew and levels (the slice has no passing run yet). Its
pending rows were written while it ran, so the rows it read were still those of the first pass.
The top holds 50,682 placed cells with 7,438 um2 of cell area, and draws 288 mW in the bench
workload. Mutants: 90% of all and 75% of control mutants caught.

The own target checks (``make targets``) on this pass:

=====================  ====================================================================  =======
Target                 Result                                                                Verdict
=====================  ====================================================================  =======
SLVT share             slice 16.8%, top 6.6%, whole design 13.0%                             pass
Slice utilization      53.22% (2,970 um2 of cells, 8,427 um2 of macros, 146.34 um core)      pass
Plain channels         widest 7.67 um in the slice, 1.85 um between the slice rows            pass
Scan chains            64 chains of 37 to 355 flops, 19,528 flops                            pass
Reject latency         82 rejects, all 6 cycles                                              pass
IR drop, both levels   8.09% on VDD and 7.73% on VSS                                          fail
Insertion and skew     499.8 ps and 138.1 ps (flat, slow corner)                              fail
Flat timing            setup -20.0 ps (slow), 11 slice ports over budget                      fail
=====================  ====================================================================  =======

With the pending rows rewritten for this pass, the slice was run once more on the same database
(``signoff run signoff/sjf_slice.toml -j 8 --out build/signoff-runs/slice-pending-check``)::

    SIGNOFF OPEN sjf_slice (not signed off): 25 passed; open: ir, slack, clocks
