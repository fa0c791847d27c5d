Placement after the key-window rework
=====================================

Both levels placed with positive slack at the slow corner. The slice has +27.0 ps and the top
+23.1 ps, both with zero TNS::

    check_floorplan: core 146.34 x 146.34 um, cells 2607 um2, macros 8427 um2, utilization 51.5%
    check_floorplan: slow corner worst setup slack 27.0 ps, total negative slack 0.0 ps
    check_floorplan: core 357.05 x 298.89 um, cells 6406 um2, macros 88618 um2, utilization 89.0%
    check_floorplan: slow corner worst setup slack 23.1 ps, total negative slack 0.0 ps

The slice's worst path is the filter read cycle: the read data of ``u_filter_1`` (240 ps with
the 10% derate of a typical-only view), the bit select and AND, and the response entry. The
top's worst path runs from ``in_tkeep[0]`` at its 375 ps budget through the lane-valid AND and
the slice select into the ingress register.

The first slice view was written from the placed slice, whose clock net is not yet buffered,
and put 1.9 to 2.9 ns on its clock pin, so the top read -1,613 ps. The views are now written
after a stock clock tree, each corner in a session of its own, and show 300 to 400 ps of
insertion in the slow view.

Flat synthesis was kept after a comparison on one frozen copy of the RTL: the top's WNS was
+49.5 ps flat, +22.4 ps with hierarchical synthesis and +7.7 ps with the area script.

Cell counts at first synthesis, with ``QUEUE_DEPTH`` of 4:

=========  ========  =======  ==============
Level      Cells     Flops    Planned cells
=========  ========  =======  ==============
Slice      18,212    2,873    about 20,000
Top        40,057    8,040    about 18,000
All        112,905            about 98,000
=========  ========  =======  ==============

``QUEUE_DEPTH`` stays at 4. The cycle model gives 2.58 probe rows per cycle at a depth of 2,
below the 3.0 required, and 3.73 at 4, so 4 is the smallest depth that meets the throughput.
The design is 15% over the planned total because the top is over its estimate, as place-1
explains. Nothing was padded or cut.

Not run: hold repair, the post-tree timing repair, global routing, and the top's clock tree.
The slice's 51.5% at placement leaves about 535 um2 before 54%, against an expected 371 um2 of
hold buffers at the macro inputs.
