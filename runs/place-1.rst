First placement of both levels
==============================

Both levels were taken through detailed placement at 833 ps with the scan flops swapped in. The
slice met setup with zero WNS. The top missed by 126 ps with 26 ns of TNS::

    detailed place report_wns
    wns max -126.30
    Startpoint: u_key_window.head_q[0]
    Endpoint: u_key_window.position_slice[0]

The worst paths ran through the key window's selection of the next four keys, which looked at
every buffered key of two beats in one cycle, and through the dispatch decision into tags and
occupancy counts. The key window was rebuilt to keep a registered view of the next four keys
prepared for every possible dispatch count, and the slice bits and lane compaction moved into
the ingress stage, one cycle ahead of the hash lanes. Run place-2 shows the result.

The top's synthesis gave 40,170 cells against the 18,000 of the plan. The main causes are the
eight response receivers of ``QUEUE_DEPTH + 4`` entries (2,752 flops), which the registered ready
loop needs, and the prepared one-hot structures that the dispatch and merge use for timing.
