Top dmx_top, first placement
============================

Synthesis
---------

With dmx_lane as a black box, the top synthesized to 43,830 cells against the plan's 16,000 (about 20,000 expected from its register count). It holds 13,969 flip-flops (13,550 on core_clk, 421 on ring_clk), 10,942 inverters, one after each flip-flop because ASAP7's flops have only an inverted output, and about 10,900 AND2 and AO21 cells that form the three 256-bit 2:1 multiplexers of each lane. The locked limit of 32,000 cells allows 48,000 at synthesis, so the size check is met, but the plan's figure is corrected here rather than the design cut.

Floorplan
---------

The floorplan script places the eight partitions in one row above a 9.72 um south strip, lane 0 at the west, and the SRAM field under the north edge in pairs of lanes, as the specification derives it::

    lane pitch P 67.824 um, SRAM channel c 17.949 um, partition 57.834 x 110.160 um
    die 544.752 x 363.150 um (ratio 1.5001), core 542.592 x 360.990 um
    strip 9.72 um, partitions 10.80 to 120.96 um, band 63.50 um, SRAM field 184.46 to 362.06 um
    top cells 7276.3 um2 in 68865.2 um2 of rows (10.6%)

.. image:: images/dmx_top_place.png

Placement
---------

The first placement (top-1) reached 67.7% utilization of the core with macros, and missed timing badly::

    mode fullrate, SS, derates 0.95 and 1.05
    wns -1691.1 ps
    tns -2862690.2 ps
    u_lane5/cvt_data[12] (dmx_lane)      -740.11  765.09 -1505.21 (VIOLATED)
    u_buffers0.u_block_buffer.bank1_write$_SDFF_NN0_/D (SDFLx1_ASAP7_75t_L)  352.10  530.62 -178.53 (VIOLATED)
    u_top_node.config_data[28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  784.86  952.77 -167.91 (VIOLATED)

The overall figure is not the top's own: the partition was abstracted before its clock tree existed, so its timing model carries 1,085 to 1,448 ps of latency on an unbuffered clock, and every path into a partition pin inherits it. On the top's own paths the worst slack was −178.5 ps in fullrate and −48.0 ps in gbd12. Three structural causes stand out, and each needs an RTL or plan change rather than a flow setting:

- The synchronized core reset fans out across the whole die and reaches the falling-edge SRAM input registers (u_buffers0.u_block_buffer.bank1_write, −178.5 ps) and the configuration copy (u_top_node.config_data, −168 ps) through about 430 ps of buffers. It needs a local copy per lane or unit.
- u_lane0's out_data crosses about 480 um to the east edge in about 464 ps of repeated wire, with 35% of the period left to the top after the partition's share (−163 ps).
- Lane 7's converter data reaches its partition 951 ps after the lane clock edge at the pin (333 ps of input budget and 618 ps over about 740 um), too late for a falling-edge capture even with the whole 350 ps of lane clock insertion. This is a fault of the plan's floorplan for the far lanes, and it goes to the design review.

Timing-driven placement added about 20,700 repeaters for 5,800 long wires, and detailed placement needed a move limit of 100 by 60 um, because the port buffers under the north pins must leave the SRAM columns. The stage exits non-zero on two unconstrained endpoints, north_clk and east_clk, which the top's constraints give no output delay.

The top is therefore not within the 5% target. No clock tree, routing or sign-off run has been made at the top, and IR drop and global-route congestion have not been run.

Clock tree attempts (top-2)
---------------------------

The top was placed again on the partition's post-tree timing model (abstracted from the partition's clock tree stage, an estimate that the routed partition will replace), whose pins carry the partition's own clock insertion of about 125 to 135 ps. Placement reached 68% of the core with macros, with 71,950 cells and 11,447 um2 of cell area.

Three clock tree runs were made through the flow and four trial trees in a scratch session on the same placement. None converged, so no global route was started at the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - core_clk latency from the pll_a pin at SS
     - Skew
     - Setup WNS, fullrate SS
     - Shift hold before repair
   * - cts-1
     - stock tree, SRAMs and partitions on the builder's macro tree
     - 533 to 1,077 ps
     - 544 ps
     - −233.4 ps
     - −300 ps, and 4,480 hold buffers that detailed placement could not legalize (DPL-0036)
   * - cts-2
     - mux output gate OR3x1 sized to OR3x4, SRAMs tapped at the leaf level, long one-sink clock wires buffered
     - 414 to 1,058 ps
     - 644 ps
     - −245.3 ps
     - −300 ps, DPL-0036 again
   * - cts-3
     - as cts-2, partitions tapped four levels above the leaves, scan_clk built as a tree
     - 558 to 966 ps
     - 409 ps
     - −257.0 ps
     - −510 ps, buffer limit reached (RSZ-0060)

A clock path to a register in the south strip shows where the time goes. The mux's OR3x1 drove the root net with a 298 ps slew and 153 ps of delay, and the H-tree then spent nine BUFx24 levels of about 31 ps each, about 315 ps from the mux output. Sizing the gate cut the source latency from 143 to 327 ps down to 110 to 221 ps. The remaining spread comes from the tree's shape: the root sits in the 9.72 um strip at the south centre and the registers lie in the band and the SRAM channels up to 355 um north, with the partitions and SRAMs as blockages in between. The builder balances the macro tree and the register tree only coarsely, so the SRAMs were clocked about 190 ps ahead of the registers, and the partitions' pins level with them, which puts the partitions' registers about 130 ps later again.

The worst setup paths after repair are of three kinds::

    out_data0[104] (output)              1141.18 1386.50 -245.33 (VIOLATED)
    u_lane7/cvt_data[24] (dmx_lane)       701.33  918.12 -216.79 (VIOLATED)
    u_lane0/cvt_data[247] (dmx_lane)      350.38  401.30  -50.92 (VIOLATED)

