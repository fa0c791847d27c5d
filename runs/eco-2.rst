The top's ECO with the unchanged wires kept (eco-2)
===================================================

Runs capture-1 and capture-2 could not route the top's buffering ECO with the unchanged nets'
wires kept: the detailed router either stayed at hundreds to thousands of violations or stopped on
an SDFHx1 scan pin without an access point (DRT-1231), and run eco-1 therefore routes every net
again. This run finds two causes on release 1.4's routed top (run release-10, its base variant,
before the ECO stage) and routes the same ECO with every other wire kept. Every run used
``flow/scripts/eco_repair.tcl`` through the top's ORFS call of ``flow/flow.mk`` at 4 threads, in a
clone whose build folder links release-10's slice views, one detailed route at a time.

The unchanged top
-----------------

``eco-2/route_unchanged.tcl`` repeats the ECO stage's handling with nothing changed: fillers
removed, every wire detached, the global route and its incremental start, the cells locked around
``detailed_placement``, the incremental end, and every wire attached again with none destroyed.
The placement moved no cell, and the router's first pass found 64 violations (19 minutes, peak
18.7 GB; its second pass was stopped at 30% with the same count)::

    [INFO DRT-0199]   Number of violations = 64.
    Viol/Layer          M1     M2     M3
    Metal Spacing       14     49      1

In the ECO's first pass below, the violations that involve no new or rerouted net are again 64,
split 14, 49 and 1 over M1 to M3, and every one lies on one of the 29 clock nets that carry the
tree's non-default rule (double spacing): 57 against VDD or VSS, 4 against another kept net and 3
against an instance. Read back from the database, those wires break their own rule at the rails.
Run capture-1 saw the same on release 1.3's top (401 on M1 and M2, none with the rules taken off).
``eco-2/route_plain.tcl`` reads the routed database and routes one pass with nothing else done,
fill left in place: the same 64, all on those clock nets (``eco-2/unchanged_table.txt``, 19
minutes, peak 16.2 GB). The ECO stage's own handling therefore adds no violation.

The ECO's first pass
--------------------

The stage as committed before this run (``eco_repair.tcl`` of 730854d, ``DETAILED_ROUTE_END_ITERATION=0``)
made the same repair as run eco-1: 79 swaps to SLVT, 31 to RVT, 49 buffers on 51 nets over the
slew limit and 11 hold buffers, no cell moved or resized, 60 nets routed again and 60 new nets.
Its first pass ended at 591 violations (20 minutes, peak 19.0 GB). ``eco-2/drc_table.py`` sorts
the router's report by the nets' kind (``eco-2/first_pass_table.txt``)::

    nets in the violation      M1    M2    M3    M4    M5    M6    M7  cuts  total
    kept only                  14    49     1     0     0     0     0     0     64
    kept and new                4    32    76    28     4     0     8     5    157
    kept and rerouted           0    24   103    27    48     1    12    16    231
    new or rerouted only        0     6    47    33     9     2     4    38    139

The 527 violations beyond the unchanged top's 64 all involve a new or rerouted net, 238 of them
shorts against kept wires along the new routes (``net16169`` of a slew buffer alone has 73,
against 40 kept nets). The router lays the new nets in its first pass and clears such conflicts in
the next ones, as the attempt below shows.

The pins without access points
------------------------------

A search-repair worker takes in every pin that a net's wire ends on inside the worker, and
stops (DRT-1231) if none of that pin's access points lies inside. SDFHx1's SE and SI pins, and the
D pins of the DFFH family, are M2 bars up to 1 um long, and a kept wire often runs along such a
bar. Where a previous route split that wire exactly on a gcell line over the bar, and the pin's
access point lies on the other side of that line, a worker whose edge falls on that line sees
the wire's end but not the access point. Checked on the routed databases of the earlier probes
with ``eco_repair.tcl``'s test (preferred access point only, which the database keeps):

