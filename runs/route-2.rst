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