Lane 0's outputs cross about 480 um to the east edge, and lane 7's converter data about 740 um from the west edge, both on placement estimates at the kit's average signal RC. Global routing on M6 and M7 may lower them, but it was not run. Lane 7's clock reaches its partition pin 339 to 379 ps after the top pin once its wire is buffered, so with the partition's own 130 ps its insertion is about 490 ps against the 350 ps limit. Lane 0's converter data misses by 51 ps with only about 68 ps of top wire, because the partition's data path to C0 is no longer short: the shift-mode hold repair inside the partition put delay cells on the converter inputs (review row F).

In shift mode the top's registers take scan_clk through the mux and the core tree, about 600 ps, while each partition's lane domain takes scan_clk straight from the pin. Scan inputs to the partitions then miss hold by up to 510 ps, and repair ran out of buffers. This is a fault of the test clocking in the plan, listed as review row F.

What was not run at the top: global and detailed routing, the ECO, the GDS, sign-off beyond the early run, flat timing and the flat clock figures. The top's IR drop and congestion map are not measured.

First flat figures
------------------

The flat checks were tried on the top's tree from run cts-3 before hold repair (its netlist written from the database, parasitics estimated from placement) with the routed partition lane-4 in all eight places. These are development estimates, not sign-off figures, since the top has no routing.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - fullrate SS
     - −213.6 ps (10,645 endpoints)
     - +12.3 ps
   * - fullrate FF
     - −123.6 ps
     - −20.5 ps
   * - gbd12 SS
     - −154.6 ps
     - +12.7 ps
   * - shift SS
     - +186.5 ps
     - −60.7 ps

Across the hierarchy core_clk reached every register and macro pin from 248 to 560.5 ps after the mux, so its insertion meets the 595 ps limit and its skew of 312.5 ps misses the 100 ps limit. The earliest sink is the east_clk gate. Lane clock insertion ran from 196 ps (lane 0) to 570.6 ps (lane 7) against 350 ps, failing on lanes 3 to 7, with skew of 21 to 42 ps. The converter inputs missed setup on every lane, from 18.5 ps on lane 0 to 174 ps on lane 7.

A trial global route of the top on run cts-3's tree (M2 to M7, 0.25 adjustment on every layer, no repair) did not clear its overflow in the first pass and went on to extra iterations of about five minutes each. It was stopped after 8 of 30, with no congestion report written, so the top's routing capacity is not judged yet.

Placement with kept halos (top-3)
---------------------------------

The floorplan check had failed keep-outs on the top's placed database, because the floorplan cut the rows around each macro but kept no halo on it. The floorplan now also keeps the 1.08 um halo on every macro, and the check passes all eleven items on the placed top (channels 9.99 um, 16 chains of 409 to 902 flops, 8,488 pins on their sides). The placement reached 67.7% with macros, and its timing report names north_clk and east_clk as forwarded clocks instead of stopping on them::

    mode fullrate, SS, derates 0.95 and 1.05
    wns -763.5 ps
    tns -928042.5 ps

The improvement over top-1's −1,691 ps comes from the partition's model, which now carries its built clock tree.

Clock trunk and test clocking (cts-4)
-------------------------------------

Run cts-4 replaced the builder's single tree with a designed trunk, and moved the partitions' test clock onto the core_clk tree (review row F). The top was placed again for it (top-4, placed WNS −797.5 ps fullrate on the partition's clock tree model).

The trunk starts at the mux's output gate (OR3x4) in the south strip. Two BUFx16f stand a quarter of the die to either side of it and one under the middle channel of each pair of lanes, and from each of those a BUFx16f riser stands at the top of that channel. The builder then made four trees, one above each riser, for 3,239 to 3,552 register sinks each. The SRAMs and the two forwarded clock gates were hung at the leaf level of those trees, and each partition on a chain of seven BUFx4 from its pair's strip buffer, its scan_clk pin four stages before the end. A first trial on run top-3's placement, with the partitions tapped from the trees four levels above the leaves, put their pins at 412 to 463 ps, about 100 ps late, because the tap's wire runs back down 110 um to the partitions' south edges. The chain replaced it. The same trial showed the forwarded clock gates on a macro tree of their own at 304 to 307 ps, about 130 ps ahead of the registers, which is why they are now tapped at the leaves.

Latency from the mux output at SS on placement parasitics, from a scratch measurement on the tree stage's database:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - SS
     - FF
   * - top registers, band and SRAM channels
     - 13,500
     - 405.7 to 492.5 ps (mean about 439)
     - 296.8 to 371.3 ps
   * - SRAM clock pins
     - 32
     - 430.0 to 513.7 ps
     - 310.8 to 382.9 ps
   * - forwarded clock gates
     - 2
     - 418.2 to 433.8 ps
     - 303.8 to 311.6 ps
   * - partitions' core_clk pins
     - 8
     - 321.1 to 324.4 ps
     - 214.1 to 217.1 ps
   * - partitions' scan_clk pins
     - 8
     - 214.6 to 217.9 ps
     - 149.8 to 152.8 ps

The partitions add their own 125 to 168 ps, so the partitions' registers land within the top's spread. The shift-mode hold repair, which ran out of buffers on cts-3 at −510 ps, started from −27.7 ps on 43 endpoints and needed 46 buffers::

    shift hold wns before -27.7 ps
    [INFO RSZ-0032] Inserted 46 hold buffers.
    shift hold wns after 10.0 ps

After the tree's repairs the fullrate setup WNS was −229.6 ps at SS and −198.1 ps at FF, hold +21.0 ps at SS and +3.4 ps at FF (cts.rpt). The worst setup paths are the converter inputs, from −50 ps on lane 0 and −101 ps on lane 3 to −229.6 ps on lane 7 (review row E), and lane 0's outputs at the east edge (−179.2 ps)::

    u_lane0/cvt_data[247] (dmx_lane)      350.38  400.85  -50.47 (VIOLATED)
    u_lane3/cvt_data[34] (dmx_lane)       489.42  590.66 -101.24 (VIOLATED)
    u_lane6/cvt_data[46] (dmx_lane)       645.68  828.93 -183.25 (VIOLATED)
    out_data0[239] (output)              1001.35 1180.56 -179.21 (VIOLATED)

Every converter path here still carries the partition's 104 ps delay cell from its own shift-mode hold repair (the partition's model from its clock tree stage on the lane-5 constraints). The partition's run lane-6 takes the converter's minimum shift input delay from this tree (40 ps, against the 50 ps lead measured above) and gives the top 100 ps of the converter window instead of 25 ps.

