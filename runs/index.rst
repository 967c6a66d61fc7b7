Runs
====

Every run below was made on this machine from the commit that its record names, at the SS corner (0.63 V, 100 C) with 5% OCV derates and the locked uncertainty unless the row says otherwise. Setup and hold are in picoseconds, area is standard-cell area in square micrometres. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS fullrate
     - TNS fullrate
     - WNS gbd12
     - Hold (FF)
     - Overflow
     - DRC
     - Area
   * - lane-1
     - dmx_lane, SKEW_RANGE 16
     - placement
     - −230.6
     - −73,875
     - −
     - −
     - −
     - −
     - 3,232
   * - lane-2
     - dmx_lane, SKEW_RANGE 16
     - placement
     - −24.4
     - −5,174
     - −5.0
     - −
     - −
     - −
     - 3,226
   * - lane-3
     - dmx_lane, SKEW_RANGE 32
     - placement
     - −26.1
     - −5,165
     - −6.7
     - −
     - −
     - −
     - 3,313
   * - lane-3
     - dmx_lane, SKEW_RANGE 32
     - clock tree
     - +2.3
     - 0
     - −
     - +9.9
     - −
     - −
     - −
   * - lane-3
     - dmx_lane, SKEW_RANGE 32
     - detailed route
     - −10.5
     - −27.5
     - −
     - +6.6
     - 0
     - 0
     - 3,485 (58% of the core)
   * - top-1
     - dmx_top
     - placement
     - −1,691
     - −2,862,690
     - −
     - −
     - −
     - −
     - 11,336 (own cells), 67.7% with macros

   * - lane-4
     - dmx_lane, SKEW_RANGE 32
     - clock tree
     - −7.1
     - −15.7
     - −
     - +9.4 (shift +10.0)
     - −
     - −
     - 3,444 (57%)
   * - lane-4
     - dmx_lane, SKEW_RANGE 32
     - detailed route and ECO, sign-off run
     - +11.3
     - 0
     - +28.6
     - +3.8
     - 0
     - 0
     - 3,460 (58%)
   * - lane-5
     - dmx_lane, M5 straps at 2.7 um
     - detailed route and ECO, sign-off run
     - +10.4
     - 0
     - +29.8
     - +4.5
     - 0
     - 0
     - 3,459 (58%)
   * - lane-6
     - dmx_lane, converter budgets from the top's tree, routing margins
     - detailed route and ECO (no sign-off run)
     - −28.4
     - −1,570
     - −
     - +6.2
     - 0
     - 0
     - −
   * - lane-7
     - dmx_lane, fanout limit 24, pin columns in the upper 64.8 um of the edges
     - global route (stopped by the flow at −43.6 ps after three repair rounds)
     - −43.6
     - −306
     - −
     - +10.0
     - 0
     - −
     - −
   * - lane-8
     - dmx_lane, fanout limit 24, pin columns at full height
     - sign-off (24 passed, power and ir not judged)
     - +3.5
     - 0
     - +54.5 (flow report)
     - +6.1
     - 0
     - 0
     - 3,503
   * - lane-9
     - dmx_lane, lane-8's layout rebuilt from a clean build, top with the partitions' test clock gates
     - sign-off, SIGNOFF PASS (26 passed)
     - +3.5
     - 0
     - +22.8
     - +6.1
     - 0
     - 0
     - 3,503

   * - lane-10
     - dmx_lane, lane-9's layout signed off again on the frozen RTL (commit 909d352)
     - sign-off, SIGNOFF PASS
     - as lane-9
     - as lane-9
     - as lane-9
     - as lane-9
     - 0
     - 0
     - as lane-9
   * - lane-11
     - dmx_lane, the repaired RTL (review rows M to S, commit 3ce5936)
     - sign-off, SIGNOFF PASS (26 passed)
     - +1.7 (FF)
     - 0
     - −
     - +6.7
     - 0
     - 0
     - 3,663
   * - lane-12
     - dmx_lane, the second round of repairs (review row T, commit 31f161a)
     - sign-off, SIGNOFF PASS (26 passed)
     - +4.9 (FF)
     - 0
     - −
     - +7.0
     - 0
     - 0
     - 3,678
   * - lane-13
     - dmx_lane, the lock search's last cycle at d = 1 (review row U, commit 6be4c6b)
     - sign-off, SIGNOFF PASS (26 passed)
     - +1.7 (FF)
     - 0
     - −
     - +7.3
     - 0
     - 0
     - 3,669
   * - lane-14
     - dmx_lane, the lock at the first d = 1 after the count (review row V, commit aeaf51f), scan input buffers derated in the shift hold repair (commit 89164ea)
     - sign-off, SIGNOFF PASS (26 passed); rebuilt from an empty build folder at commit 16460e8 with the same figures, signed off again
     - +3.1 (FF)
     - 0
     - −
     - +7.3
     - 0
     - 0
     - 3,669
   * - lane-15
     - dmx_lane, the lock in the 17th good cycle without d = 1 (review row V's lengthening runs of jitter, commit 4ff5d0d)
     - sign-off, SIGNOFF PASS (26 passed) at commit 1b50be1
     - +3.2 (FF)
     - 0
     - −
     - +7.1
     - 0
     - 0
     - 3,671
   * - lane-15 (rebuilt)
     - dmx_lane, lane-15 built again from an empty build folder at commit bc4679c
     - sign-off, SIGNOFF PASS (26 passed) at commit bc4679c, mutants 28 of 30 and 19 of 20
     - +3.2 (FF)
     - 0
     - −
     - +7.1
     - 0
     - 0
     - 3,671
   * - top-2
     - dmx_top, partition model from its clock tree stage
     - clock tree (three runs, none converged)
     - −257.0
     - −732,770
     - −
     - +9.3 (shift −510 before repair)
     - −
     - −
     - 11,447 own cells, 68% with macros

   * - top-3
     - dmx_top, macro halos kept on the database
     - placement
     - −763.5
     - −928,043
     - −744.1
     - −
     - −
     - −
     - 67.7% with macros

   * - top-4
     - dmx_top, partitions' test clock on the core_clk tree, trunk and one tree per pair of lanes (cts-4)
     - clock tree, then global route (stopped, overflow 53,035 in a scratch route of the same database)
     - −229.6
     - −582,025
     - −
     - +3.4 (shift −27.7 before repair)
     - 53,035
     - −
     - 67.8% with macros
   * - top-5
     - dmx_top, lane buses out of the partition row, M6 straps at 10.8 um
     - clock tree, then a scratch global route (overflow 4,694)
     - −173.0
     - −641,275
     - −
     - −16.7
     - 4,694
     - −
     - 68% with macros
   * - top-6
     - dmx_top, top-5 placed again on the partition's routed views (lane-8)
     - global route (stopped by the flow on its overflow)
     - −190.9 (after the tree)
     - −478,386
     - −
     - +8.3
     - 2,861
     - −
     - −
   * - top-7
     - dmx_top, test clock gates, bands 4, 2, 3, partition views of lane-9
     - global route (stopped at its 13th of 30 iterations for top-8)
     - −220.3 (after the tree)
     - −441,582
     - −
     - +10.0
     - 2,579 (scratch route before the tree, five iterations)
     - −
     - 71,689 cells
   * - top-8
     - dmx_top, top-7 with the block buffer's registers kept one to an instance
     - global route, 30 iterations (stopped by the flow on its overflow)
     - −148.2 (after the tree)
     - −453,725
     - −
     - +1.8
     - 788
     - −
     - 74,312 cells
   * - top-8s (scratch)
     - dmx_top, top-8's global route detailed-routed, ECO and finishing scripts run by hand, no repair at global route
     - GDS, sign-off without drc (scratch)
     - −547.6 (registers), −1,011.4 (outputs)
     - −750,600
     - −528.2
     - −209.6
     - 749 (routed to 20 violations)
     - 20 router violations
     - 133,396 (design area, 68%)
   * - top-9
     - dmx_top, top-8's clock tree database with the overflow limit and one repair round (commit 428d216)
     - global route, repair stopped in its first round
     - −1,065.1 (global route)
     - −1,057,931
     - −
     - −228.9
     - 749 (788 in the router's total)
     - −
     - −
   * - top-10
     - dmx_top, SRAM stacks 1.104 um apart, clock mux fenced into the strip (commit 38c2b70)
     - clock tree
     - −190.8 (after the tree, a scan-in path; converter inputs of lane 7 −151.7)
     - −613,228
     - −
     - +8.1
     - −
     - −
     - −
   * - top-11
     - dmx_top, top-10 with the rows one row short of each macro's halo (commit 8e0f895)
     - clock tree
     - −96.8 (after the tree, lanes 0 and 1's outputs)
     - −249,813
     - −
     - +9.0
     - −
     - −
     - 70,057 cells
   * - top-12
     - dmx_top, top-11 with a clock buffer at pll_a and pll_b and the test_mode net buffered (commits 003d94d and b7ccbab)
     - global route over its overflow limit (stopped)
     - −96.9 after the tree; −1,236.1 on global-route parasitics before repair
     - −260,186
     - −
     - +9.0
     - 1,435
     - −
     - −
   * - top-13
     - dmx_top, the partition's routing view (commit c550e85), new M5 straps
     - sign-off (SIGNOFF FAIL: slack, clocks, electrical, ir; macros mended in the configuration)
     - −161.0 after the tree; −153.2 at global route after repair; −180.2 routed after the ECO (sign-off)
     - −371,065 (after the ECO)
     - −104.2 (after the ECO)
     - −30.4 (sign-off)
     - 0
     - 0 router violations, drc passes
     - 12,417.7 (79,063 cells)
   * - top-14
     - dmx_top, top-13 with the nearest-flop chain order (commit fb8dba0)
     - global route (scratch)
     - −150.8 after the tree; −259.3 at global route before repair
     - −570,413 after the tree
     - −
     - +6.4 after the tree
     - 0
     - −
     - −
   * - top-15
     - dmx_top, top-14's placement with a repeated BUFx16f trunk (commit 0ec3937, reverted)
     - clock tree (scratch)
     - −164.6 after the tree
     - −602,631
     - −
     - +9.7
     - −
     - −
     - −
   * - top-16
     - dmx_top, top-14's placement with an inverter trunk (the change of commit add9c36)
     - clock tree (scratch)
     - −149.2 after the tree
     - −418,661
     - −
     - +7.8
     - −
     - −
     - −
   * - top-17
     - dmx_top, top-14's placement with the flow of commit add9c36
     - GDS; sign-off of slack and electrical only
     - −149.2 after the tree; −191.7 at global route after repair; −156.4 routed after the ECO (sign-off)
     - −156,510 (after the ECO)
     - −111.5 (after the ECO)
     - −13.0 (sign-off, fullrate)
     - 0
     - 0 router violations
     - −
   * - top-18
     - dmx_top, top-14's placement with the flow of commit 62ff083 (SRAM clock delay, far-register buffers, scan_in repair)
     - GDS; whole sign-off (24 pass; slack, clocks, electrical open; IR 2.45% passes in a run of power and ir)
     - −154.8 after the tree; −157.8 at global route after repair; −134.5 routed after the ECO; −120.3 (sign-off)
     - −13,853 (after the ECO)
     - −70.5 (sign-off)
     - −21.4 (sign-off, fullrate)
     - 0
     - 0 router violations
     - −
   * - top-19
     - dmx_top, top-18's placement with the port-register balancing of commit 425f61c and the repair after hold of commit 0b56311 (both taken out again)
     - global route
     - −134.3 after the tree; −302.6 at global route after repair
     - −45,315 (global route, after repair)
     - −
     - −45.3 (global route)
     - 0
     - −
     - −
   * - top-20
     - dmx_top, placed again with one M6 pair centred on the partitions' pins (branch s9-top20, commit 18cb882)
     - global route
     - −150.0 after the tree; −153.6 at global route after repair
     - −29,676 (global route, after repair)
     - −
     - −9.4 (global route)
     - 0
     - −
     - −
   * - top-21
     - dmx_top, review row K's RTL (commit e83d88d) with the centred M6 pair; stopped in global route for review row L
     - clock tree
     - −356.6 after the tree
     - −104,140 (after the tree)
     - −
     - +10.0 (after the tree)
     - −
     - −
     - −
   * - top-22
     - dmx_top, the frozen RTL (commit 3930345) with the centred M6 pair; stopped in the tree stage after a placement with 1,210 far SRAM read loads
     - placement
     - −
     - −
     - −
     - −
     - −
     - −
     - −
   * - top-23
     - dmx_top, the frozen RTL with placement timing the SRAM clock latency and inflation capped at 1.5 (commit 437730a)
     - GDS, sign-off (FAIL: slack, clocks, electrical, levels, record; 25 pass)
     - −156.1 after the tree; −202.1 at global route after repair; −184.8 routed after the ECO
     - −9,943 (routed, after the ECO)
     - −87.2
     - −18.3 (routed, after the ECO)
     - 0
     - 0
     - −
   * - top-24
     - dmx_top, top-23's tree, resistance-aware global route, repair_design in each of two repair rounds, hold margin 20 ps (commit 47b8d7b's flow before its margin change)
     - global route, stopped in the first round's hold repair (7,087 endpoints, 1 h 35 min)
     - −102.1 at global route before repair; −39.0 after the first setup repair (estimate)
     - −34,297 (before repair)
     - −
     - −14.1 (before repair)
     - 0
     - −
     - −
   * - top-25
     - dmx_top, as top-24 with the hold margin at 10 ps (commit 47b8d7b)
     - global route with both repair rounds; stopped before its checkpoint (script file replaced during the run)
     - −102.1 before repair; −48.1 after the second round (global-route parasitics)
     - −337 (after the second round)
     - −
     - +0.9 (after the second round)
     - 0
     - −
     - −
   * - top-26
     - dmx_top, top-23's tree, commit 2fae9fb's repair updates (one congestion iteration, resistance-aware rounds' routes), build folder of its own
     - global route, first round; stopped in the second (variant set aside)
     - −171.8 after the first round (global-route parasitics)
     - −7,170
     - −
     - −66.2
     - 2
     - −
     - −
   * - top-27
     - dmx_top, top-23's tree, repairs after an empty incremental route (commit 6c6fb69)
     - GDS and whole sign-off (FAIL: slack, electrical; clocks open); global route 1 h 15 min, detailed route 1 h 42 min
     - −27.4 in sign-off (lane 7's converter input), outputs −70.8; −68.7 on the flow's extraction after the ECO
     - −2,204 (flow's extraction)
     - −8.1
     - −7.7 (sign-off); −12.0 in shift
     - 0
     - 0 router violations, drc passes
     - 12,326
   * - top-28
     - dmx_top, top-23's tree, three repair rounds (commit 5900e8f), build folder of its own
     - GDS; sign-off of slack, electrical and clocks only (slack and electrical fail); global route 1 h 33 min, detailed route 2 h 6 min
     - −23.7 in sign-off (lane 7's converter input), outputs −77.4; −60.9 at global route after the third round; −74.4 on the flow's extraction after the ECO
     - −2,155 (flow's extraction)
     - −4.4
     - −7.7 (sign-off); −12.5 in shift
     - 0
     - 0 router violations
     - −
   * - top-29
     - dmx_top, top-28's route, the routed repair stage reroute (commit f730e83), every net routed again from the guides
     - GDS and whole sign-off (FAIL: slack, electrical; clocks open); reroute stage 2 h 0 min, its detailed route 1 h 47 min on twelve threads
     - −33.9 in sign-off (return inputs behind the stage's hold cells, and lane 7's converter input), outputs −73.6; −60.6 on the flow's extraction after the ECO
     - −1,089 (flow's extraction)
     - −7.3
     - passes in sign-off (every mode and corner)
     - 0
     - 0 router violations, drc passes
     - 12,461
   * - top-30
     - dmx_top, first round of repairs (commit 3ce5936), north and east ports timed against north_clk and east_clk
     - clock tree, stopped in the shift-mode hold repair (RSZ-0060 after 10,272 buffers)
     - −713.7 after the tree (east outputs against a forwarded clock read at 0 ps)
     - −1,947,474
     - −
     - −158.4 (SS), −275.6 (FF)
     - −
     - −
     - 10,928 (placed)
   * - top-31
     - dmx_top, both rounds of repairs (commit 31f161a), lane-12's views
     - detailed route with no violation (2 h 39 min); routed repair stage −100.7 at SS and −26.8 at FF on the routed extraction, hold +9.7 and +1.8; its full route from the guides with no violation; after the ECO −72.2 at SS (out_data6[108], row E) and −26.7 at FF, hold −14.9 at FF (lane 5's return registers); GDS and sign-off running at this record
     - −130.7 after the tree (lane 1's outputs, row E)
     - −44,117
     - −
     - +23.0 (SS), +2.9 (FF), before the shift-mode hold repair
     - −
     - −
     - 11,015 (placed)
   * - top-32
     - dmx_top, branch fix-forward (not landed; its changes are on main from commit 37dce1d): forwarded clock enable kept, gates fenced at their pins, north and east ports against north_clk and east_clk; lane-12's views
     - global route, no overflow; −76.4 at SS and −20.0 at FF before its repair rounds, −107.1 (TNS −2,103) and −69.7 after three; not routed
     - −265.0 after the tree (lane 7's converter inputs −296.2 at FF, review row E)
     - −88,380
     - −
     - +23.6 (SS), +2.8 (FF)
     - −
     - −
     - 11,547 (placed)
   * - top-33
     - dmx_top, both rounds of repairs with the forwarded clock gates fenced at their pins (commit 6be4c6b), lane-13's views
     - global route with 3 units of overflow (the last M6 pair at the north edge); its repair rounds stopped (GRT-0116, then a stalled repair_design); not routed
     - −378.9 at global route before repair
     - −136,336
     - −
     - −33.9 at global route
     - 3
     - −
     - −
   * - top-34
     - dmx_top, review row V on lane-14's views, every M6 pair 4.25 um under the north edge (commit 69ed9ed)
     - global route running when the machine was stopped; build folder lost
     - −214.6 after the tree (row E)
     - −193,594
     - −
     - +3.1 before the shift-mode hold repair
     - −
     - −
     - 11,660 (placed)
   * - top-35
     - dmx_top, top-34 built again from an empty build folder (commit 16460e8), lane-14's views rebuilt
     - global route with no overflow and three repair rounds (−176.4 at SS, −175.9 at FF after them); detailed route stopped after half a minute; build folder lost
     - −214.6 after the tree, −180.5 at global route before repair (an SRAM write-data input)
     - −108,556 at global route
     - −
     - −16.4 at global route
     - 0
     - −
     - 11,660 (placed)
   * - top-36
     - dmx_top, every repair on lane-15's views (commit 4ff5d0d's RTL, commit ede8863's flow)
     - global route with no overflow, before its repair round; build folder lost during the round
     - −196.8 after the tree, −137.7 at global route before repair (an SRAM write-data input)
     - −47,582 at global route
     - −
     - −13.6 at global route
     - 0
     - −
     - 11,534 (placed)
   * - top-37
     - dmx_top, top-36 built again from an empty build folder (commit bc4679c), lane-15's views rebuilt
     - detailed route with no violation (1 h 20 min); routed extraction −97.8 at SS, −96.1 at FF, hold −21.7 at FF (scratch session); routed repair, ECO and sign-off not run
     - −196.8 after the tree, −78.6 at global route after repair (lane 0's outputs, row E)
     - −7,160 at global route
     - −
     - −21.3 at global route
     - 0
     - −
     - 11,534 (placed)

Records: lane.rst (the partition from first placement to the routed layout), top.rst (the top's placements, clock trees and first global route), bench.rst (the testbench and the sign-off function checks).
