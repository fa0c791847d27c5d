Runs
====

Each row is one run that decided something. Figures at placement are at the slow corner (SS,
0.63 V, 100 C) with ideal clocks, 5% derates and 25 ps of setup uncertainty, on estimated wire
parasitics. They rest on the typical-only views of the memories and, at the top, on the slice's
abstract, so they are estimates. Hold, global-route overflow and DRC are not measured before
routing, and the table says so.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - place-1
     - RTL of 6a3b2bd
     - sjf_slice
     - detailed placement
     - 0 (worst slack +27.0)
     - 0
     - not run
     - not run
     - not run
     - 18,212 cells at synthesis, 51.5% utilization
   * - place-1
     - uncommitted top RTL before 9319d63
     - sjf_top
     - detailed placement
     - -126.3
     - -26,116
     - not run
     - not run
     - not run
     - 40,170 cells at synthesis
   * - place-2
     - RTL of ce0d946
     - sjf_slice
     - clock tree (stock)
     - +27.0
     - 0
     - not run
     - not run
     - not run
     - 18,212 cells at synthesis; 2,607 um2 of cells and 8,427 um2 of macros in a 146.34 um square core, 51.5%
   * - place-2
     - RTL of ce0d946
     - sjf_top
     - detailed placement
     - +23.1
     - 0
     - not run
     - not run
     - not run
     - 40,057 cells at synthesis (8,040 flops); core 357.05 x 298.89 um
   * - route-1
     - flow of cff3ac7, RTL of 26be29a
     - sjf_slice
     - GDS, full sign-off
     - -8.9 (func, SS)
     - -9.4
     - +3.9 ps at FF
     - 0
     - 2 (M4 spacing at stacked macros)
     - 2,827 um2 of cells, 53.2%
   * - route-2
     - flow of 981a458, ECO of fb72109, RTL of 26be29a
     - sjf_slice
     - GDS after ECO, full sign-off
     - +12.8 (func, SS)
     - 0
     - -0.7 ps at FF, one scan input
     - 0
     - 0
     - 2,830 um2 of cells, 53.2%
   * - route-2
     - flow of 981a458, ECO of f18b338, RTL of 26be29a
     - sjf_top
     - GDS after ECO, full sign-off
     - -1.8 (func, SS)
     - -6.0
     - +3.1 ps at FF
     - 0
     - 0
     - 40,057 cells at synthesis; IR drop 7.7%
   * - route-3
     - working tree before c548626
     - sjf_slice
     - GDS after ECO, full sign-off
     - +10.8 (func, SS)
     - 0
     - -33.1 ps at FF, chain input
     - 0
     - 0
     - 2,872 um2 of cells, 21,733 um2 die; IR drop 0.64%
   * - route-3
     - working tree before c548626
     - sjf_top
     - global route; detailed route killed for memory
     - +10.2 (global route)
     - 0
     - not run
     - 0
     - not run
     - no routed figures
   * - release-1
     - 4b9ce76 (release 1.0)
     - sjf_slice
     - GDS after ECO, full sign-off
     - +12.5 (func, SS)
     - 0
     - -7.5 ps at FF, chain input
     - 0
     - 0
     - 2,849 um2 of cells, 21,733 um2 die; IR drop 0.17%
   * - release-1
     - 4b9ce76 (release 1.0)
     - sjf_top
     - GDS after ECO, full sign-off
     - +6.6 (func, SS)
     - 0
     - +5.7 ps at FF
     - 0
     - 0
     - 7,360 um2 of cells, 108,140 um2 die; IR drop 0.76%; one clock pin at 85 ps slew
   * - release-2
     - 9a6a867
     - sjf_slice
     - GDS after ECO, full sign-off with --release: SIGNOFF PASS
     - +2.4 (func, SS)
     - 0
     - +1.6 ps at FF
     - 0
     - 0
     - 2,844 um2 of cells, 21,733 um2 die; IR drop 0.18%
   * - release-2
     - 9a6a867 (release 1.0)
     - sjf_top
     - GDS after ECO, full sign-off: SIGNOFF FAIL on slack and record
     - -12.8 (func, SS)
     - 7 endpoints
     - -4.8 ps at FF, 5 endpoints
     - 0
     - 0
     - 7,215 um2 of cells, 108,140 um2 die; IR drop 0.76%; flat skew 109.8 ps
   * - release-2 trial
     - a5c13df (ECO stage only, on release-2's routed top)
     - sjf_top
     - ECO and final report; sign-off of slack, clocks, electrical, levels
     - +11.9 (func, SS)
     - 0
     - +4.5 ps
     - 0
     - not run
     - same cells as release-2
   * - tree-1
     - eaec5af with the view slew limits and the SLVT top tree (then 14b63d8)
     - sjf_top
     - global route, with release-3's slice views
     - +9.2 (after global route repair)
     - 0
     - not measured
     - 0
     - not run
     - 52,312 instances after global route; detailed route killed for memory
   * - release-3
     - 2336e87
     - sjf_slice
     - GDS after ECO, full sign-off and --release: SIGNOFF PASS
     - +2.4 (func, SS)
     - 0
     - +1.6 ps at FF
     - 0
     - 0
     - 2,844 um2 of cells, 21,733 um2 die; IR drop 0.18%
   * - release-3
     - 2336e87 (release 1.1)
     - sjf_top
     - GDS after ECO, full sign-off and --release: SIGNOFF PASS
     - +5.4 (func, SS)
     - 0
     - +4.6 ps at FF
     - 0
     - 0
     - 7,215 um2 of cells, 108,140 um2 die; IR drop 0.76%; flat setup -25.2 ps, skew 89.2 ps
   * - budget-1
     - 6672e77 plus the changes of cc06169, one at a time
     - sjf_top
     - global route, with release-3's slice and budget views; detailed route killed for memory
     - +8.1 (budget views, last trial)
     - 0
     - -3.8 ps at FF on a budget floor (about +35 on the real view)
     - 0
     - not run
     - 52,445 instances after global route, no slew miss
   * - release-4
     - 6672e77
     - sjf_slice
     - GDS after ECO, full sign-off and --release: SIGNOFF PASS
     - +2.4 (func, SS)
     - 0
     - +1.6 ps at FF
     - 0
     - 0
     - as release-3
   * - release-4
     - 6672e77
     - sjf_top
     - GDS after ECO, full sign-off: SIGNOFF FAIL (electrical, 0.35 ps of slew at one slice pin)
     - +5.3 (func, SS)
     - 0
     - +1.3 ps at FF
     - 0
     - 0
     - 7,313 um2 of cells; flat timing met at both corners, one slice port 3 ps over budget
   * - release-5
     - cc06169
     - sjf_slice
     - GDS after ECO, full sign-off and --release: SIGNOFF PASS
     - +2.4 (func, SS)
     - 0
     - +1.6 ps at FF
     - 0
     - 0
     - as release-3
   * - release-5
     - cc06169 (release 1.2)
     - sjf_top
     - GDS after ECO, full sign-off and --release: SIGNOFF PASS
     - +7.8 (func, SS)
     - 0
     - +3.6 ps at FF
     - 0
     - 0
     - 7,320 um2 of cells; flat timing met at both corners, every slice port within budget; skew 95.0 ps
   * - area-1
     - 5c9605a (trial t2, release 1.2's floorplan)
     - sjf_top
     - global route, with this pass's slice views and budget views
     - +10.6 (budget views)
     - 0
     - no violation at FF (budget views)
     - 0
     - not run
     - 31,925 cells at synthesis (release 1.2: 40,049); 43,639 instances after global route
   * - spine-1
     - 32,142-cell RTL before 5c9605a, spine 43.308 um
     - sjf_top
     - global route, placed on the slice's interface views
     - +10.0 (budget views)
     - 0
     - +8.7 ps at FF (budget views)
     - 0 (40.608 um: 27)
     - not run
     - 102,450 um2 die; 45,702 cells after global route; 7 slice pins over their slew limit
   * - release-6
     - a87f8db
     - sjf_slice
     - GDS after ECO, full sign-off: SIGNOFF PASS, release 1.2's slice file by file
     - +2.4 (func, SS)
     - 0
     - +1.6 ps at FF
     - 0
     - 0
     - as release-3
   * - release-6
     - a87f8db (release 1.3)
     - sjf_top
     - GDS after ECO, full sign-off: SIGNOFF FAIL (electrical, 1.2 ps of slew at one slice pin; record)
     - +5.2 (func, SS)
     - 0
     - +3.2 ps at FF
     - 0
     - 0
     - 6,265 um2 of cells, 102,450 um2 die; flat setup -0.6 ps, three slice ports over budget; skew 116.9 ps

   * - skew-1
     - ed65ecb (trial t5, release-6's floorplan)
     - sjf_top
     - global route, with release 1.2's slice and this commit's budget views
     - +10.0 (budget views)
     - 0
     - +10.0 ps (budget views)
     - 0
     - not run
     - 6,530 um2 of cells after global route; top registers 48.3 ps later at SS than release-6's; no slice pin over its slew limit on the real views

   * - release-7
     - ed65ecb (release 1.3)
     - sjf_slice
     - GDS after ECO, full sign-off: SIGNOFF PASS, release 1.2's slice file by file
     - +2.4 (func, SS)
     - 0
     - +1.6 ps at FF
     - 0
     - 0
     - as release-3
   * - release-7
     - ed65ecb (release 1.3)
     - sjf_top
     - GDS after ECO, full sign-off: SIGNOFF FAIL (electrical: a stale pending row; record: cell area), both renewed after the run
     - +6.3 (func, SS)
     - 0
     - +2.3 ps at FF
     - 0
     - 0
     - 6,442 um2 of cells; slice pins within their slew limit; flat setup +0.8 ps, hold -4.0 ps at FF, rsp_data past its least budget; skew 100.6 ps

   * - early-1
     - 4c32431 (trial, release-7's slice)
     - sjf_top
     - GDS after ECO and flat timing, built stage by stage; sign-off not run
     - +5.1 (flow's final report, SS)
     - 0
     - -1.2 ps at FF (a register-file input)
     - 0
     - 0
     - 6,637 um2 of cells (flow); every slice port within budget; flat setup -3.3 ps, hold -2.5 ps; skew 109.3 ps

   * - release-8
     - 8b7e7d2 (release 1.3)
     - sjf_slice
     - GDS after ECO, full sign-off: SIGNOFF PASS, also with ``--release``; release 1.2's slice file by file
     - +2.4 (func, SS)
     - 0
     - +1.6 ps at FF
     - 0
     - 0
     - as release-3
   * - release-8
     - 8b7e7d2 (release 1.3)
     - sjf_top
     - GDS after ECO, full sign-off: SIGNOFF PASS, also with ``--release``; release 1.3 signed off
     - +6.3 (func, SS)
     - 0
     - +2.3 ps at FF
     - 0
     - 0
     - release-7's build byte for byte; flat setup +0.8 ps, hold -4.0 ps at FF, rsp_data past its least budget; skew 100.6 ps
   * - capture-1 t1
     - e9b1629 before its second gate an entry (trial, release 1.2's slice)
     - sjf_top
     - global routing, then stopped
     - +7.0 (flow's report)
     - 0
     - repaired, not read
     - 0
     - not run
     - 6,548 um2 of cells; one receiver gate on a branch net, 116.4 ps of clock spread at SS
   * - capture-1 t2
     - 500ea7c with the placement density of 0.20 (trial, release 1.2's slice)
     - sjf_top
     - GDS after a swaps-only ECO, final timing, flat timing, full sign-off
     - +6.3 (func, SS)
     - 0
     - +5.0 ps at FF
     - 0
     - 0 (router)
     - 6,452 um2; skew over both levels 77.2 ps; flat +6.3 / +5.0 ps, one slice port over budget; full sign-off: 26 passed, clocks and electrical fail (levels and record as a probe)
   * - capture-1 t3
     - bd46dfd and 56a4e31 (trial, release 1.2's slice with new budget views)
     - sjf_top
     - tree stage, then stopped; its flow changes taken out
     - -89.7 (judge, SS)
     - not read
     - +9.2 ps at FF (judge)
     - not run
     - not run
     - placement diverged at 0.20 and 0.22; clock spread 79.8 ps at SS; ring pass-through paths infeasible under the output floors
   * - capture-1 ECO
     - release-8's routed top, flow of this record
     - sjf_top
     - ECO with buffering: routing stopped at 454 violations
     - +6.7 before routing
     - 0
     - +5.9 ps before routing
     - not run
     - 401 on routing again unchanged with the non-default rules, 0 without; 454 after the buffering ECO
     - not written
   * - capture-2 t4
     - e2dcaee (trial, release 1.2's slice with the new budget views)
     - sjf_top
     - global routing, judged; its detailed route killed for memory
     - +9.5 (flow's report)
     - 0
     - +10.0 ps (flow's report)
     - 0
     - not run
     - 6,363 um2 of cells; top's clock spread 67.0 ps at SS; every slice output within its least budget in the judge
   * - capture-2 ECO
     - t2's routed top, five probes of the buffering ECO
     - sjf_top
     - ECO with buffering: no probe routed clean
     - +6.3 before routing
     - 0
     - +5.0 ps before routing
     - not run
     - 1,968 to 12,652 violations when stopped; DRT-1231 at SDFHx1 SE pins
     - not written
   * - release-9
     - e2dcaee
     - sjf_slice
     - GDS after ECO, full sign-off: SIGNOFF PASS
     - +2.4 (func, SS)
     - 0
     - +1.6 ps at FF
     - 0
     - 0
     - release-8's slice byte for byte (GDS by strmcmp, SPEF but its date)
   * - release-9
     - e2dcaee
     - sjf_top
     - GDS after a swaps-only ECO, full sign-off: SIGNOFF FAIL on the record alone
     - +9.05 (func, SS)
     - 0
     - +2.39 ps at FF
     - 0
     - 0
     - 6,275 um2 (record 6,442, 2.6% off); flat +9.1 / +2.4 ps, all 76 slice ports within budget; skew 72.8 ps
   * - eco-1
     - release-9's routed top, the top's ECO in two rounds (flow after d733825)
     - sjf_top
     - GDS after buffering with every net routed again, then threshold swaps; SIGNOFF PASS
     - +13.17 (func, SS)
     - 0
     - +4.54 ps at FF (flow's report)
     - 0
     - 0 router violations
     - 6,280.4 um2; flat +13.2 / +4.9 ps, all 76 slice ports within budget; skew 71.9 ps
   * - eco-2
     - release-10's routed top, the top's ECO with kept wires (branch eco-keep-wires after 730854d)
     - sjf_top
     - final report after buffering with 65 nets routed again and every other wire kept, then a swap round with no swap; no GDS or sign-off
     - +9.04 (func, SS)
     - 0
     - +5.11 ps at FF (flow's report)
     - not measured
     - 0 router violations, no DRT-1231
     - 6,368.5 um2 standard cells in the flow's report (base 6,363.4)
   * - release-10
     - d733825 (release 1.4)
     - sjf_slice
     - GDS after ECO, full sign-off: SIGNOFF PASS, also with ``--release``
     - +2.4 (func, SS)
     - 0
     - +1.6 ps at FF
     - 0
     - 0
     - release-8's slice byte for byte (GDS by strmcmp, SPEF but its date)
   * - release-10
     - d733825 (release 1.4)
     - sjf_top
     - GDS after a swaps-only ECO, full sign-off: SIGNOFF PASS, also with ``--release``
     - +9.05 (func, SS)
     - 0
     - +2.39 ps at FF
     - 0
     - 0
     - 6,275 um2, release-9's top byte for byte (GDS by strmcmp); flat +9.1 / +2.4 ps, all 76 slice ports within budget; skew 72.8 ps

   * - spares-1
     - 43d2c45 (trial; top ECO from 3e3475e)
     - sjf_slice
     - GDS after ECO, full sign-off: every check passed but the record (cell area +2.6%), renewed in fdac0e2
     - +8.7 (func, SS)
     - 0
     - +0.56 ps at FF
     - 0
     - 0
     - 714 spares in 51 groups, 3.17% of 22,550 cells, 19.8 um; 54.45% utilization
   * - spares-1
     - 43d2c45 (trial; top ECO from 3e3475e)
     - sjf_top
     - detailed route (22,956 to 0 violations in 63 min); the ECO's route was cut off with the machine
     - -21.99 before the ECO (func, SS)
     - not kept
     - +3.14 ps at FF before the ECO
     - 0 at global route (M3 42.8%)
     - 0 after detailed route
     - 52 groups; no final result
   * - rehearsal-1
     - 3834aa6 on spares-1's slice
     - sjf_slice
     - metal-only patch of 4 spares, 12 nets routed among held wires, sign-off frozen, equiv, timing, routing, DRC, LVS: PASS
     - +8.74 (func, SS)
     - 0
     - +0.15 ps at FF
     - not applicable
     - 0
     - M1 to M4 and V1 to V3 changed; 0 kept nets moved
   * - release-11
     - d88e0aa (release 1.5, not built)
     - sjf_slice
     - GDS after the ECO that keeps wires, full sign-off with ``--release``: SIGNOFF PASS
     - +8.89 (func, SS)
     - 0
     - +0.41 ps at FF
     - 0
     - 0
     - 2,923.6 um2, 54.45% utilization, 714 spares
   * - release-11
     - d88e0aa (release 1.5, not built)
     - sjf_top
     - final report after detailed route (0 violations in six passes, 115 min); stopped in the ECO stage's detailed route (310 nets); no sign-off
     - -6.78 before the ECO (func, SS); +10.10 at global route
     - -23.88
     - +2.09 ps at FF before the ECO
     - 0 at global route (M3 42.1%)
     - 0 after detailed route
     - 31,788 cells at synthesis; 728 spares at global route, 21.8 um
   * - rehearsal-2
     - 2ec2066 on release-11's slice
     - sjf_slice
     - metal-only patch of 4 spares, 12 nets routed among held wires, sign-off frozen, equiv, timing, routing, DRC, LVS: PASS
     - +8.89 (func, SS)
     - 0
     - +0.41 ps at FF
     - not applicable
     - 0
     - M1 to M4 and V1 to V3 changed (scripts/gds_layers.py); 0 kept nets moved
   * - rehearsal-2
     - 2ec2066 on release-11's top before its ECO
     - sjf_top
     - metal-only patch of 4 spares, 13 nets routed among 40,935 held nets (0 router violations, 0 kept nets moved); the check found 10 corner spacings, second pass stopped; no sign-off
     - -6.78, unchanged (func, SS)
     - not measured
     - +2.09 ps at FF, unchanged
     - not applicable
     - 10 corner spacings after the first pass
     - the patch net crosses the reorder buffer's banks
   * - floorplan-1
     - 00295ae and 61880b9 (CI path, 4 threads)
     - sjf_top
     - legal placement on the placed slice's interface views, floorplan check: pass; a copy with u_slice_ne turned to MX fails with 11 findings
     - -99.8 at placement on the interface views, not judged
     - -2,034
     - not measured
     - not run
     - not run
     - 7,546 scan flops on 64 chains, 52 spare flops
   * - views-1
     - 2ff8a11 on the routed slice of the build after release-11
     - sjf_slice
     - slow and fast timing, budget and early views, before and after the views took the derates; no sign-off
     - +11.76 in the view session (func, SS)
     - not measured
     - not measured
     - not applicable
     - not applicable
     - setup and hold of the 888 pin checks up by 19.2 and 19.5 ps at the median at SS, 11.8 and 12.1 ps at FF
   * - release-12
     - 8e94fbd (release 1.5; slice views identical at 2ff8a11)
     - sjf_slice
     - GDS after ECO, sign-off with ``--release``: SIGNOFF PASS, 29 checks; release-11's slice figure for figure
     - +8.89 (func, SS)
     - 0
     - +0.41 ps at FF
     - 0
     - 0
     - 22,550 cells with 714 spares, 2,923.6 um2, 54.45% utilization
   * - release-12
     - 8e94fbd (release 1.5; make signoff of 2ff8a11 finished by hand)
     - sjf_top
     - GDS after the two-round ECO (310 nets routed again, 7 passes to 0), sign-off with ``--release``: SIGNOFF PASS, 30 checks; every own target check passed
     - +8.43 (func, SS)
     - 0
     - +5.13 ps at FF
     - 0 at global route (M3 42.09%)
     - 0
     - 6,340.9 um2; flat +8.4 / +5.1 ps, all 76 slice ports within budget; skew 76.0 ps

Records
-------

.. toctree::

   place-1
   place-2
   bench-1
   bench-2
   route-1
   route-2
   route-3
   release-1
   release-2
   tree-1
   release-3
   budget-1
   release-4
   release-5
   area-1
   spine-1
   release-6
   skew-1
   release-7
   early-1
   release-8
   capture-1
   capture-2
   release-9
   eco-1
   release-10
   eco-2
   spares-1
   rehearsal-1
   release-11
   rehearsal-2
   floorplan-1
   views-1
   release-12
