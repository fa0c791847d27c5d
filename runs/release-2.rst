Release 1.0 build, second attempt (release-2)
=============================================

``make signoff`` in a fresh clone of commit 9a6a867 into an empty build folder, with nothing
done by hand. Two earlier starts of this build were stopped on purpose during the slice's ECO
stage, and are described below; their folders were set aside and the release build began empty.

What release-1 left, and the fixes
----------------------------------

1. **Slice hold on a chain input.** Release-1 missed hold by 7.5 ps at FF from ``scan_in[0]`` to
   the SI pin of the first flop of chain 0, whose clock lands 38 ps after the mean against which
   the port's 20 ps minimum counts. Its setup slack at SS was 54.8 ps, so the miss was not
   setup-limited as first written. The resizer refused the buffer on its own estimate of the
   setup cost; with ``set_debug_level RSZ repair_hold 3`` on the release-1 database it listed
   the path and inserted nothing::

       [DEBUG RSZ-repair_hold]  scan_in[0] hold_slack=0.836/-7.465 setup_slack=54.845/61.168 fanouts=1

   The ECO stage now runs a second hold pass with no setup margin and a 2 ps hold margin, then,
   for hold misses left on paths from an input port, puts one BUFx2 at a time after the port
   (flow/scripts/port_hold.tcl), kept only while the timer leaves the endpoint 2 ps of setup.
   On the release-1 database that step met ``scan_in[0]`` at +3.4 ps hold and 31.3 ps setup.

2. **Top clock slew.** Release-1's top had one register at 85.3 ps clock slew against 60 ps:
   ``g_receiver[4].u_receiver.write_q[1]``, which the tree builder had hung on a leaf buffer
   89 um away (read from the tree stage's database). After the tree,
   flow/scripts/far_sinks.tcl moves every register more than 40 um from its leaf buffer to the
   nearest leaf buffer of the same tree. On release-1's tree it would have moved eight sinks;
   the slice's furthest sink was 26.6 um away, so none moves there.

3. **Slice budgets.** Flat timing of release-1 found six slice ports outside their budgets. The
   reset's maximum became 380 ps, the data ports' minimum -20 ps and the handshake inputs'
   minimum -5 ps, in the slice's constraints, its sign-off port entries, the flat timing script,
   doc/plan.rst and doc/integration.rst. The chain inputs keep their 20 ps minimum (doc/plan.rst,
   Budgets).

The two stopped starts
----------------------

- At commit 63ebc39 (fixes 2 and 3, and the second hold pass of fix 1) the slice's ECO left
  two chain inputs at -3.5 ps at FF: the second pass refused them too. The build was stopped
  there.
- At commit d4014cc (with the port step) the slice's ECO, also run on its own on the first
  start's routed slice, met ``scan_in[1]`` (-3.5 to +7.4 ps) but refused ``scan_in[0]``,
  since one buffer would have left 4.1 ps of setup against the 5 ps general ECO margin::

      [INFO FLW-0991] port hold: u_receiver_1.body_q[0][65]$_DFFE_PP_/SI from scan_in[0] left
        at -1.30 ps, since a buffer would leave setup 4.11 ps and hold 9.65 ps

  The port step got a setup margin of its own, 2 ps (commit 9a6a867), and the build was
  started again from empty.

Slice
-----

Stage times at 8 threads (ORFS logs): synthesis 37 s, floorplan 72 s, placement 3.7 min, tree
2.2 min, global route 3.3 min, detailed route 20.8 min, fill, merge and final report 2.8 min, then the
ECO stage. The base stages are those of the two stopped starts, bit for bit, since none of their
inputs changed. The ECO stage::

    [INFO FLW-0973] eco before, fast: setup 67.52 ps, hold -3.52 ps
    [INFO FLW-0990] port hold: buffer 1 after scan_in[1], u_receiver_1.arrival_data[21]$_DFF_P_/SI
      hold -3.52 to 7.40 ps, setup 10.09 ps
    [INFO FLW-0990] port hold: buffer 1 after scan_in[0], u_receiver_1.body_q[0][65]$_DFFE_PP_/SI
      hold -1.30 to 9.65 ps, setup 4.11 ps
    [INFO FLW-0976] eco: 5 cells added, 0 moved or resized, 4 nets to route again
    [INFO FLW-0973] eco after, slow: setup 2.72 ps, hold 23.83 ps
    [INFO FLW-0973] eco after, fast: setup 67.53 ps, hold 1.78 ps
    [INFO FLW-0979] eco: no setup, hold, slew, capacitance or fanout violation left

``signoff run signoff/sjf_slice.toml --release -j 4 --out build/signoff-runs/slice-release``,
started on the finished slice while the top was still being built::

    SIGNOFF PASS sjf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

====================  ==================  ==================
Slice figure          release-1           release-2
====================  ==================  ==================
Die area              21,733 um2          21,733 um2
Setup, SS             +12.5 ps            +2.4 ps
Hold, FF              -7.5 ps             +1.6 ps
Port register skew    37.2 ps             39.4 ps
Clock slew, TT        31.2 ps             24.1 ps
Clock skew            73 ps               72.3 ps
IR drop, VDD / VSS    0.173% / 0.174%     0.177% / 0.181%
Power                 60.4 mW             60.4 mW
Cell area             2,849 um2           2,844 um2
====================  ==================  ==================

The worst setup path is now the chain input that took the port buffer (``scan_in[0]`` to
``u_receiver_1.body_q[0][65]``, +2.4 ps at SS) and the worst hold path another chain input
(``scan_in[3]``, +1.6 ps at FF). Both margins are thin: they are what the 650 ps and 20 ps
chain budgets leave a first flop clocked about 45 ps after the mean.