==========================  ===========================  ===========================================
Routed top                  Pins found by the test       Pins at which the earlier probes stopped
==========================  ===========================  ===========================================
release-8 (capture-1)       11                           req_data[539], [254], [615] SI: all found
trial t2 (capture-2)        6                            stored_data_q[86], [226] SE: both found
release-10                  5 (5 nets)                   (none run before this fix)
==========================  ===========================  ===========================================

For ``stored_data_q[86]``, for example, the scan enable's M2 wire ends at x = 167.580 um on the
bar, a gcell line (294 x 0.57 um), and the access point is at 168.561 um. Pin access itself is
the same in every route (578 unique instances and 16,383 access points on the unchanged top,
as in release-10's own route), so the hazard lies in the kept wires, not in pin access. The
earlier probes' retries destroyed one such net at a time and started again from the first pass,
where the next one stopped the router.

Fix and attempts
----------------

``eco_repair.tcl`` now takes the non-default rule off every kept clock net (sign-off's deck knows
no such rule) and routes again each net that the test finds, besides the changed ones.
``ECO_ROUTE_ALL = 1`` still routes every net again; ``top-eco`` in ``flow/flow.mk`` no longer sets it.

- Attempt 1, the rules taken off alone: stopped in its global route when the split wires were
  found, before the router ran. No figure.
- Attempt 2, both changes: 60 cells added, 65 nets routed again (60 changed and 5 split), 29
  kept clock nets without their rule. No stop::

      [INFO FLW-0976] eco: 60 cells added, 0 moved or resized, 65 nets to route again, 29 kept clock nets without their non-default rule
      [INFO DRT-0199]   Number of violations = 600.
      [INFO DRT-0199]   Number of violations = 33.
      [INFO DRT-0199]   Number of violations = 24.
      [INFO DRT-0199]   Number of violations = 1.
      [INFO DRT-0199]   Number of violations = 1.
      [INFO DRT-0199]   Number of violations = 0.
      [INFO FLW-0973] eco after, slow: setup 9.04 ps, hold 18.51 ps
      [INFO FLW-0973] eco after, fast: setup 115.70 ps, hold 5.11 ps
      [INFO FLW-0979] eco: no setup, hold, slew, capacitance or fanout violation left

  After the first pass every violation involved a new or rerouted net. ``eco-2/wire_sums.tcl`` and
  ``eco-2/kept_wires.py`` compare the wires with release-10's: of 41,065 kept nets, 41,051 are
  identical and 14 were moved by the router near the new nets, no clock net among them. Fill went
  back in 21,903 of the 22,006 places; fill goes in after routing in both flows, so it takes no
  part in the route.

==================================  ==============================  ==========================================
Figure, release-10's routed top     Every net routed (eco-1)        Changed nets routed (attempt 2)
==================================  ==============================  ==========================================
Nets routed in detail               41,130 and 60 new               65 and 60 new (14 kept moved)
Router passes                       22,422 to 0 in 8                600, 33, 24, 1, 1, 0
Detailed route                      92 minutes, peak 18.8 GB        42 minutes (9 of pin access), peak 18.8 GB
ECO stage                           104 minutes                     48 minutes
Setup at SS after extraction        -14.24 ps (13 endpoints)        +9.04 ps
Hold at FF after extraction         -0.45 ps                        +5.11 ps
Slew violations                     3                               0
==================================  ==============================  ==========================================

Run eco-1 ran on release-9's routed top, which release-10's repeats checksum for checksum.

Not checked
-----------

Attempt 2 went through the flow's final report and the top's own final timing (budget views)::

    final timing: slow setup: worst slack 9.04 ps, 0 failing endpoints
    final timing: slow hold: worst slack 18.51 ps, 0 failing endpoints
    final timing: fast setup: worst slack 115.70 ps, 0 failing endpoints
    final timing: fast hold: worst slack 5.11 ps, 0 failing endpoints

The threshold-swap round of ``top-eco`` on its extraction made no swap, and its final timing
reads the same. GDS, flat timing and sign-off were not run. The earlier probes' larger ECOs (172
to 231 nets on release-8's and trial t2's tops) were not run again with the fix. The test reads
only the preferred access point, which the database keeps; the router's full list was not read.
