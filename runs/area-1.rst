Area recovery of the top (run area-1)
=====================================

Release 1.2's top synthesizes to 40,049 cells against the plan's estimate of about 18,000, and
the target of this run was 30,000 at most with the same function at the same clock. Each
variant below is the flow's own flat synthesis of the top (``make -C $FLOW_HOME ... synth`` with
``flow/top/config.mk``, ``RTL_DIR`` pointing at the variant), on the placed slice's interface
view, which counts the same cells as the real views within a few. Every kept variant holds
every cycle at the ports, the links and the reorder-buffer pins, so the bench's figures stay
those of release 1.2.

============================================================  =======  ============
Variant                                                       Cells    Change
============================================================  =======  ============
Release 1.2 RTL                                               40,057
Hash after the window select, one select per link             35,722   -4,335
Responses captured into queue entries, merge selects turned   32,669   -3,053
First and second positions formed after the view register     32,766   +97, dropped
Output beats written in place, read by a one-hot select       32,142   -527
Route read-ahead moved with the retire pointer                31,992   -150
Probe row read from its bank                                  31,877   -115
Reset synchronizers kept apart                                31,925   +48
============================================================  =======  ============

The last row is commit 5c9605a. Small edits move ABC's result by up to about 250 cells either
way, so the last three steps are within that spread of each other. By unit
(``scripts/unit_sizes.sh``) the top now holds 33,342 cells and 7,285 flops, against 41,662 and
8,119. The key window, dispatch, receivers and reorder-buffer route remain the largest units,
with 7,999, 6,701, 6,864 and 3,981 cells.

Attempts at the remaining 1,925 cells
-------------------------------------

Three further attempts did not reach 30,000:

1. ABC's area script (``ABC_AREA = 1``) on the second variant gave 39,129 cells against
   35,722 with the speed script, so the flow keeps the speed script.
2. Two beat slots in the key window in place of three would save one slot's 256 flops and a
   third of the window's selects. The bench's workload then gave 3.25 probe rows per cycle,
   below the 3.3 kept for this release, so the window keeps three slots.
3. The registered first and second positions of each slice were formed after the view
   register instead (row 4 above), and the link registers of dispatch were tried holding the
   inverse of their data, so that a flop's inverted output would drive the slice pin directly.
   The first added 97 cells. In a synthesis of dispatch alone the second saved 189 of 6,309
   cells, because the inverters moved to the flops' inputs, so neither was kept.

What limits the count is the storage that the links and the protocol need: 7,174 flops, a fifth
of the cells, almost all in the eight receivers of ``QUEUE_DEPTH + 4`` entries, the link
registers, the three beat slots, the ingress skid and the output queue. ASAP7's scan flops have
only an inverted output, which costs 1,859 inverters where a flop drives a pin or a wide select,
and ABC's buffering adds 2,750 buffers on the wide selects. The top therefore stays listed in
signoff/pending at 31,925 cells.

Trial t2
--------

Commit 5c9605a's RTL on release 1.2's floorplan, with the slice's views and budget views, to
global routing at 4 threads:

=========================  ==========================  ===================
Figure                     Release 1.2 (budget-1, 3)   Trial t2
=========================  ==========================  ===================
Instances at global route                                     52,445   43,639
Setup, budget views (ps)   +8.1                        +10.6
Hold, budget views (ps)    -3.8                        0 violations
Overflow                   0                           0
=========================  ==========================  ===================

The worst setup path runs from a window source register through three levels of select
buffering to the reorder-buffer row register of dispatch (``u_dispatch.rob_wdata[156]``). At the
tree, the clock hook moved the three output-queue gates, which had landed 81 to 83 ps after the
free registers, and the port step then left 1,390 port registers on ``clk`` at most 30.0 ps
from their mean of 472.4 ps.