First global route of the top (top-4)
-------------------------------------

The flow's global route of run cts-4's database did not end. After five congestion iterations the router took the non-default rule off one clock net and started five more, and it had done so twice, for about 50 minutes, when the run was stopped. The figures below come from a scratch global route of the same database with the 29 non-default rules taken off beforehand and two congestion iterations, M2 to M7, adjustments of 0.25 on M2 to M5 and 0.15 on M6 and M7::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2052815        698492           34.03%             3 /  0 / 6496
    M3             2638689       1424560           53.99%             0 /  5 / 2204
    M4             2039764        772881           37.89%             5 /  0 / 8916
    M5             2696481       1561317           57.90%             1 /  6 / 1657
    M6             3092661       1292041           41.78%             6 /  1 / 32126
    M7             3733514       1082643           29.00%             1 /  6 / 1636
    Total         16253924       6831934           42.03%            16 / 18 / 53035

Usage over the whole die is 42%, so the overflow is local. Of the overflowing gcells listed in the congestion report, 12,630 units of horizontal overflow lie over the partition row (y 10.8 to 121 um), 9,500 of them over partitions 3 to 6, where only M6 runs horizontally, and 4,975 units of vertical overflow lie in the same row, most in the channels between partitions 3 to 7. The band and the SRAM field together hold under 1,000. The nets named in the overflowing gcells over partition 5 are the repeated lane buses (u_lane4's out_data and u_lane6's cvt_data among them). The far lanes' buses enter and leave in bands above the partition row, but their repeaters can stand only in the 10 um channels and the strip once a bus is in the row, so the buses run east over the partitions on M6 and climb or descend through the channels next to their partitions. By a count of tracks (not measured), such a channel carries a lane's input and its western neighbour's output, about 515 wires, against about 480 vertical tracks on M3, M5 and M7 after the adjustments. A trial global route of run top-3's placement before its clock tree (five iterations) gave the same picture, 21,131 units in all and 11,304 on M6.

One alternative was tried at placement: every lane's west and east pins in eight bands above the partition row, so that no bus would cross the row lengthwise. Its global placement did not converge. Its routability stage ended at a weighted congestion of 1.22 against 1.14 for the floorplan as built, and after 5,900 iterations its overflow still swung between 0.67 and 0.72 with a half-perimeter wire length about seven times that of top-4 at the same iteration, so it was stopped before its clock tree. That variant is not pursued.

No detailed route, ECO, GDS or sign-off run has been made at the top, and its IR drop is still not measured.

Lane buses out of the partition row (top-5)
-------------------------------------------

