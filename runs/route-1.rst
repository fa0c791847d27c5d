First routed slice
==================

The slice went through the whole flow for the first time, with chains stitched after global
placement, memories on leaf buffers of their own and the constraints read again after the tree.
Flow of commit cff3ac7, RTL of 26be29a. The full ``signoff run`` on it gave nine passes, and
every real miss is listed below. Most other failures were pending rows that no longer fail.

====================================  =============  ===============================
Figure (sign-off, slow corner)        Result         Limit
====================================  =============  ===============================
Setup, ``func``                       -8.9 ps        0
Hold, ``func`` at FF                  +3.9 ps        0
Clock latency and skew, ``clk``       250 ps, 49 ps  (top target across both levels)
Port register skew                    33 ps          5% of the period
Cell area, utilization                2,827 um2,     54%
                                      53.2%
Router violations                     2              0
IR drop, VDD and VSS                  0.64%, 0.57%   0.4%
Power, bench workload                 58.5 mW        none
====================================  =============  ===============================

The router left two M4 spacing faults::

    fail rules/Metal_Spacing/M4: inst:u_filter_1.u_macro and u_filter_0.rdata[0] at 8.760 105.432 um,
      inst:u_head_1.u_macro and u_head_0.rdata[0] at 33.114 105.432 um

The upper macro of each stacked pair has its lowest pin 0.048 um above its edge, and the wire to
it lands within spacing of the lower macro's blockage. Stacked pairs now stand 0.192 um apart.

The worst drop was at the memories' own clock buffers and at leaf buffers in the channels, all
BUFx24 cells near the north edge of the core::

    Worstcase IR drop: 4.45e-03 V    Percentage drop  : 0.64 %
    memory_clock_buffer_3, VDD, M1, 127.71, 147.15, 0.695553

The current of one large buffer passes the via stacks from M2 to the M5 straps, which stood
5.4 um apart. The memories' buffers are now BUFx6f cells, and the M5 straps are 2.7 um apart.

The setup miss is an address of ``u_head_0`` after two hold buffers that guard the macro's
50 ps hold time. Repair now keeps 15 ps of setup in hand, because nothing repairs after routing.
The shift mode also failed by 4.1 ns on ``rst_n`` into the ring clock's reset synchronizer: the
crossing's mission-mode bound of 833 ps was applied to an input that may arrive 4.5 ns into the
shift cycle. In shift that crossing is now bounded by the shift cycle.

Eight pins at the fast corner had slews of 326 ps against the kit's 320 ps. Repair now leaves a
tenth of each slew and capacitance limit in hand.

The crossing check listed two crossings with no entry and found the last flop of chain 8 to be
a synchronizer's first stage, which then fed ``scan_out[8]``. The configuration now names each
crossing by scheme, and the stitch moves a non-synchronizer flop to the end of any chain that
would end on a first stage. The structure check's 32 unread inputs and one constant output are
the build-row field and dropped flag of port 1, which carries probes only, and are listed.

The slice's clock insertion of 250 ps is most of the 595 ps that the two levels share, so the
slice tree now uses SLVT buffers.
