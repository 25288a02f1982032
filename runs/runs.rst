Runs
====

One row a run that reached a stage worth recording. Slack is setup at the
slow corner in func mode (``scan_en`` held low), with placement parasitics
at placement and global-route parasitics at the trial route. Hold is not
judged before the clock tree. Area is standard-cell area in um².

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - trial-1
     - ``cce_bank``
     - placement, trial global route
     - 0.0 placed, -231.8 routed
     - 0 placed, -733 routed
     - not run
     - 12,617
     - not run
     - 3,112 (52.4%)
     - ``trial_placement.rst``
   * - trial-1
     - ``cce_rx``
     - placement, trial global route
     - 0.0 placed, -159.0 routed
     - 0 placed, -159 routed
     - not run
     - 28,026
     - not run
     - 2,892 (52.1%)
     - ``trial_placement.rst``
   * - trial-1
     - ``cce_top``
     - placement on partition views; trial route stopped
     - 0.0 placed
     - 0 placed
     - not run
     - not run
     - not run
     - 20,388 cells (10.9%)
     - ``trial_placement.rst``
   * - trial-2
     - ``cce_bank``
     - placement, trial global route
     - 0.0 placed, -155.7 routed
     - 0 placed, -156 routed
     - not run
     - 20,131
     - not run
     - 3,095 (52.1%)
     - ``floorplan_redraw.rst``
   * - trial-2
     - ``cce_rx``
     - placement, trial global route
     - 0.0 placed, 0.0 routed
     - 0
     - not run
     - 834
     - not run
     - 2,860 (51.5%)
     - ``floorplan_redraw.rst``
   * - trial-3
     - ``cce_bank``
     - placement, trial global route
     - 0.0 placed, 0.0 routed
     - 0
     - not run
     - 0
     - not run
     - 2,931 (49.3%)
     - ``floorplan_redraw.rst``
   * - trial-3
     - ``cce_rx``
     - placement, trial global route
     - 0.0 placed, 0.0 routed
     - 0
     - not run
     - 60
     - not run
     - 2,860 (51.5%)
     - ``floorplan_redraw.rst``
   * - trial-3
     - ``cce_top``
     - placement on partition placement views
     - -0.3 placed
     - -0.3 placed
     - not run
     - not finished
     - not run
     - 21,539 cells (11.4%)
     - ``floorplan_redraw.rst``
   * - route-1
     - ``cce_bank``
     - clock tree, global route, detailed route stopped
     - not judged
     - not judged
     - repaired after the tree, 732 buffers
     - 20 at the channel mouths, then 0
     - stopped (DRT-0255)
     - not judged
     - ``floorplan_redraw.rst``
   * - trial-4
     - ``cce_bank``
     - placement, trial global route (flipped SRAMs on tracks)
     - 0.0 placed, 0.0 routed
     - 0
     - not run
     - 0
     - not run
     - 2,932 (49.3%)
     - ``floorplan_redraw.rst``
   * - trial-4
     - ``cce_rx``
     - placement, trial global route (flipped SRAMs on tracks)
     - 0.0 placed, 0.0 routed
     - 0
     - not run
     - 0
     - not run
     - 2,849 (51.3%)
     - ``floorplan_redraw.rst``
   * - trial-3
     - ``cce_top``
     - trial global route, 30 rounds, 1 h 35 min
     - -721.0 routed (flow mode)
     - not judged
     - not run
     - 5,177
     - not run
     - 21,539 cells
     - ``floorplan_redraw.rst``
   * - trial-4
     - ``cce_top``
     - placement on partition placement views, partitions on the 2.16 um grid
     - -44.4 placed
     - not judged
     - not run
     - trial route not finished
     - not run
     - 21,780 cells (11.5%)
     - ``floorplan_redraw.rst``
   * - trial-4
     - ``cce_top``
     - trial global route, 30 rounds, about 2 h
     - -772.9 routed
     - -67,439 routed
     - not run
     - 5,302
     - not run
     - 21,780 cells
     - ``route_2.rst``
   * - trial-5
     - ``cce_top``
     - placement and trial global route, fabric receive ports without top buffers
     - -42.8 placed, -567.6 routed
     - -57 placed, -32,509 routed
     - not run
     - 21
     - not run
     - 21,509 cells (11.4%)
     - ``route_2.rst``
   * - route-2
     - ``cce_bank``
     - clock tree, global route, detailed route
     - not judged
     - not judged
     - repaired after the tree, 323 buffers
     - 0
     - see ``route_2.rst``
     - not judged
     - ``route_2.rst``
   * - route-2
     - ``cce_rx``
     - clock tree, global route; stopped in the repair after global route (DPL-0036)
     - not judged
     - not judged
     - repaired after the tree, 663 buffers
     - 1,122 after 30 rounds
     - not run
     - not judged
     - ``route_2.rst``
   * - route-2, scratch
     - ``cce_rx`` at 96.12 x 137.16 um
     - placement, clock tree, global route
     - not judged
     - not judged
     - repaired after the tree, 184 buffers
     - 2,896 after 30 rounds
     - not run
     - not judged
     - ``route_2.rst``
   * - route-2, scratch
     - ``cce_rx`` at 104.76 x 126.36 um
     - placement, clock tree, global route
     - not judged
     - not judged
     - repaired after the tree, 688 buffers
     - 72 after 30 rounds
     - not run
     - not judged
     - ``route_2.rst``
   * - route-3
     - ``cce_bank``
     - clock tree to GDS, sign-off (first)
     - +38.6 (sign-off, every mode and corner)
     - 0
     - +5.1 ps; 323 buffers after the tree
     - 0 (43.9%)
     - 0 (router); sign-off drc passed
     - 3,109 (52.3%)
     - ``route_3.rst``
   * - route-3
     - ``cce_bank``
     - clock tree to GDS, sign-off (channel M3 pairs, ICGx5 gates)
     - +18.7 (sign-off, every mode and corner)
     - 0
     - +7.7 ps
     - 0 (43.9%)
     - 0 (router); sign-off drc passed
     - 3,118 (53.2%)
     - ``route_3.rst``
   * - route-3
     - ``cce_bank``
     - clock tree to detailed route (M5 channel pair, trees kept)
     - not judged
     - not judged
     - not judged
     - 0 (44.1%)
     - 0 (router)
     - not judged
     - ``route_3.rst``
   * - route-3
     - ``cce_rx``
     - clock tree, global route, detailed route stopped after 3 passes
     - not judged
     - not judged
     - 395 buffers after the tree, 400 at global route
     - 67 (46.4%)
     - 26,372, 16,742, 16,972 (not converging)
     - not judged
     - ``route_3.rst``
   * - route-3, scratch
     - ``cce_top`` on the 309.10 um die
     - placement, clock tree, global route (30 rounds stopped)
     - -100.4 placed; 0.0 with the registered in-flight mask
     - 0 placed
     - 236 buffers after the tree
     - about 1,000 after 20 rounds (former bus merge)
     - not run
     - 2,380 placed
     - ``route_3.rst``
   * - route-4
     - ``cce_bank``
     - clock tree to GDS and sign-off (fourth route: port registers on scan paths, scan_in buffers)
     - +45.0 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0 (44.1%)
     - 0 (router and deck)
     - 3,125
     - ``route_4.rst``
   * - route-4
     - ``cce_bank``
     - clock tree to GDS and sign-off (fifth route: scan ports keep their nets), SIGNOFF PASS
     - +45.0 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0 (44.1%)
     - 0 after 8 passes; deck 0
     - 3,125
     - ``route_4.rst``
   * - route-4
     - ``cce_rx``
     - read select columns, clock tree, global route (stopped)
     - not judged
     - not judged
     - not judged
     - 1,615 (53.7%)
     - not run
     - not judged
     - ``route_4.rst``
   * - route-4
     - ``cce_rx``
     - columns and escape lanes, clock tree to GDS (route limited to four passes)
     - not judged
     - not judged
     - not judged
     - 49 (49.7%)
     - 22,654, 13,734, 13,021, 7,692 after four passes
     - not judged
     - ``route_4.rst``
   * - route-4
     - ``cce_top``
     - clock tree and global route on views of routed and tree partitions
     - -424 (flow-only ``scan_en`` bound)
     - not judged
     - -17.9 after 332 hold buffers
     - 64 (east edge)
     - not run
     - not judged
     - ``route_4.rst``
   * - route-5
     - ``cce_rx``
     - table fence (registers only), placement and trial route
     - 0.0 placed
     - 0 placed
     - not judged
     - 15,725 at placement
     - not run
     - 2,855 (43.1%)
     - ``route_5.rst``
   * - route-5
     - ``cce_rx``
     - partial blockage over the channels, clock tree, global route
     - 0.0 placed
     - 0 placed
     - not judged
     - 428
     - not run
     - not judged
     - ``route_5.rst``
   * - route-5
     - ``cce_rx``
     - table cone fence, clock tree, global route
     - 0.0 placed
     - 0 placed
     - not judged
     - 676
     - not run
     - not judged
     - ``route_5.rst``
   * - route-5
     - ``cce_rx``
     - route-4's placement with this run's scripts, clock tree, global and detailed route (scratch build, stopped)
     - not judged
     - not judged
     - not judged
     - 29 (49.9%)
     - 23,360 after the first pass, 3,315 after ten
     - not judged
     - ``route_5.rst``
   * - route-5
     - ``cce_top``
     - partition clock pins at the top's mean, clock tree, global and detailed route (stopped)
     - -84.9 after global-route repair (root gate enable)
     - -84.9
     - -12.1 after 9 + 16 hold buffers
     - 0 (9.1%)
     - 7,631 after the first pass, 525 after twelve (east edge strip)
     - not judged
     - ``route_5.rst``
   * - route-6
     - ``cce_rx``
     - 104.76 x 137.16 um, density 0.62: tree, global route, detailed route (scratch, stopped)
     - -211.2 after global-route repair (flow-only ``scan_en`` bound; functional paths met)
     - not judged
     - +10.0 after repair
     - 0 (40.3%)
     - 20,325 after the first pass, 11,674 after three
     - not judged
     - ``route_6.rst``
   * - route-6
     - ``cce_rx``
     - 104.76 x 143.64 um, density 0.62: tree, global route, detailed route (scratch, stopped)
     - -210.5 after global-route repair (flow-only ``scan_en`` bound; functional paths met)
     - not judged
     - +10.0 after repair
     - 0 (35.4%)
     - 18,289 after the first pass, 5,437 after six
     - not judged
     - ``route_6.rst``
   * - route-6
     - ``cce_rx``
     - 104.76 x 143.64 um, density 0.52: tree, global route, detailed route (scratch, stopped)
     - not judged
     - not judged
     - not judged
     - 0 (36.3%)
     - 13,413 after the first pass, 842 after twelve
     - not judged
     - ``route_6.rst``
   * - route-6
     - ``cce_top``
     - top subtrees at the top's mean, receive pin 30 ps early: tree to GDS and sign-off, on route-4's receive views (commit 7f38363)
     - -18.8 at sign-off (2 endpoints)
     - -31.8 at sign-off
     - -49.1 at sign-off (FF, 160 endpoints)
     - 0 (8.8%)
     - 6,147 after the first pass, 0 after seven (58 min, 8 threads)
     - not judged
     - ``route_6.rst``
   * - route-6
     - ``cce_top``
     - east strip and port-register balance: tree to GDS, partial sign-off (slack, clocks, electrical, ir, lvs), on route-4's receive views (commit c45a92d, scratch)
     - +26.5 at sign-off
     - 0
     - -24.1 at sign-off (FF, 3 endpoints)
     - 0
     - 6,754 after the first pass, 0 after five
     - not judged
     - ``route_6.rst``
   * - route-7
     - ``cce_bank``
     - rebuilt from RTL in an empty build folder: to GDS and sign-off (SIGNOFF PASS, 28 checks)
     - +45.0 at sign-off
     - 0
     - +7.7 at sign-off
     - 0
     - 0 after the route (24 min, 6 threads)
     - 3,124.7
     - ``route_7.rst``
   * - route-7
     - ``cce_rx``
     - 104.76 x 143.64 um, density 0.52, gates moved by the tree: tree, global route, detailed route (stopped)
     - not judged
     - not judged
     - not judged
     - 0
     - 13,413 after the first pass, 1,211 after six
     - not judged
     - ``route_7.rst``
   * - route-7
     - ``cce_rx``
     - density 0.52, every clock gate given back its placed position (scratch, stopped)
     - not judged
     - not judged
     - not judged
     - 0
     - 15,717 after the first pass, 1,811 after six
     - not judged
     - ``route_7.rst``
   * - route-7
     - ``cce_rx``
     - density 0.52, gates of 12 registers or fewer given back (scratch, stopped)
     - not judged
     - not judged
     - not judged
     - 0
     - 12,518 after the first pass, 4,087 after three
     - not judged
     - ``route_7.rst``
   * - route-7
     - ``cce_rx``
     - density 0.45, every gate given back: to GDS and sign-off (route stopped after 22 passes)
     - -39.1 at sign-off (2 endpoints)
     - -65.3 at sign-off
     - +1.0 at sign-off
     - 0
     - 11,256 after the first pass, 2 after 22 (54 min, 7 threads)
     - 3,140.5 (37.9%)
     - ``route_7.rst``
   * - route-7
     - ``cce_top``
     - committed grid, on route-7's partition views: placement, tree, global route (repair not finished)
     - 0.0 placed
     - 0 placed
     - not judged
     - 0 (13.3%)
     - not run
     - not judged
     - ``route_7.rst``
   * - route-8
     - ``cce_top``
     - tree with clock repeaters, placement parasitics
     - +25.5 (M5 clock wires); -69.8 with the platform's clock wire values (route-7: -179.1)
     - 0
     - +5.3
     - not run
     - not run
     - not judged
     - ``route_8.rst``
   * - route-8
     - ``cce_top``
     - global route, 30 congestion rounds, no repair (stopped)
     - -568.8
     - -22,605.8
     - -195.8
     - 34
     - not run
     - not judged
     - ``route_8.rst``
   * - route-8
     - ``cce_top``
     - global route, five rounds, no repair; detailed route
     - -46.8
     - -71.7
     - -73.6
     - 2,882
     - 0 after seven passes (22 min, 8 threads)
     - not judged
     - ``route_8.rst``
   * - route-8
     - ``cce_top``
     - five-round global route with the flow's repair, detailed route (committed)
     - +16.2 after repair, under a 20 ps margin
     - 0
     - met (90 hold buffers)
     - 2,882
     - 0 after seven passes (33 min, 6 threads)
     - not judged
     - ``route_8.rst``
   * - route-8
     - ``cce_top``
     - sign-off of the committed build (OPEN, 25 passed)
     - -60.9 at sign-off (9 endpoints)
     - -169.5 at sign-off
     - -9.0 at sign-off (15 endpoints, FF)
     - not judged
     - 0 (deck and router)
     - 2,572.6 top cells
     - ``route_8.rst``
   * - route-9
     - ``cce_top``
     - closure trial on route-8's routed top, unlimited capacity in the incremental route
     - -60.9 before, -19.4 after routing
     - -169.5 before, -87.3 after routing
     - -9.0 before, -7.0 after routing (FF)
     - not judged
     - 0 after the incremental route
     - 148 cells added
     - ``route_9.rst``
   * - route-9
     - ``cce_top``
     - clock tree with fitted wire values and subtree balance; global and detailed route
     - +21.3 at the global route (under the 20 ps margin)
     - 0 at the global route
     - met at the global route
     - 3,024
     - 0 after seven passes (36 min, 6 threads)
     - not judged
     - ``route_9.rst``
   * - route-9
     - ``cce_top``
     - closure stage, 25 ps hold margin (failed)
     - -45.4 before repair
     - -245.4 before repair
     - -2.1 before repair (FF)
     - not judged
     - 370 after 64 passes
     - 1,506 cells added
     - ``route_9.rst``
   * - route-9
     - ``cce_top``
     - sign-off of the committed build (OPEN, 25 passed)
     - -45.4 at sign-off (10 endpoints)
     - -245.4 at sign-off
     - -2.1 at sign-off (3 endpoints, FF)
     - not judged
     - 0 (deck and router)
     - 2,549.3 top cells
     - ``route_9.rst``
   * - route-9
     - ``cce_top_eco``
     - ECO on route-9's top, sign-off (FAIL, 26 passed, no pending rows yet)
     - -24.3 at sign-off (4 endpoints)
     - -32.3 at sign-off
     - met at sign-off
     - not judged
     - 0 (deck and router)
     - 27 added, 82 moved (0.69%)
     - ``route_9.rst``
   * - route-10
     - ``cce_rx``
     - gate clones clear of the supply via columns, positions kept through the tree; sign-off (PASS, 27 passed)
     - +47.6 at sign-off
     - 0
     - +0.9 at sign-off (TT)
     - not recorded
     - 0 after 22 passes (deck and router)
     - 3,252.0 (39.2%)
     - ``route_10.rst``
   * - route-10
     - ``cce_top``
     - delay buffers for early leaves; closure stage with estimated repaired nets; sign-off on route-7's views (FAIL on a stale row, 25 passed)
     - +18.4 before closure, met at sign-off
     - 0
     - -7.4 before closure, +0.6 at sign-off (FF)
     - 3,114
     - 0 after eight passes; 0 after the incremental route
     - 104 cells added by closure
     - ``route_10.rst``
   * - route-10
     - ``cce_top_eco``
     - ECO on route-10's closed top, not signed off
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - 8 added, 83 moved (0.58%)
     - ``route_10.rst``
   * - route-11
     - ``cce_top``
     - repeaters at their loads' pins, narrower port band; closure; partial sign-off
     - met at sign-off
     - 0
     - +2.8 after the closure's route (FF)
     - 3,492
     - 0; 0 after the incremental route
     - not judged
     - ``route_10.rst``
   * - route-12
     - ``cce_top``
     - route-11's scripts on route-10's receive views; closure stage failed (208 violations); sign-off of the base (OPEN, 26 passed)
     - +15.6 at sign-off
     - 0
     - -2.9 at sign-off (4 endpoints, FF)
     - 3,547
     - 0 after eight passes (deck and router)
     - 2,553.2 top cells
     - ``route_10.rst``
   * - route-13
     - ``cce_top``
     - scan enable split, clock wires at 26 ohm/um, repair at 65% slew and 20 ps hold; sign-off of the base (26 passed; clocks open, stale pending rows)
     - +16.7 at sign-off
     - 0
     - +2.9 at sign-off (FF)
     - 3,673
     - 0 after seven passes (deck and router)
     - 2,626.6 top cells
     - ``route_13.rst``
   * - route-13 closed
     - ``cce_top``
     - closure stage with clock trim (2 changes, 275 cells added); sign-off PASS, 29 passed
     - +12.6 at sign-off
     - 0
     - +14.4 at sign-off (FF)
     - not judged
     - 0 after seven incremental passes; 0 at sign-off
     - 2,672.8 top cells
     - ``route_13.rst``
   * - route-13 ECO
     - ``cce_top_eco``
     - ECO on route-13's closed top; sign-off PASS, 30 passed
     - +9.1 at sign-off
     - 0
     - +14.4 at sign-off (FF)
     - not judged
     - 0 after four passes; 0 at sign-off
     - 6 added, 81 moved (0.53%)
     - ``route_13.rst``
   * - clean-1
     - ``cce_bank``, ``cce_rx``
     - ``make signoff`` on a clean clone of a08feb6; both partitions rebuilt, sign-off PASS, 28 passed each
     - +45.0 and +47.6 at sign-off
     - 0
     - +7.7 and +0.9 at sign-off
     - 0 (bank), 0 (receive)
     - 0 at sign-off
     - 3,124.7 and 3,252.0
     - ``clean_1.rst``
   * - clean-1
     - ``cce_top``
     - placed afresh on clean-1's partitions, tree stage on, closure; sign-off FAIL, 27 passed (slack, clocks, record)
     - -41.3 at sign-off (1 endpoint)
     - -41
     - -5.2 at sign-off (9 endpoints, FF)
     - not judged
     - 0 after seven passes; 0 after the closure's 15 passes; 0 at sign-off
     - 2,581.9 top cells
     - ``clean_1.rst``
   * - clean-1 ECO
     - ``cce_top_eco``
     - ECO on clean-1's top; sign-off FAIL, 28 passed (slack, clocks, record)
     - -91.2 at sign-off (2 endpoints)
     - -99
     - +18.9 at sign-off (FF)
     - not judged
     - 0 after five passes; 0 at sign-off
     - 77 added, 86 moved (1.04%)
     - ``clean_1.rst``
   * - route-14
     - ``cce_top``
     - transition limit on the whole design; top from synthesis on route-7 and route-10 views; sign-off of the base in a scratch folder, FAIL (electrical 2 pins, slack, clocks)
     - -6.7 at sign-off (2 endpoints)
     - -13
     - -19.9 at sign-off (34 endpoints, FF)
     - 2,925
     - 0 after eight passes
     - not judged
     - ``route_14.rst``
   * - route-14 closed
     - ``cce_top``
     - closure stage: clock trim (3 changes), 508 cells added; incremental route stalled
     - +30.0 estimated after repair
     - 0 estimated
     - +20.1 estimated (FF)
     - not judged
     - 2,822 after 64 passes, in the spine
     - not judged
     - ``route_14.rst``
   * - route-15
     - ``cce_bank``, ``cce_rx``
     - every level from an empty build folder, 7 threads each; sign-off PASS, 28 checks each
     - +45.0, +47.6 at sign-off
     - 0
     - +7.7 (FF), +0.9 (TT)
     - 0
     - 0 after 8 and 22 passes
     - 3,170 (53.3%), 3,252 (39.2%)
     - ``route_15.rst``
   * - route-15
     - ``cce_top``
     - partition pins buffered, ring pins at the top's mean; global route, detailed route
     - +20.0 estimated after repair
     - 0 estimated
     - +20.1 estimated (FF)
     - 2,954 (M4 1,802, M6 857)
     - 0 after six passes
     - not judged
     - ``route_15.rst``
   * - route-15 closed
     - ``cce_top``
     - closure stage, three rounds (312, 6 and 0 cells added); sign-off FAIL, 27 passed (port skew 72.3 ps; electrical 3 pins, open)
     - +13.1 extracted after round 3
     - 0
     - +14.3 extracted (FF)
     - not judged
     - 0 after each round
     - not judged
     - ``route_15.rst``
   * - route-16
     - ``cce_top``
     - scratch: received-word ports spread at 0.576 um; closure stopped after its first round
     - -36.0 extracted after round 1
     - -36
     - -16.4 extracted (FF)
     - 2,415 (M4 1,109, M6 1,011)
     - 0 after eight passes
     - not judged
     - ``route_15.rst``
   * - rx-3
     - ``cce_rx``
     - scratch: 102.33 x 123.66 um, mouth screen; detailed route stopped after 17 passes
     - +198.0 placed
     - not read
     - not judged
     - 0 after the tree
     - 1,139 after 17 passes
     - 54.4% at global route
     - ``rx_util_3.rst``

   * - route-17
     - ``cce_bank``, ``cce_rx``
     - corrected RTL, every level from an empty build folder; bank sign-off FAIL (port skew 68.2 ps, record), receive PASS (28)
     - +26.4, +47.6 at sign-off
     - 0
     - +8.0 (FF), +0.9 (TT)
     - 0
     - 0 after 9 and 13 passes
     - 3,202 (54.6%), 3,252 (39.2%)
     - ``route_17.rst``
   * - bank-18
     - ``cce_bank``
     - scratch: the foot of the delay chain balanced; tree stage to detailed route, not finished
     - not read
     - not read
     - not judged
     - 0
     - 1 from the eighth pass on, not finished
     - not judged
     - ``route_17.rst``
   * - route-17
     - ``cce_top``
     - port buffers beside their pins, partition scan outputs buffered, repeaters after the second balance; global route, detailed route
     - -64.5 estimated after repair
     - -64.5 estimated
     - +20.0 estimated (FF)
     - 3,915 (M6 2,554, M2 725, M4 620)
     - 0 after eight passes
     - not judged
     - ``route_17.rst``

   * - route-18
     - ``cce_bank``
     - chain foot balanced; detailed route stood at 1 from pass 8 to 64, the route repair at 2 (DRT-1231 first)
     - not read
     - not read
     - not judged
     - 0
     - 1, then 2 after the repair
     - not judged
     - ``route_18.rst``
   * - route-18
     - ``cce_bank``
     - M3 guard beside the SRAM edges; sign-off FAIL (15 scan enable pins at 330.9 ps, FF; port skew met)
     - +26.9 at sign-off
     - 0
     - +4.2 (FF)
     - 0
     - 0 after 8 passes
     - 3,199 (54.6%)
     - ``route_18.rst``
   * - route-18
     - ``cce_bank``
     - scan enable nets split; SIGNOFF PASS (27), recorded
     - +55.8 at sign-off
     - 0
     - +1.5 (FF)
     - 0
     - 0 after 8 passes
     - 3,233 (55.1%)
     - ``route_18.rst``
   * - route-18
     - ``cce_rx``
     - tree stage of 5ae97aa; detailed route at 1 from pass 14, not finished
     - not read
     - not read
     - not judged
     - 0
     - 1 from pass 14
     - not judged
     - ``route_18.rst``
   * - top-18
     - ``cce_top``
     - scratch on route-17's views: root gate ICGx5; tree stage and global route
     - +20.2 estimated after repair
     - 0 estimated
     - not judged
     - not read
     - not run
     - not judged
     - ``route_18.rst``
   * - route-19
     - ``cce_rx``
     - M3 blocked between supply via columns; sign-off FAIL (hold -0.1 ps SS at scan_in[0])
     - not read
     - not read
     - -0.1 (SS)
     - 0
     - 0 after 15 passes
     - not judged
     - ``route_19.rst``
   * - route-19
     - ``cce_rx``
     - closure added 9 hold buffers; SIGNOFF PASS (27), recorded
     - +44.1 at sign-off
     - 0
     - +10.3
     - 0
     - 0
     - 3,252 (39.2%)
     - ``route_19.rst``
   * - route-19
     - ``cce_top``
     - on route-18's bank and route-19's receive partition; tree stage and global route
     - +0.9 estimated after repair
     - 0 estimated
     - +20.1 estimated
     - 2,705
     - not run
     - not judged
     - ``route_19.rst``
   * - route-19
     - ``cce_top``
     - detailed route; closure stopped in its first incremental route
     - +10.9 extracted before repair, +7.4 estimated after
     - 0
     - -15.9 (FF, 34 endpoints) extracted, +20.0 estimated after
     - 0
     - 0 after 5 passes
     - not judged
     - ``route_19.rst``
   * - route-19
     - ``cce_top``
     - closure, two rounds; sign-off FAIL only on port skew (97.5 ps at 3 of 314 registers, SS)
     - +38.0 at sign-off
     - 0
     - +1.0 (FF)
     - 0
     - 0
     - 2,634
     - ``route_19.rst``
   * - route-19
     - ``cce_rx``
     - closure again for the trim's new script: same slacks, views the same bytes
     - -213.5 flow SDC (``scan_en`` bound)
     - not read
     - +7.5 (FF)
     - 0
     - 0
     - not judged
     - ``route_19.rst``
   * - route-19
     - ``cce_top``
     - closure with the tap of f2400b7, one round; SIGNOFF PASS (29), recorded
     - +27.8 at sign-off
     - 0
     - +0.8 (FF)
     - 0
     - 0
     - 2,634
     - ``route_19.rst``
   * - route-19
     - ``cce_top_eco``
     - ECO on the closed top: DRT-1231 twice; the retry's route started over and was stopped
     - not read
     - not read
     - not read
     - 0
     - 7,172 in the retry's first pass
     - 1.21% cells added or moved
     - ``route_19.rst``
   * - clean-2
     - ``cce_bank``, ``cce_rx``
     - rebuilt from RTL in an empty folder at seven threads; sign-off PASS, 27 passed each, record unchanged
     - +55.8 and +44.1 at sign-off
     - 0
     - +1.5 and +10.3 at sign-off
     - not judged
     - 0 at sign-off
     - 3,233.3 and 3,252.3
     - ``clean_2.rst``
   * - clean-2
     - ``cce_top``
     - rebuilt on clean-2's partitions, closure met in one round; sign-off PASS, 29 passed, record unchanged
     - +27.8 at sign-off
     - 0
     - +0.8 at sign-off (FF)
     - not judged
     - 0 after the route and the closure; 0 at sign-off
     - 2,633.7 top cells
     - ``clean_2.rst``
   * - clean-2 ECO
     - ``cce_top_eco``
     - ECO with the retry of 3a2d7a9; DRT-1231 cured, route stalled
     - not read
     - not read
     - not read
     - 0
     - 37 after 30 passes
     - 10 added, 184 moved (1.21%)
     - ``clean_2.rst``
   * - clean-2 ECO
     - ``cce_top_eco``
     - ECO with threshold-voltage swaps kept in place (c0e64e5); sign-off FAIL, 29 passed (frozen pin order)
     - +26.7 at sign-off
     - 0
     - +1.1 at sign-off (FF)
     - 0
     - 0 after 4 passes; 0 at sign-off
     - 10 added, 86 moved (0.60%)
     - ``clean_2.rst``
   * - clean-3
     - ``cce_bank``, ``cce_rx``
     - ``make signoff`` as one command from an empty folder; sign-off PASS, 28 passed each, within 2% of the record
     - +55.8 and +44.1 at sign-off
     - 0
     - +1.5 and +10.3 at sign-off
     - not judged
     - 0 at sign-off
     - 3,233.2 and 3,252.3
     - ``clean_3.rst``
   * - clean-3
     - ``cce_top``
     - closure met in one round; sign-off PASS, 30 passed, within 2% of the record
     - +27.8 at sign-off
     - 0
     - +0.8 at sign-off (FF)
     - not judged
     - 0 after the route and the closure; 0 at sign-off
     - 2,633.7 top cells
     - ``clean_3.rst``
   * - clean-3 ECO
     - ``cce_top_eco``
     - ECO of e60bba1 in 18 minutes; sign-off OPEN, 30 passed (frozen pin order open)
     - +27.3 at sign-off
     - 0
     - +1.1 at sign-off (FF)
     - 0
     - 0 after 4 passes; 0 at sign-off
     - 10 added, 86 moved (0.60%)
     - ``clean_3.rst``
