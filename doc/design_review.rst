Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing its budgets. Rows 1 to 13 come from the first review and rows A to D from a second review of the revised plan. Rows E to L were found by the runs, and the changes made for rows F and G were each reviewed on their own. Rows M to S were found after the RTL freeze, by simulating cases that the testbench did not apply and by reading the constraints against the documents, and row T by a review of the first fixes for rows M, N and Q, which worked cases through them cycle by cycle in small simulations of the mux and the elastic buffer. Row U was found in the same way as rows M to S, by simulating rate switches whose lane clocks change rate a few cycles after core_clk, and row V by simulating lanes at a coincident phase under lane clock jitter. Every fix below is in the specification and the interface manual. Results of the testbench runs named below are in the run records (Testbench and function checks).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The read pointer trailed the synchronized write pointer by two more entries. R0 took a word 3 to 4 cycles after its write, the released latency became 11 to 12 cycles, and at one phase R0 read an entry while it was rewritten, at a distance the slip check accepted.
     - serious
     - No added offset. The read pointer names the last entry seen written, so a word waits 2 to 3 cycles and its entry is rewritten 1 to 2 cycles after the read.
     - phase run and the workload run's release_latency_cycles of 10 (both pass)
   * - 2
     - Alignment was judged at the ports. ret_data enters the merge directly while dly_data passes B1 to B5, so streams aligned at the ports are five words apart at the merge. A BYPASS to BLOCK switch lost 80 samples and the reverse repeated them.
     - serious
     - dly_sob travels with its word through B1 to B5, alignment is judged at the merge's inputs, and D = L + 63 is stated at that point.
     - workload run with 200 hitless switches per lane, release run with D off by one refused and flagged (both pass)
   * - 3
     - With lane 0 lowest on the west and lane 7 lowest on the east, the bands over partitions 1 to 6 carried two buses each, about 80% of M6 in the upper half before power straps.
     - serious
     - Lane 0 lowest on both edges, so each band carries one bus and a vertical cut uses about 37% of M6.
     - the top's global route (run top-13: no overflow)
   * - 4
     - 516 compensator pins per lane stood over a 12 um channel with 437 M5 and M7 tracks.
     - serious
     - Each lane's north pins are spread over its whole lane pitch, 42% of the pin slots.
     - floorplan check of pin sides (passes on the partition, not yet run on the top), the top's global route (not yet run)
   * - 5
     - The mux's enables had no reset. A scan branch enabled at power-up waited for scan_clk edges in a functional mode, so core_clk never toggled and no synchronous reset took effect.
     - serious
     - A reset clears every branch enable asynchronously and the selected source's synchronizer enables it after release. The reset is now clk_rst_n (row D).
     - four-state reset simulation from power-up with scan_clk stopped and clockmux run (both pass), simulation of 30 rate switches under traffic (passes on the RTL and on the top's synthesized netlist with the routed partition; the top's final netlist does not exist yet)
   * - 6
     - After core_rst_n alone the core copies of the ring registers took reset values while the ring node kept the programmed ones, and a core copy of the rate select could move core_clk to another source.
     - serious
     - The core copy follows the ring node, with a full refresh after a core reset and out_valid low until it arrives. RATE goes from the ring node straight to the mux's synchronizers.
     - resets run, each domain alone in mid-traffic with register read-back (passes)
   * - 7
     - With lane_rst_n held low the write pointer froze, the distance ran 2, 1, 0, slip, relock every three cycles, and stale entries left with valid high.
     - serious
     - The lane reset, synchronized into core_clk, holds the lane in SEARCH with valid low. Stale entries are caught by the lap bit (row B).
     - resets run with one lane held in reset under traffic, slip run (both pass)
   * - 8
     - The top's 12,500 registers did not fit 8 chains of 1,000, and the top came to about 20,000 cells rather than 16,000.
     - serious
     - 16 top chains and 80 scan ports at the top, SRAM channels started at 18 um, planned size corrected at the first synthesis.
     - chain length in the floorplan check (partition 8 chains, longest 901, passes), cell count at the first synthesis (43,830, corrected in the specification), scan shift simulation (passes on the partition, and on all 80 chains from the top's pins with top-12's clock tree netlist)
   * - 9
     - A change of D or of its parity while on BYPASS lost a word in a single-port bank.
     - minor
     - D takes effect only on BLOCK or RELEASE, and BYPASS waits D + 16 cycles after a change.
     - delay run, D changed in each path state (passes)
   * - 10
     - Stitching by location could put a rising-edge flop ahead of a falling-edge one (C0, SRAM input registers), which drops a bit.
     - minor
     - Falling-edge flops come first in each chain.
     - scan order in the floorplan check (passes on the partition), scan shift simulation through every chain (passes on the routed partition, and from the top's pins with top-12's clock tree netlist)
   * - 11
     - RELEASE transitions cannot be hitless, because they skip or repeat D words.
     - minor
     - Applied on a block boundary of the stream being entered, marked by out_sob and counted apart from the hitless switches.
     - release run, declared skip and repeat checked (passes)
   * - 12
     - The IR limit was not shared between the levels, although the drops of partition and top add, and the field alone draws about 1.3 W/mm² through a grid that ends at M7.
     - minor
     - 2.5% for the top and 0.5% inside a partition. The feed pattern at M7 is derived in the specification. The top's routed ir check read 3.83% and 3.72% with feed points every 40 um along the M7 straps (run top-13), so the pitch is now 20 um: top-18's routed check reads 2.45% and 2.28% (a drop estimate had read 2.46% and 2.30%), and the estimate reads 1.77% and 1.78% with one M6 pair centred on the partitions' pin middles (not yet in the flow).
     - signoff ir on the partition (0.538% in run lane-4; 0.238% in run lane-5 with the strap pitch halved, passes), on the top (run top-13 at 40 um: 3.83%, fails; run top-18 at 20 um: 2.45% and 2.28%, passes)
   * - 13
     - Lane 7's clock crosses most of the die, so its 350 ps insertion is close.
     - minor
     - The flat clock check on the top's first trees, before routing, gave 570.6 ps for lane 7 and failed lanes 3 to 7 (row E).
     - flat clock tree check on the top's run cts-3 (fails, an estimate before routing) and on the routed top-27 (lane_clk7 527.3 ps, lanes 4 to 7 fail)
   * - A
     - core_clk was not exported, so the compensator and the output receiver had no clock for their ports, and a rate switch paused our words while theirs kept running.
     - serious
     - north_clk and east_clk are forwarded from the tree at its leaf latency, each through a clock gate that stands beside its pin. The compensator ports and the lane outputs are timed against them at the pins (row R).
     - clockmux run with the compensator and receiver models clocked from north_clk and east_clk (passes), simulation of 30 rate switches (passes on the synthesized top), flat timing (estimate before the top's routing, misses), the ports against the forwarded clocks (row R)
   * - B
     - Words damaged by a slip could leave the delay after out_valid was enabled again.
     - serious
     - The lap bit in each buffer entry marks stale words at read time, dly_valid is the AND over the last D + 1 words, and a block holding any invalid word drains invalid.
     - slip run with a lane clock stopped for ten cycles on BYPASS with D = 300, and workload run (both pass)
   * - C
     - A lane whose clock edges nearly coincide with core_clk's could never lock under jitter, because the synchronized pointer steps by 0 or 2 there and the rule wanted eight steady advances of one.
     - serious
     - The read pointer runs freely after one load, with a lock window of {0, 1, 2} and 16 cycles of good words to lock.
     - slip run with jitter at the phase where the edges nearly coincide (passes)
   * - D
     - core_rst_n cleared the mux enables and stopped core_clk, so the synchronous resets could not clear the valid outputs.
     - serious
     - The mux has a separate reset, clk_rst_n, and core_rst_n leaves core_clk running.
     - four-state reset simulation (passes), resets run with a core reset alone in mid-traffic (passes)
   * - E
     - The far lanes' converter data crosses the die from the west edge to its partition. Lane 7's reaches the partition about 951 ps after the lane clock edge at the pin (333 ps of input budget and 618 ps over about 740 um), too late for a falling-edge capture even with the whole 350 ps of lane clock insertion. Found at the top's first placement.
     - serious
     - None that meets every limit. Whatever the band, lanes 5 to 7's converter paths and lane clocks and lanes 0 to 2's output paths run 340 um or more along the die. Scaled from the flat clock check on cts-4 (about 0.53 ps of lane clock insertion per micron), the 350 ps insertion limit allows about 345 um, and the top's output share of 308 ps covers about 330 um. The new pin plan of row G gave lanes 4 and 3 the lowest bands, as the lanes whose limits can still be met (lane 4 about 343 um and 349 ps, an estimate), and it cuts lane 7's converter path from about 740 to about 550 um. For routing, the bands between the row and the field now go to lanes 4, 2 and 3 from the bottom (row G); after the tree of run top-8 lanes 0 to 4's converter paths meet setup (+2.1 ps on lane 3, +6.6 ps on lane 4, placement parasitics), while lanes 5 to 7 miss by 27.1, 90.8 and 148.2 ps and lanes 0 and 1's outputs by 148.2 ps. With the clock mux fenced into the strip (row H), after the tree of run top-11 lanes 0 to 5 meet setup and lanes 6 and 7 miss by 24.7 and 61.8 ps, lanes 0 and 1's outputs by 96.8 ps; a scratch routed pass without repair at global route read −547.6 ps on lane 5 and −1,011.4 ps on lane 0's outputs. Moving the capture point or the output register out of the partitions changes the plan and its latency budget, and is not proposed.
     - top placement run top-1, clock tree runs cts-1 to cts-4 (all miss, lane 7 by 229.6 ps on cts-4) and top-8 (lane 7 by 148.2 ps), flat clock check on cts-4 (lane clock insertion 192.2 to 567.4 ps, lanes 4 to 7 fail, an estimate before routing), length estimates of the review of row G's change, sign-off of the routed top run top-27 (lanes 6 and 7's converter inputs miss by 27.4 ps at SS and 37.1 ps at FF, lanes 1 and 2's outputs by 70.8 ps at SS) and run top-29 (lane 7's converter inputs by 47.4 ps at FF, lanes 1 and 2's outputs by 73.6 ps at SS), a probe of the partitions' clock chains on top-28 (runs/top.rst)
   * - F
     - Test clocking. In shift mode the top's registers take scan_clk through the clock mux and the whole core tree (about 600 ps), while each partition's lane domain takes it straight from the scan_clk pin, so the scan inputs of the partitions missed hold by up to 510 ps and repair ran out of buffers. Inside the partition, the shift budget of the converter inputs (no earlier than the mean scan_clk arrival) needed hold delay on the converter inputs, which lengthens the functional path to C0 that the converter window of row E relies on. Found at the second pass.
     - serious
     - The top drives each partition's scan_clk pin from the core_clk tree, which carries scan_clk in test_mode, so every lane and core register shifts on one tree. The pin hangs on the partition's delay chain from the strip trunk four stages ahead of its core_clk pin, because the partition's scan_clk insertion is 35 to 55 ps longer and the converter inputs keep a zero-cycle hold check at C0 in shift mode. A second review of this change found that test_mode must change only while clk_rst_n is low (now in the interface), and that the partition's functional constraints still give the pin a 10 ns clock, which clocks nothing there. That clock is what the locked limits give scan_clk, and in run lane-8 the power check refused the workload, which ran the pin at core_clk's period. The top now puts a static AND gate, opened by test_mode, in front of each partition's pin (dmx_test_clock_gate; test_mode changes only while clk_rst_n holds core_clk low, and an integrated clock gate held open by case analysis would pass no edge in the flow's timing of shift mode). The trunk hangs each gate five stages before its chain's end, where the pin hung at four, to cover the gate's delay. The partition's converter shift budget takes its 40 ps minimum from the top's tree, so no delay cell lands on the converter inputs (runs lane-6 and lane-8). The shift-mode hold at the top with the gates has not been measured yet.
     - bench with the gates (23 of 23), four-state reset and RTL rate-switch checks, sign-off run lane-9 (SIGNOFF PASS, power and IR judged), top clock tree runs cts-4 and top-5 before the gates
   * - G
     - The far lanes' buses leave their bands above the partition row and reach their partitions through the row itself, where only M6 runs horizontally over the partitions and repeaters fit only in the 10 um channels. The top's first global route (run cts-4's database) overflowed by 53,035 units, 32,126 of them on M6, almost all over partitions 3 to 7 and in the channels between them, with 42% usage over the die. Found at the top's first global route.
     - serious
     - Every bus but lane 0's output now has its band above the row, lane 0's converter pins face partition 0 and lane 7's output pins face partition 7, so the row carries one long bus and the stubs to the partitions' pins (specification, Pins and Routing). The top's M6 straps are 10.8 um apart instead of 5.4, its global-route adjustments are 0.05 on M6 and M7, and its clock nets route without the non-default rule, which the router dropped one net at a time without ending. A separate review of the change found seven faults. Lane 7's output pins overlapped lane 0's output band, and the first band order gave the lowest bands to lanes whose budgets fail from any band while lanes 3 and 4, which can meet theirs, climbed furthest (both fixed). The pin densities and the IR terms for the wider M6 pitch were restated. The cut along the top of the row, about 517 wires per channel against about 505 tracks, is the remaining risk, and the plan stands only on a global route of the new pins. Squeezing the partitions' pin columns into their upper 64.8 um was tried and dropped, because the partition's output paths then missed by 44 ps (run lane-7). With five congestion iterations the band order 4, 3, 2 left 3,600 units and 4, 2, 3 left 2,579, at the channel mouths in the row's top 20 um; buses of other lanes also run along the row on M6 there, and blocking M7 and M6 over the partitions' interiors to keep them in their bands made it far worse (36,886 units), so the channels with their edges cannot take more than their own two buses. The flow's route now runs 30 iterations at the top. The router counts M6 over the partitions at half its tracks (its transition-layer rule for fat vias where M5 below is blocked), so the overflow it left there is mostly in its model: a scratch detailed route of top-8's global route, 749 units of overflow in the report, routed everything but 20 M4 spacing violations at abutted SRAMs, and the flow now hands up to 1,000 units to the detailed router at the top.
     - scratch global routes on run cts-4's placement (53,035 units with the old settings, 12,055 with the new adjustments and five iterations, 9,679 with the M6 straps at 10.8 um), the top's global routes on the new pins (4,694 units in a scratch route of run top-5, 2,861 in the flow's route of run top-6, most of them around partition 4, so the row's cut still overflows), scratch routes of the band orders and of the blocked interiors for run top-7, the flow's route of run top-8 (788 units after 30 iterations, mostly M6 over partitions 2 to 6), the router's resources with and without the partitions (M6 counted at half over them), and a scratch detailed route of top-8's global route (20 violations after 57 iterations, all M4 spacing between abutted SRAMs, none from the overflow; the stacks now stand 1.104 um apart). Open until the flow's own route of the top is clean
   * - H
     - The top's clock nets detour in routing. The placer put the clock mux's 19 cells 25 um up in the channel between partitions 3 and 4, and the root net to the two trunk buffers in the south strip routed 771 um for a half-perimeter of 303 um, up through the congested channel mouth; the clock nets together routed 44% over their half-perimeter. After routing, core_clk reached the top's registers 670.7 to 1,166.0 ps after the mux at SS, 495.3 ps of skew against 100 ps and above the 595 ps insertion limit. Found at the top's first routed pass (scratch, top-8s).
     - serious
     - The mux is fenced into the south strip at the die's centre, below that channel and beside its clock pins (commit 38c2b70); after the tree of run top-11 core_clk latency is 420.3 to 705.7 ps at SS against 481.4 to 775.2 ps in top-8, and the worst setup after the tree went from −148.2 to −96.8 ps. Routing the clock nets ahead of the signal nets, or with a non-default rule on the trunk, is the next step if the routed tree still spreads.
     - scratch first pass top-8s (final.rpt and the routed clock net lengths), clock trees of runs top-10 and top-11 (top-11: −96.8 ps after the tree, core_clk latency 420.3 to 705.7 ps at SS); the flow's routed top has not run (open)
   * - I
     - The core_clk tree's falling edge lags its rising edge. The delay banks' write registers and the block buffers' write data registers change on the falling edge, so their paths into the SRAMs have half a cycle. The trunk's BUFx16f stages, each slower to fall than to rise at SS, and the mux's OR3x4 clocked those registers about 200 ps later after their edge than the rising edge reached the SRAMs: after the tree of run top-13, 7,427 of 7,912 violating endpoints were SRAM inputs, the worst −219.0 ps (scratch timing on placement parasitics). The flat clock check measures each register at its active edge, so the same lag counts as skew there. Found at run top-13's clock tree.
     - serious
     - The trunk is built of INVx13 stages, an even number to every tap, so that a fall and a rise alternate (commit add9c36): on one placement, TNS at SS after the tree went from −570,413 to −418,661 ps and SRAM inputs among the violating endpoints from 7,427 to 5,755 (scratch runs top-14 and top-16). Repeating the BUFx16f trunk every 45 um instead gained nothing (top-15). The falling edge still lags by about 205 ps, through the mux's OR3x4, the first inverter's 136 um of wire and the pair trees' buffers. On top-17's routed database each SRAM's reads had 187 to 423 ps of setup slack, so the clock tree stage now follows each SRAM's tap with seven BUFx4 stages (commit 62ff083): routed, run top-18's sign-off had 218 setup misses at SS against top-13's 7,138, and no SRAM input among the worst. The delay has a cost: in the flat clock check of top-18 core_clk reaches the SRAM clock pins at up to 728.8 ps at SS against the insertion target of 595 ps, and its skew reads 328.4 ps in fullrate against 100 ps. Setup is mended in the flow, the lag itself remains, and the core_clk insertion and skew targets are open.
     - tree databases of scratch runs top-13 to top-16, sign-off runs of top-17 (slack) and top-18, flat clock check of top-18
   * - J
     - Each top scan chain steps once from its falling-edge flops into its rising-edge ones, a half-cycle path that the timer checks at the core clock in the functional modes, since the ASAP7 scan flops' SI checks carry no condition on the scan enable. The placement's serpentine order left such steps up to 433 um long, and nine scan inputs missed setup, the worst −243.4 ps after the tree of run top-13. Found at run top-13's clock tree.
     - moderate
     - The top's chains take their falling-edge part in the direction that ends nearer a rising-edge flop and start their rising-edge part at the nearest one (PLACE_SCAN_JOIN, commit fb8dba0); the partition keeps its order and rebuilt its placement bit-identical. No scan input is among the violating endpoints after the tree of scratch run top-16. Routed, run top-17 had 192 pins over the 320 ps slew limit at SS. Its six worst scan-input slews (0.43 to 1.10 ns) were the heads of top chains, driven by the scan_in port buffers, which repair_design skipped because the functional constraints hold scan_in at 0; the clock tree stage now frees scan_in for that repair (commit 62ff083). In run top-18's sign-off the worst scan-input slew is 411 ps, on 22 of the 172 pins over the limit, and the worst pin overall (497.4 ps) is a repair buffer's input. Open.
     - tree databases of runs top-13 and top-16, sign-off runs of top-13, top-17 (electrical) and top-18; scan shift simulation through all 80 chains of top-18's final netlists (passes)
   * - K
     - The buffer units' falling-edge registers (the block buffers' SRAM enables and addresses, the delay banks' addresses) take their synchronous reset from core_reset_n, one rising-edge register at the top's reset synchronizer, so every such reset input is a half-cycle path across the die. In run top-17's sign-off 161 of these endpoints missed setup at SS, the worst −123.7 ps, through about 350 ps of placement buffers. Found at run top-17's sign-off.
     - serious
     - Each buffer unit has its own rising-edge reset register (sram_rst_n), kept one to an instance in synthesis, and its falling-edge SRAM registers take their reset from it. The path from the core reset synchronizer is then a whole cycle, and the half-cycle step stays inside the unit. The SRAM registers leave reset one core_clk cycle after the other core registers, inside the first block after the release, which is drained invalid. The specification (Top units, Resets) and the interface manual (Resets) state it, and the core reset minimum of 8 cycles covers the extra cycle. The bench's reset runs (each reset alone in mid-traffic, the resets at their minimum length, an access in the first cycle after each) and the mutants pass on the changed RTL (28 of 30 and 15 of 20, the same survivors as before). Routed timing of the change comes with the next routed top.
     - sign-off run of top-17 (slack); bench, coverage and mutants on the changed RTL
   * - L
     - After a core reset with PATH_N on BYPASS and DELAY_N other than 8, the refresh changes the effective D, so the BYPASS request is held for D + 16 cycles. The switch controller sends the partition a BLOCK request as soon as the configuration arrives, which the partition takes as its first request, so out_valid rises on block words about 20 cycles after the release. The interface manual holds out_valid low until the first request, and has that request carry PATH_N. In the refresh run (D = 300) every lane's out_valid is high in cycle 4209, 20 cycles after the release, where the first request cannot come before cycle 4505. Found by the refresh run.
     - moderate
     - The switch controller sends nothing while its request differs from the core copy of PATH_N, so the first request after a core reset carries the refreshed PATH_N, as the interface manual states. A pending request that PATH_N overtakes is no longer sent in the cycle of the change either, which the manual's rule that a new request replaces a pending one already required. Request timing is otherwise unchanged. The refresh run passes on the changed RTL.
     - refresh run
   * - M
     - The first cycle of a lock search accepted any distance in {0, 1, 2}. After a lane reset the writer's first step had often not yet passed the pointer synchronizer, so the count started at d = 0 and the released output came 8 + φ cycles after the launch. After a core reset the read pointer's reset value was compared as if it had been loaded, and a lane could lock at d = 2, reading an entry 1 − φ cycles before its rewrite (released latency 11.000 cycles near one phase).
     - serious
     - The first cycle of a search accepted a word only at d = 1, and any other distance loaded the pointer again. Row V replaces that rule with a lock only in a cycle that shows d = 1, which covers both cases.
     - phase run, where every lane reset, lane clock restart and core reset is followed by a released-latency check of 9 to 10 cycles at each of eight phases
   * - N
     - Nothing told a lane that core_clk had paused. A pause that is a multiple of eight lane cycles (clk_rst_n at its minimum misses eight pll_a edges) left pointers and lap bits in agreement, so no lane slipped and the words of the pause were skipped with out_valid high, and pauses of 6 or 7 cycles let rewritten words out with raw_valid high before the slip.
     - serious
     - The clock mux raises core_restart for the source cycle that enables a branch, and every partition takes it at the first core_clk edge after the pause. The elastic buffer slips at that edge and loads its pointer again at the next, when the synchronizer has caught up. The flag is a half-cycle path from the source's falling edge that the flow times and repairs for hold.
     - resets run (clk_rst_n alone in mid-traffic, missing 8, 16 and 24 edges, every lane slipping once each time), phase run (pauses of 8, 9 and 15 cycles), clockmux run (one slip of every lane at each rate switch); the path's timing comes with the next routed top
   * - O
     - The skew shift's history kept only the rail that was delayed when each word passed, so after a change of the skew side the first word took the other rail's old samples (I samples 0 to 3 from Q samples 12 to 15 of the previous word, with out_valid high). The testbench's checker accepted that word.
     - serious
     - The history holds both rails and the shift takes the delayed rail's. The checker no longer accepts a stale rail.
     - corrections run, changing the side under traffic in both directions with every sample checked
   * - P
     - For up to L + 2 cycles after a core reset the compensator still returns blocks drained before it, with their block marks on the old framing. A BYPASS request with D off within a block could meet one of those marks at the merge and be accepted, and the output jumped by 339 or 440 words with the refused count unchanged.
     - serious
     - The switch controller holds every path request for 450 cycles after a core reset (L at most 448, and two return registers).
     - refresh run (L = 385 with D = 8 and L = 394 with D = 118 refused after core resets at chosen and random points, a D off by a whole number of blocks accepted)
   * - Q
     - clk_rst_n cleared the branch enables asynchronously at the AND gates, so a clear inside core_clk's high phase ended the pulse at once (20 ps wide when clk_rst_n fell 20 ps after a pll_a edge). The testbench skipped its pulse-width check at clk_rst_n falls.
     - serious
     - Each branch synchronizes clk_rst_n on its own source's falling edge and is cleared synchronously there, so an enable only changes while its source is low. A stopped source is left by the mux's ring_clk count of clk_rst_n (row T).
     - clockmux run (clk_rst_n from 60 ps before to 380 ps after a pll_a rising edge, pulse width checked at every edge)
   * - R
     - The north and east ports were timed from core_clk's mean arrival at the top's registers, while the compensator and the receiver clock them from north_clk and east_clk, so the budgets signed off were not those promised at the pins.
     - moderate
     - The cause was the top's synthesis, which folded the gates' enable register (a constant loaded under an enable) into a tie, and the timing tool passes no rising edge through a clock gate whose enable is held at 1, so the forwarded clocks had no latency at their ports. The register now reads itself and is kept, and the forward-gates check fails a netlist whose gate enable is a constant or a tie. Each gate is fenced beside its pin, with north_clk's pin over lane 3's SRAM channel (left free, north_clk's gate stood at the die's centre and its clock reached the port 246 ps after core_clk's mean at SS). In fullrate and gbd12 cmp_* count from north_clk and out_* from east_clk, generated on the ports; the flow's two-corner sessions, in which the tool mixes a generated clock's corners, count them from core_clk at the pin that drives each forwarded port, with margins on the output delays (constraints, compensator and output sections). In shift mode test_mode holds the gates' test enable at 1, so these ports stay on core_clk's mean there. On run top-32's tree, one corner a session, north_clk's last buffer was 26.5 ps (SS) and 8.8 ps (FF) after core_clk's mean, and east_clk's 55.4 and 26.4 ps. No top with the change has been signed off yet.
     - forward-gates check (in CI on the synthesized top and in the own checks on the final one; fails on the top synthesized before the change, with both enables on a TIEHI), scratch timing sessions on run top-32's tree database
   * - S
     - The elastic buffer's Gray pointer path and its entries were each bounded to one core period with no hold check, so a layout that read an entry as it was rewritten would have signed off.
     - moderate
     - The pointer path is bounded to half a period, which keeps half a cycle between the read and the rewrite and the Gray bits within half a period of each other, and the entries to one period.
     - sign-off of the partition (slack of both bounds)
   * - T
     - The first fix for row Q put a latch, open while its source is low, in front of each AND gate of the clock mux. clk_rst_n 10 to 45 ps before a source rising edge then passed the latch after the edge, and core_clk showed pulses of 1 to 35 ps. A source stopped high kept its latch shut and was never left, which row 5 requires. clk_rst_n cleared core_restart asynchronously, so a second clk_rst_n inside the first cycle after a restart removed the flag before that edge reached the partitions through the tree's 595 ps insertion, and a rewritten entry came out valid. A core reset released one edge before a pause lost the flag in the reset, and a lane could lock at d = 2, one entry behind the read point. The four-state reset check and the RTL rate-switch check no longer built, for lack of a latch model.
     - serious (minor for the checks)
     - The latches go (row Q). core_restart is cleared only with its branch, at the branch's falling edge or by the ring_clk count, which is set at least 50 ns after clk_rst_n falls and cleared at once while clk_rst_n is high. A core reset sets the elastic buffer's restart_settle, so the first edge out of reset loads the pointer. Both checks hold clk_rst_n for 8 ring_clk cycles, and leaving a stopped source needs that length with ring_clk running.
     - clockmux run (a second clk_rst_n 0 to 380 ps after the first edge of a restart, pll_b stopped low and stopped high), phase run (core reset released 95 ps before the last edge ahead of a clk_rst_n), checks/reset_x.sh and checks/rate_switch.sh on the RTL (both pass). The bench's cells have no delay, so the runts and the lost flag rest on the structure, in which the enable and the flag change only at a falling edge of their source.
   * - U
     - Only the first cycle of a lock search had to show d = 1. After a rate switch whose lane clocks run on at the old rate for a few cycles after core_clk has restarted, d climbed toward 2 while the faster writer pulled ahead, fell back to 0 when the lane clock stopped and restarted, and the count completed at d = 0. Such a lane read each entry 1 + φ cycles after its write and released its words at 8 + φ cycles, one launch early, until its next slip.
     - serious
     - The 16th cycle of the count had to show d = 1 as well, and any other distance there loaded the pointer again. Row V replaces that rule: distances of both 0 and 2 since one load, which a writer that changes rate walks through, load the pointer again or slip the lane.
     - clockmux run (six rate switches under traffic, four with the lane clocks moving 6 pll_b cycles plus up to 5 ns after core_clk restarts and two with them moving before it, the read point of every lane checked after each relock; 3 lanes off the read point on the buffer before the fix)
   * - V
     - The lock search took d = 1 only in its first and its 16th cycle. At a phase where lane_clk's edges fall 1 to 3 ps from core_clk's, jitter decides whether the pointer synchronizer takes each step an edge early or late. With alternating early and late edges the first cycle never showed d = 1, and with runs of 16 edges of one sample the 16th never did, so after most lock events the lane did not relock within 400 cycles. Under random jitter of 8 ps it relocked as late as edge 140, against 18 to 23 in the integration notes. A search that only loaded the pointer again after 17 to 31 cycles without d = 1, with that limit rising at each load, never relocked under runs of one sample that lengthened in step with the limit, and relocked at edge 59 after a lane reset in runs of 18.
     - serious
     - Every cycle takes any distance in {0, 1, 2}, and the lane locks at the first cycle with d = 1 once 16 good cycles have passed, so it locks on the read point on an early or a late sample. A search that sees no d = 1 for 17 good cycles (a stale start, a writer that moved by one entry, or jitter that holds the other sample) loads the pointer with that cycle's sample and locks in that cycle, on the read point of that sample. Distances of both 0 and 2 since one load load the pointer again in SEARCH and slip the lane when it is LOCKED. A lane under such jitter relocks by edge 55, whatever the lengths of its stretches of one sample (integration notes, Reset sequence).
     - phase run (every lane 1 to 3 ps from core_clk under random, runs-of-16 and alternating jitter, four kinds of lock event at random points, each kind of lock event followed by runs of 17 to 31 edges, and lane resets ending at each edge of runs of 18, relock edge and read point checked, and lane clock restarts into one stretch of the other sample across the 16th and 17th good cycles, relock edge checked exactly; fails on the buffers before each change), clockmux run (row U's rate switches), and a scratch model of the buffer alone with runs of 16, 17, 24 and 40 edges
