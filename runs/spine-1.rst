Narrower spine at the top (spine-1)
===================================

The top's die was 359.208 x 301.05 um (108,140 um2), and the spine between the west and east
slice columns was 62.208 um wide. The spine is now 43.308 um and the die 340.308 x 301.05 um
(102,450 um2, aspect 1.13). Only the die's width moved. The four slices, their orientations,
the banks back to back at the spine centre, the 4.01 um slot between the slice rows and the pin
rows are placed by flow/scripts/floorplan_top.tcl as before, from the new DIE_AREA and
CORE_AREA alone. The die is 2 x 1.08 um of margin, two 147.42 um slices and the spine wide, and
the spine is a whole number of sites (0.054 um).

Setup
-----

Four widths were built from one synthesis of the top's area-recovered RTL (32,142 cells) at 4
threads in a build folder of their own, with DIE_AREA and CORE_AREA given on the command line.
Placement timed the slices with the interface views of the placed slice of this pass, and the
tree and global routing with the routed slice's views and budget views of the same pass, run
from the placed databases with the ORFS ``do-cts`` and ``do-5_1_grt`` steps. A first tree stage
on the interface views stopped in hold repair at the buffer limit (RSZ-0060, -725 ps at
``u_slice_sw/req_data[85]``), since the placed slice has no clock tree, and is not counted.
Global placement of the 43.308 um spine diverged at a density addon of 0.2::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

and that width was placed again at 0.21, which the top's configuration now keeps.

Pins and grid
-------------

The north row holds 328 pins and the south row 390, on M5 every second track (0.096 um), so they
need 31.49 and 37.44 um. At 43.308 um both fit on one layer with 2.9 um to spare at each end of
the south row. FLW 933 now stops the floorplan when a pin row is longer than the spine, in place
of its former 40 um minimum, and the floorplan check holds the spine to 37.5 to 45 um.

The spine lost 18.9 um, seven M5 pitches of 2.7 um, so the first and last M5 straps stay 1.38
and 1.43 um inside the spine's edges, as before. The spine centre moved 9.45 um west, half an M5
pitch off its former phase, which only moves core straps outside the banks' own grid (bank and
1 um halo). Each bank's M4 to M6 grid is placed from the bank and did not change, and the 21
PDN-0110 warnings (no V4 on VSS at the east column's pins) are the same at 62.208 um. The die's
height is unchanged, so the M8 mesh is too. The M9 supply straps drop from 28 ``VDD`` and 29
``VSS`` to 27 of each, from the same first positions (8.48 and 5.28 um).

Trials at global routing
------------------------

====================  ==================  ===========  ============  ===========  ===========  ===========
Spine (um)            Die (um)            Area (um2)   Utilization   Overflow     Setup (ps)   Hold (ps)
====================  ==================  ===========  ============  ===========  ===========  ===========
62.208 (former)       359.208 x 301.05    108,140      32.1%         0 (3)        +11.9        +7.2
43.308 (chosen)       340.308 x 301.05    102,450      46.9%         0 (8)        +10.0        +8.7
40.608                337.608 x 301.05    101,637      50.2%         27 (30)      not reached  not reached
37.908                334.908 x 301.05    100,824      53.9%         about 200    not reached  not reached
====================  ==================  ===========  ============  ===========  ===========  ===========

Utilization is the top's cells at global placement over the core outside the macros
(GPL-0019). Overflow is the global router's final total, with its extra iterations in
parentheses. Setup is the worst at the slow corner and hold the worst at the fast corner, from
``report_checks`` after global routing on its parasitics, with the budget views.

At 43.308 um the worst setup path runs from ``in_tkeep[17]`` to ``u_ingress.beat_count[0]``
(slow corner) and the worst hold path from ``g_receiver[6].u_receiver.entry_q[136]`` to
``entry_q[50]`` (fast corner). The top there holds 45,702 cells of 6,579 um2 against 43,818 cells
of 6,351 um2 at 62.208 um, and 443,908 um of global routes against 445,846 um. Seven
``u_slice_ne/req_data`` pins are over the slow view's 55 ps slew limit after the stage's repair,
the worst ``req_data[76]`` at 72.1 ps, where 62.208 um left one pin over (``u_slice_sw/scan_in[0]``,
32.1 ps against 30 ps at the fast corner). Those wires pass the crowded lanes beside the banks,
and they are the first thing to watch in the detailed route.

At 40.608 um the router ended with::

    M3                529397        241153           45.55%             0 /  1 /  1
    M5                387557        135898           35.07%             0 /  2 / 21
    M7                266605         48198           18.08%             0 /  1 /  2
    Total            2268248        629727           27.76%             1 /  4 / 27
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing g-cell edge lay in one row along the south edge of the banks (y 133.4 to
135.1 um), vertical, in the lanes beside them, on the response receivers' ``rsp_data``, the
banks' read data and the request data to the slices. The banks and their halos take 14.16 um of
the spine's width, and their straps take the vertical tracks over them, so the wiring that crosses
the centre line from north to south has two lanes beside the banks: 13.2 um each at 40.608 um,
14.6 um at 43.308 um and 24.0 um at 62.208 um. At 37.908 um the overflow stayed between 200 and
290 through 30 extra iterations, the router gave up the clock nets' wide spacing, and the run
was stopped. Cell area sets no limit at these widths. Routing past the banks sets the width, and
the narrowest tried width that routes is 43.308 um.

.. image:: images/spine-1_41um_congestion.png

The picture is the spine centre at 40.608 um: the placement's estimated congestion (RUDY) and
the global router's overflow markers (crosses) at the banks' south edge. The trials' placed
layouts:

.. image:: images/spine-1_62um.png
.. image:: images/spine-1_43um.png
.. image:: images/spine-1_41um.png
.. image:: images/spine-1_38um.png

Checks
------

The floorplan check (flow/scripts/check_floorplan.tcl on the placed 43.308 um database, as
``make top-check`` runs it) passed::

    check_floorplan: core 338.15 x 298.89 um, cells 5558 um2, macros 87339 um2, utilization 91.9%
    check_floorplan: 64 scan chains, the longest of 355 flops
    check_floorplan: spine 43.31 um from 148.50 to 191.81, channel between slice rows 4.01 um
    check_floorplan: sjf_top passed

Its slack figure (-188.0 ps at the slow corner) is taken at placement on the placed slice's
views, with ideal clocks. It also passed at 40.608 and 37.908 um. Not run: detailed routing, the static IR drop (the flow
gives no estimate before its final report) and DRC of the grid.