Run top-5 places the top on the new pin plan of review row G (specification, Pins): lane 0's converter pins face partition 0, lane 0's output runs in the lowest 40% of the partition row, lane 7's output pins face partition 7 above it, and every other bus has a band above the row, lanes 4, 3 and 2 in the band between the row and the SRAM field and lanes 5, 1, 6 and 7 over the field. The M6 straps are 10.8 um apart. The partition's views came from its clock tree stage (run lane-8's database at that stage), and they were rewritten from its routed database while the top's clock tree stage started, so that stage may have read either set.

Three scratch global routes measured the parts of the change on run cts-4's placement before the new pins were placed (M2 to M7, non-default rules taken off, five congestion iterations):

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - M6
   * - cts-4, adjustments 0.25 (M2 to M5) and 0.15 (M6, M7), two iterations
     - 53,035
     - 32,126
   * - cts-4, adjustments 0.2 and 0.05
     - 12,055
     - −
   * - cts-4, adjustments 0.2 and 0.05, every second M6 strap taken out
     - 9,679
     - 5,311
   * - top-5, new pins, M6 straps at 10.8 um, adjustments 0.2 and 0.05
     - 4,694
     - 2,655

The drop from 53,035 to 12,055 comes from the extra iterations and the smaller adjustments. The wider strap pitch then takes off 2,376 units and the new pins 4,985. CUGR (global_route -use_cugr) was tried on the cts-4 placement and left 12,794 units of wire overflow in under four minutes, so FastRoute stays. On top-5 the overflow that is left lies over partitions 2 to 5 (about 2,460 units horizontally, spread over the row's height and highest in its upper 20 um) and in the channels between partitions 2 and 6 (about 980 units vertically), where lanes 2 to 4 come down from the lowest bands and lane 0's output runs under them. The band and the field hold under 60 units. The congested gcells carry repeater nets of the buses. The row's cut is the risk that the review of the change named, and this route does not clear it yet::

    M6             3741608       1278401           34.17%             3 /  0 / 2655
    Total         17665585       7425128           42.03%             5 / 11 / 4694

After its clock tree, top-5's fullrate setup is −173.0 ps at SS and hold −16.7 ps at FF (cts.rpt, placement parasitics), against −229.6 ps and +3.4 ps on cts-4. Shift-mode hold started at −27.0 ps and closed at +9.8 ps. The top has 71,319 cells without taps after placement (11,575 um² of its own cells). The flow's own global route was not run on top-5: the partition's routed views changed the top's placement inputs, and the top was not placed again in this pass. No detailed route, ECO, GDS, flat check or sign-off run was made, and the timing on global routes was not read.

The flow's global route on the new pins (top-6)
-----------------------------------------------

Run top-6 is top-5 placed again on the partition's routed views (run lane-8), then the flow's clock tree and global route. With the clock nets' non-default rules taken off, the router ended after its five congestion iterations instead of restarting, and the flow stopped there as it should, writing 7_grt_failed::

    M6             3741608       1144639           30.59%             3 /  0 / 1705
    Total         17665827       6795894           38.47%             6 / 11 / 2861
    Error: route.tcl, 64 global route overflows, see build/dmx_top/reports/congestion.rpt

Of the 2,854 units listed in the congestion report, 1,404 lie horizontally over partitions 3 and 4 and 455 vertically in the channels beside partition 4 (between partitions 3 and 4, and 4 and 5), with 260 more vertically over partitions 3 and 4. That is where lanes 3 and 4, which have the two lowest bands, come down together into the row, each channel taking one lane's input and its neighbour's output. Everywhere else the overflow is small (the band and the field under 30 units). After the clock tree, fullrate setup was −190.9 ps at SS and hold +8.3 ps at FF on placement parasitics. The timing on global routes was not read, because the flow stops on the overflow first.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-4, old pins
     - top-6, new pins
   * - global route overflow
     - 53,035 (scratch route, two iterations)
     - 2,861 (the flow's route, five iterations)
   * - M6 overflow
     - 32,126
     - 1,705
   * - usage over the die
     - 42.0%
     - 38.5%
   * - fullrate setup after the tree, SS
     - −229.6 ps
     - −190.9 ps
   * - hold after the tree, FF
     - +3.4 ps
     - +8.3 ps

The next change is to spread the descents of lanes 3 and 4 so that they no longer share the channels around partition 4, for example by giving the lowest band to lane 4 and the next one to lane 2, or by starting them from opposite ends of their bands. No detailed route, ECO, GDS, flat check or sign-off run was made at the top.

Band order, test clock gates and a shared SRAM enable (top-7)
-------------------------------------------------------------

Run top-7 is the top at commit edc404b: each partition's scan_clk pin behind its test clock gate (review row F), the bands between the row and the SRAM field given to lanes 4, 2 and 3 from the bottom, and the partition's routed views of run lane-9.

Two scratch global routes chose the band order. Both started from the same placement inputs (the partition's views from its placement stage, which is enough for routing but not for timing), with the flow's layer settings and five congestion iterations and no clock tree:

.. list-table::
   :header-rows: 1

   * - Bands, bottom first
     - Overflow
     - Over partitions 3 to 5, horizontal
     - Channel between partitions 3 and 4, vertical
   * - 4, 3, 2 (top-6's order)
     - 3,600
     - 1,452
     - 313
   * - 4, 2, 3
     - 2,579
     - 1,084
     - 358

The overflow lies at the channel mouths: in the top 20 um of the row, within about 10 um of the partitions' edges, and in the channels' top gcells. Tracing the nets in the congested gcells back to ports and partition pins showed that they are not only the two buses that end beside each channel. Lanes 5 and 6's converter buses and lanes 1 to 3's output buses also pass down or up the channel between partitions 3 and 4 and run along the row on M6 over the partitions, a path of the same length as their own bands for the router. A third scratch route blocked M7 over each partition's interior and M6 above lane 0's output band (4 um left free at each edge), to keep those buses in their bands. It overflowed by 36,886 units (51,418 with the old order), mostly in the blocked gcells themselves: each channel with its 4 um margins could not take the two buses that end there. So the row stays open to the router, and the flow's route now runs 30 congestion iterations at the top instead of five.

After the clock tree, fullrate setup was −220.3 ps at SS and −95.0 ps at FF, hold +19.9 ps at SS and +10.0 ps at FF on placement parasitics (cts.rpt). Shift-mode hold started at −18.8 ps and closed at +9.9 ps. Each test clock gate hangs on its partition's chain at the second stage, five before the end, as intended. The worst paths by clock::

    core_clk   -220.3   u_buffers0.u_block_buffer.bank_enable (falling edge) to u_buffers7.u_block_buffer.u_bank1.u_ram/ce_in
    lane_clk5   -41.1   converter input to u_lane5
    lane_clk6   -85.0
    lane_clk7  -131.4
    lanes 0 to 4: +8.7 to +96.5

The core_clk miss is a synthesis artefact: each block buffer's SRAM enable register depends on the core reset alone, so flat synthesis merged the eight into one falling-edge register in u_buffers0, which drives all 16 block buffer SRAMs across the die in half a cycle. Synthesis now keeps the block buffer's registers one to an instance (flow/synth.tcl, SYNTH_UNSHARED_MODULES), which adds exactly the 7 registers (13,976 flops against 13,969). The converter misses of lanes 5 to 7 are review row E.

The flow's global route ran at 30 iterations for 36 minutes and was stopped at its 13th, with no figure yet, so that the cores could take the netlist with the unshared enable (top-8). No detailed route, ECO, GDS or sign-off run was made at the top.

The unshared SRAM enable (top-8)
--------------------------------

Run top-8 is top-7 synthesized again at commit c84bb07 with the block buffer's registers kept one to an instance, then placed (74,312 cells without taps) and given its clock tree. After the tree, fullrate setup was −148.2 ps at SS and −107.9 ps at FF, hold +22.6 ps at SS and +1.8 ps at FF on placement parasitics; shift-mode hold went from −22.8 ps to +10.0 ps. Every path that still misses belongs to review row E::

    core_clk   -148.2   out_data1[128] and the other outputs of lanes 0 and 1 at the east edge
    lane_clk5   -27.1   converter inputs
    lane_clk6   -90.8
    lane_clk7  -148.2
    lanes 0 to 4: +2.1 to +96.5

The SRAM enables no longer appear among the worst paths.

Its global route at 30 congestion iterations, on eight threads, took 2 h 34 min (about three minutes an iteration at first, about seven from the 15th on) and ended with 788 units of overflow, against 2,579 at five iterations on top-7's inputs. The flow stopped there, as it should, and wrote 7_grt_failed::

    M6             3741608       1117314           29.86%             2 /  0 / 622
    Total         17665641       7323907           41.46%             4 /  3 / 788
    Error: global_route.tcl, 64 global route overflows, see build/dmx_top/reports/congestion.rpt

Of the 749 units in the congestion report, about 520 lie horizontally on M6 over partitions 2 to 6 and 70 in the field; the channels keep under 35 each. The repair rounds, the timing on global-route parasitics and detailed routing did not run. The next step is to give the channels' vertical layers their full capacity (the 0.2 adjustment on M3 and M5 is meant for cell areas, and the channels carry straight bus wires) and to read the remaining M6 hot spots on the picture of the congestion map, before another 2.5-hour route.

The router's capacity over the partitions and a first detailed route (top-9)
----------------------------------------------------------------------------

Before another 2.5-hour global route, the congestion of top-8 was taken apart with scratch runs on a copy of its clock tree database (commit c84bb07's flow settings unless stated).

The global router's capacity. The congestion report gave horizontal gcell edges over the partitions a capacity of 3 (552 of the 650 entries there), against 7 to 8 over the SRAM field, although the top has nothing on M6 over a partition but its straps every 10.8 um. With all signal nets but one removed, so that the router only reported its resources, the eight partitions were deleted from the copy: M6's resources rose from 4,329,242 to 5,073,434 and M7's stayed at 4,815,136, about 4.75 of M6's 8.9 tracks a gcell lost over every partition gcell. Deleting the SRAMs instead raised M5's from 3,752,390 to 5,039,931 with M6 unchanged. The router takes a layer whose default via is wide against its pitch for a transition layer and halves its capacity wherever the layer below is obstructed (OpenROAD issue 4786, fat vias), so M6 over the partitions and M5 over the SRAMs count half. Over a partition the top never needs a via down to M5, so most of the overflow that top-8 left on M6 there is in the router's model only. The specification's capacity figures now say so.

Other global routers and settings, five congestion iterations unless stated:

.. list-table::
   :header-rows: 1

   * - Scratch route
     - Result
     - Time
   * - FastRoute, the flow's layer settings
     - 2,309 units (M6 1,040, M3 365, M4 325, M5 279, M7 299); 2,155 in the report: 600 vertically in the channels between partitions 2 and 6, about 650 horizontally over partitions 3 to 6, 427 in the field
     - 7.5 min, one core
   * - FastRoute, M3 and M5 at full capacity in the channels between partitions (global adjustment 0, region adjustments of 0.2 elsewhere)
     - not usable: the region adjustments wrapped the capacity of gcells that the SRAMs already block (M3 resources 68,724,985 against 2,702,459)
     - 8.0 min
   * - CU-GR (global_route -use_cugr), the flow's layer settings
     - 10,417 units of wire overflow by its own count, 26,789 nets touching overflow
     - 1.1 min
   * - CU-GR, M3 and M5 as in the second row
     - 5,968, 15,409 nets
     - 0.9 min

CU-GR counts overflow differently and wrote no congestion report, so its figures are not comparable with FastRoute's, and it was not taken further. The picture of the first row's report (runs/images/dmx_top_congestion_top8_five.png, drawn by flow/congestion_map.py) shows the vertical overflow in the mouths of the channels between partitions 2 and 6 and the horizontal overflow on M6 along the partitions' edges in the top 20 um of the row, with a few streaks along the top of lane 0's output band and a column at the north edge over lanes 0 and 1's SRAM columns.

The flow now hands up to 1,000 units of the report's overflow to the detailed router at the top (ROUTE_OVERFLOW_LIMIT; the partition's limit stays 0), and keeps one repair round at global route there instead of three, since the top's remaining misses are the paths of review row E. Run top-9 is top-8's clock tree database taken on by the flow at commit 428d216: its global route repeats top-8's.

A scratch detailed route tested whether the overflow left in the router's model holds the top back. It took top-8's written global route (7_grt_failed, 749 units in the report, no repair round) into the flow's detailed_route call on eight threads. Its first iteration took 34 minutes and 27 GB and left 37,534 violations, mostly M2 and M3 spacing and shorts in the cell areas (M6 1,239, M7 548). The next ones fell to 5,698 (42 min), 4,040 (12 min), 299, 49, 24 and then 20, which the remaining iterations did not change (about a minute each, up to 33 GB). The 20 are all M4 metal spacing in the SRAM field, each between the lowest read data pin of an SRAM (rdata[0]) and the obstruction of the SRAM abutted below it in the same column: in each of the eight outer columns bank 1 over bank 0 and bank 0 over the delay bank (16), and in each of the four centre columns lane a's delay bank over lane b's (4). No other layer kept a violation, so the overflow on M6 over the partitions and at the channel mouths was routed. The SRAMs of a column now stand one halo (1.104 um) apart (commit 0ad2156), which moves the field's bottom from 184.46 to 182.26 um and leaves the band 61.30 um.

Run top-9's global route, at commit 428d216 on eight threads, took 2 h 51 min and gave exactly top-8's result (788 units in the router's total, 749 in the report), which the flow now accepted. On global-route parasitics fullrate setup was −1,065.1 ps at SS and −823.8 ps at FF, hold −198.3 ps at SS and −228.9 ps at FF, against −148.2 ps setup after the tree: repair_design first mended 469 slew misses with 531 buffers, and repair_timing then faced 11,326 failing endpoints, the worst out_data0[138]. Its first round was stopped after about 25 minutes, since the causes below call for a new floorplan (top-10), so top-9 has no 7_grt.odb.

A scratch first pass of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see the whole sign-off of a routed top once, the scratch detailed route was taken through the flow's own ECO and finishing scripts by hand (extract.tcl, the four eco.tcl sessions, finish.tcl, the GDS merge), with no repair at global route, and signed off from a scratch checkout with ``signoff run signoff/dmx_top.toml --only`` on every layout, logic and timing check but drc, rtl, equiv and gatesim (drc was left out as the longest; the function checks run in CI). The run's verdict was SIGNOFF FAIL: 10 checks passed, and crossings (only its stale pending row), routing, slack, clocks and electrical failed; power and ir ran apart (ir failed). None of its figures stands for the design: the timing lacks the repair that the flow makes at global route. What it showed:

- The clock tree came apart in routing. core_clk reached the top's 13,578 registers 670.7 to 1,166.0 ps after the mux at SS, a spread of 495.3 ps, and the worst clock-pin slew was 504.6 ps. The placer had put the clock mux's 19 cells 25 um up in the channel between partitions 3 and 4, and the root net from its OR gate to the two trunk buffers in the south strip routed 771 um for a half-perimeter of 303 um, up through the channel mouth into the band; the clock nets together routed 40,452 um for 28,164 um of half-perimeter. A fence now holds the mux in the strip (commit 38c2b70).
- Timing: fullrate setup −547.6 ps at SS on lane 5's converter input (review row E, made worse by routing), −1,011.4 ps on lane 0's outputs, hold −175.3 ps on scan inputs between block buffers of neighbouring lanes, where the clock skew lands. The ECO's Vt swaps did not help, and its gbd12 hold round left gbd12 setup at −2,043.8 ps at SS against −756.8 ps before, which was not traced further.
- Electrical: 885 pins over the slew limit at SS, the worst the test_mode net (3.06 ns at u_east_clock_gate.u_icg/SE and 2.97 ns at the partitions' test clock gates), which no repair touches because the functional modes hold it by case analysis, then the inputs of placement buffers on routes that detoured; 4 to 7 drivers over their capacitance limit.
- Power 427.6 mW (workload at TT, SRAMs and partitions by their views). The first IR run fed each supply over its whole M7 straps (the scratch checkout predated the feed points) and read 3.79% on VDD and 10.0% on VSS, the VSS worst at a cell just above the partition row at (109.5, 122.0) um, against the top's 2.5%.
- Clocks: pll_a and pll_b each drive the clock mux's two synchronizer registers of their branch straight from the port, with no tree between, which the check refuses (the flow builds no tree on them); 2,545 of 4,128 registers at ports lie more than the 41.7 ps allowed from core_clk's mean arrival (worst 121.5 ps); three ring_clk pins slew 179 ps at TT against 60 ps.
- Routing: no open, short or wire outside the die; the checker's only markers were the router's 20 M4 spacing violations at the abutted SRAMs (routing check 81 minutes).
- Passed: sdc, constrained and exceptions (every mode), and placement, structure, grid, macros, LVS (metal traced to the cells' and macros' pins; ASAP7 has no device deck), parasitics and corners. crossings passed every item and failed only on its pending row, which matched nothing and was removed.

The corrected floorplan (top-10)
--------------------------------

Run top-10 is top-8's synthesized and scan netlist (its products were taken over, their stamps unchanged) placed again at commit 38c2b70, with the SRAMs of each column 1.104 um apart and the clock mux fenced into a 12 um wide region of the south strip at the die's centre, then given its clock tree. The mux's cells were placed at about 7.5 um height in the strip, under the channel between partitions 3 and 4. After the tree, fullrate setup was −190.8 ps at SS and −116.1 ps at FF, hold +21.9 ps at SS and +8.1 ps at FF on placement parasitics; shift-mode hold went from −15.2 ps to +10.0 ps. The worst path is a scan input of a block buffer register (u_buffers0.u_block_buffer.block_valid), which the flow times in fullrate only because it leaves scan_en free for hold repair; the worst functional paths are review row E's converter inputs (lane 7 −151.7 ps, lane 6 −99.0 ps). core_clk's latency at its sinks is 439.5 to 703.6 ps at SS (rising edges, SRAM clock pins included), against 481.4 to 775.2 ps in top-8. Its global route, which takes about three hours, was not started in this session, since it could not end before the session's close.

Rows clear of the halos (top-11)
--------------------------------

Run top-11 is top-10 with the rows above and below each macro stopping one row short of its halo (commit 8e0f895), placed again (70,057 cells without taps) and given its clock tree. In a scratch power grid of this floorplan the first row above the partitions starts at 122.31 um, and both nets' M5 straps reach its outermost rails. After the tree, fullrate setup was −96.8 ps at SS and −47.9 ps at FF (TNS −249,813 ps at SS), hold +21.0 ps at SS and +9.0 ps at FF on placement parasitics; shift-mode hold went from −34.6 ps to +10.0 ps. The worst paths by clock::

    core_clk   -96.8   out_data1[16] and the other outputs of lanes 0 and 1 at the east edge
    lane_clk6  -24.7   converter inputs
    lane_clk7  -61.8
    lanes 0 to 5: +22.0 to +96.5

These are review row E's paths only, and each is 51 to 86 ps better than after top-8's tree; the scan-in path of top-10 is gone. core_clk's latency at its sinks is 420.3 to 705.7 ps at SS (rising edges, SRAM clock pins included). The clock mux sits in the strip, so its root net no longer crosses the channel. Top-11's global route was not started, since it takes about three hours and could not end before this session's close; the next session starts there from the saved clock tree database.

Clock buffers at the PLL pins and a buffered test_mode (top-12)
---------------------------------------------------------------

Run top-12 is top-11's placement given its clock tree again at commit 003d94d. Each of pll_a and pll_b now drives its branch of the clock mux through one BUFx4 at the pin (the tree builder stopped with a segmentation fault on these nets in a scratch probe, since they also feed the mux's gates), and repair_design runs with test_mode freed from its case analysis, which left the net on the port's BUFx2 before. test_mode now reaches its 21 loads through a BUFx8 at the pin and two repair buffers. The partition's clock tree stage, run again with the new script, rebuilt its databases bit-identical.

After the tree, fullrate setup was −96.9 ps at SS and −47.9 ps at FF (TNS −260,186 ps at SS), hold +21.0 ps at SS and +9.0 ps at FF on placement parasitics; shift-mode hold went from −34.6 ps to +10.0 ps, as in top-11. core_clk's network latency is 388.4 to 618.7 ps at SS (an SRAM clock pin last). A scratch probe of the 4,112 registers at the compensator ports put their core_clk arrival at 473.5 to 563.6 ps at SS, mean 528.5 ps, with one register more than the 41.7 ps allowed from the mean (placement parasitics, the tree's wires estimated on M5). The scratch pass had 2,545 of 4,128 such registers outside that window after routing.

The gate ahead of detailed routing now stands at 1,200 ps at the top (commit b7ccbab), so that the first pass reaches GDS with review row E's misses. The global route started from this tree.

The ECO's clock-tree swaps in the scratch pass (traced)
-------------------------------------------------------

The scratch pass's gbd12 ECO round (top-8s) reported setup going from −756.8 to −2,043.8 ps at SS. Reproduced on a copy of its input database, the round gave the same report and netlist, and two faults in flow/eco.tcl explained it. The walk that collects the cells of a failing path stopped only at a pin named CLK or CLKN, so on paths launched by an SRAM (clk) or a partition (core_clk) it ran on up the core_clk tree to the mux's output gate. Its setup rounds moved 21 tree cells from RVT to SLVT with no guard, the trunk and strip buffers and the stage buffers of lanes 0 to 4 among them, and its hold rounds moved lane 7's seven stage buffers back to RVT, since a clock buffer's setup slack covers only the paths that it launches. Second, the closing line read the timer's incremental worst and total slack, which had gone stale over thousands of swaps: a full update of the same state read −759.9 ps, and the saved database, read afresh, −960.0 ps, because the changed tree moved the register that the port budgets take their reference from. The walk now stops at the first clock pin of any name, and the closing figures follow a full update (commit 3ea7265)::

    gbd12 round, SS                      WNS (ps)    TNS (ps)       tree cells swapped
    input                                 -756.8     -143,027.1
    old script, its report line          -2,043.8   -3,974,720.5    28
    old script, database read afresh      -960.0     -137,392.5     28
    new script, database read afresh      -756.8      -73,008.8      0

The hold misses that no round could mend (−177 to −218 ps at FF) are scan-in pins: the ASAP7 scan flops carry an SI hold arc with no condition, which the timer keeps with scan_en held at 0, so they are shift paths seen in a functional mode. The partition's ECO, run again with the new script on its routed database, rebuilt 8_eco.odb bit-identical (12 setup swaps in the first fullrate round, one hold swap in the shift round).

Denser M5 straps for the next pass
----------------------------------

A drop estimate on top-12's database after the tree, built like sign-off's ir analysis (its layer resistances, the feed points, instance powers taken by name from the scratch pass's power check, the 18,406 unmatched cells at their master's average, and the channels between partitions raised to the scratch pass's routed power, 416.6 mW in all), read 3.57% on VDD in the channel between partitions 5 and 6 and 3.55% on VSS between the SRAM columns of lanes 6 and 7, against the top's 2.5%. Those channels had one M5 strap of each net, and the registers and clock buffers between the SRAM columns draw up to 9 W/mm² over 10 um. The top's M5 straps now stand 2.7 um apart outside the SRAMs, the space between SRAM columns gets one more pair every 5.4 um, and the M7 pairs are centred in the core, which moves the feed points with them (commit eb658ae). The same estimate then reads 1.87% on VDD and 1.79% on VSS. The new straps take 16 of 208 M5 tracks in the channels between partitions 1-2, 3-4 and 5-6, 8 in the others, and 40 to 48 of 373 between the SRAM columns, where top-8's global route used up to 267. Top-12 keeps the old grid. Two caveats stand: sign-off's own analysis, and this estimate, give the partitions no current at the top, and with 20.63 mW put on each partition's pins the estimate reads 3.90% and 3.78%; and no global route or routed ir check has run on the new grid.

Top-12's global route: over the overflow limit
----------------------------------------------

Top-12's global route (commit b7ccbab, eight threads) took 3 h 34 min and left 1,435 units of overflow in its report, 1,297 of them on M6, over the limit of 1,000, so the flow stopped and wrote 7_grt_failed.odb. The congestion map (images/dmx_top12_congestion.png) puts the overflow on M6 over partitions 2 to 6 along their edges beside the channels, where the router counts M6 at half its tracks. No repair round, detailed route, GDS or sign-off followed.

Two scratch global routes of the same tree database, each with the flow's steps up to its first slack report, ran beside it. With -critical_nets_percentage 10 the route came out exactly as the flow's (1,435 units), so that setup figure, −1,236.1 ps at SS (TNS −891,021 ps) before repair, stands for the flow's route too. Adding -resistance_aware gave −715.5 ps at SS (TNS −804,821 ps) and −494.2 ps at FF, but the router's final report then counted 4,245 units on M6. Which of the two a detailed route can finish is not known: a scratch detailed route of the flow's global route was started at the session's end and gave no result.


The partition's routing view and a clean global route (top-13)
----------------------------------------------------------------

Top-12's overflow lay where the global router halves M6: it takes M6 for a transition layer, since its default via is wide against the M6 pitch, and halves M6's capacity over every macro obstruction on M5 (GlobalRouter::adjustTransitionLayers in OpenROAD), which the hand-off LEF of the partition puts over its whole outline. The top now reads a routing view of the partition (flow/partition_route_view.py, made by make from the hand-off LEF) whose M5 obstruction covers only the bands of its M5 signal pins along the south and north edges, 0.5 um deep, and its floorplan blocks the rest of each partition's M5 with 1,016 routing blockages around the partition's supply pins (commit c550e85). The blocked area is the same as before; the power grid still makes 1,680 M5-M6 vias of each net into the partitions, as in top-12's database.

Run top-13 is the top rebuilt from synthesis at commit c550e85, with the denser M5 straps of commit eb658ae, on eight threads for placement and routing. Placement gave 71,946 cells (11,552.4 um² without the partitions and SRAMs). After the tree fullrate setup was −161.0 ps at SS (TNS −617,061 ps) and −107.1 ps at FF, hold +17.9 ps and +8.8 ps.

The global route then took 8 min 57 s and left no overflow (top-12: 3 h 34 min and 1,435 units). The router's derated M6 resources were 4,474,675 against 3,741,608 in top-12, and the total wire length 3,957,372 um against 4,472,358 um. On global-route parasitics fullrate setup was −194.0 ps at SS (TNS −533,035 ps) and −122.1 ps at FF before repair (top-12: −1,236.1 ps), hold −3.2 ps and −25.3 ps. The repair round took about 25 minutes: repair_design had mended 1,071 slew misses with 1,513 buffers before the route, and repair_timing resized 1,283 cells and added 127 buffers, leaving −153.2 ps at SS (TNS −463,972 ps, 9,139 endpoints) and −103.4 ps at FF, hold +21.4 ps at SS and −4.3 ps at FF after 22 hold buffers. The detailed route of this global route started at 16:17 from the frozen flow of commit c550e85.

Two findings from the tree's database (scratch timing on placement parasitics, fullrate, SS):

- Of the 7,912 violating endpoints, 7,427 are SRAM inputs, the worst −219.0 ps from lane 3's delay bank's falling-edge write_held register into wd_in[246] of its even bank: a half-cycle path. The falling edge reached that register 824 ps after the source edge, and the rising edge the SRAM 616 ps after it, along the same trunk, strip and pair tree. Each stage of the trunk is slower to fall than to rise where its input slew is large (250 ps at the west trunk buffer: 55.1 ps falling against 37.5 ps rising), and the mux's OR3x4 adds 30 ps more to the fall. Neither the clock tree stage nor repair looks at the tree's fall arrival.
- Nine scan-in pins missed, the worst −243.4 ps: in each top chain the step from the last falling-edge flop into the first rising-edge one is a half-cycle path, which the timer checks at the core clock in the functional modes (the ASAP7 scan flops' SI checks have no condition on SE), and the serpentine order left such steps up to 433 um long. The top's chains now take their falling-edge part in the direction that ends nearer a rising-edge flop and start their rising-edge part at the nearest one (PLACE_SCAN_JOIN, commit fb8dba0). The partition keeps its order: its placement rebuilt bit-identical with the new script.

The clock trunk's falling edge (scratch runs top-14 to top-16)
---------------------------------------------------------------

Run top-14 is top-13 placed again with the new chain order (commit fb8dba0, from top-13's power grid database). After the tree fullrate setup was −150.8 ps at SS (TNS −570,413 ps) and −107.1 ps at FF, hold +20.8 ps and +6.4 ps; its global route again left no overflow, with −259.3 ps at SS (TNS −507,759 ps) before repair. The tree databases of the next two runs start from top-14's placement, so the three compare on one placement.

Along the path of the first finding above, the falling edge gains on the rising one at every stage of the trunk: the mux's OR3x4 by 30 ps and each BUFx16f stage by 7 to 32 ps, the more the larger its input slew and its wire, since a buffer falls slower than it rises at SS (BUFx16f_SL in the kit's tables, 20 ps input slew and 15 fF: 22.6 ps rising, 24.3 ps falling; the gap grows with slew and with a resistive load). Scratch run top-15 put a buffer beside the mux and a repeater every 45 um of trunk wire (commit 0ec3937). The trunk's slews fell to 12 to 30 ps, but the eleven stages to a pair tree gave back what the slews had cost: write_held's falling edge came 854 ps after its source edge, against 824 ps in top-13, and after the tree setup read −164.6 ps at SS (TNS −602,631 ps), so the change was reverted (commit ab835c0). Scratch run top-16 built the trunk of INVx13 stages instead, with a second stage up each riser, so that every path has an even number of inverters and a fall and a rise alternate: −149.2 ps at SS (TNS −418,661 ps), −92.8 ps at FF, hold +15.0 ps and +7.8 ps, and the path above −178.0 ps. Of 6,863 violating endpoints there (placement parasitics, scan enable free), 5,755 are SRAM inputs (7,427 of 7,912 in top-13), 843 are registers behind the compensator return ports, whose budgets count from the tree's mean arrival (271 in top-13), and none is a scan input. The inverter trunk is now the flow's (commit add9c36). The falling edge still reaches write_held about 205 ps after its source edge where the rising edge reaches the SRAM 630 ps after, through the mux's OR3x4, the first inverter's 136 um of wire and the buffers of the pair trees; the SRAMs' reads have 209 ps of setup slack and their inputs 347 ps of hold slack in top-14, room that a later SRAM clock could use.
