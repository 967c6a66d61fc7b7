Partition dmx_lane, first placement to routed layout
====================================================

First synthesis and size
------------------------

The first synthesis at SKEW_RANGE 16 gave 20,354 cells (21,769 after scan swap at SKEW_RANGE 32). SKEW_RANGE barely moves the size: a generic synthesis gave 21,225 cells at 8, 21,625 at 16 and 21,691 at 32, because the shift-add gain (about 12,000 cells, 32 rails each with two variable shifts, a sum, rounding and saturation) dominates and the skew shifter is about 2,200. SKEW_RANGE was therefore set to 32, the accepted value nearest the planned 24,000, and the partition stays 9% under its plan. The requirement that the skew range dominates the partition does not hold for this implementation of the gain.

Placement
---------

The first placement (lane-1) missed by 230.6 ps. The worst paths ended at out_data (M0) and at the falling-edge capture registers::

    out_data[254]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  784.96 1015.54 -230.57 (VIOLATED)
    u_capture.capture_data[255]$_DFF_N_/D (SDFLx1_ASAP7_75t_L)  358.05  426.39  -68.34 (VIOLATED)

The port budgets of the partition had not yet been derived from the top's, so the merge saw the whole top share on its input. With the derived budgets (ret_* and dly_* at 50% of the period, out_* at 80% output delay, since the top's east wire takes most of the 45% budget), lane-2 placed at −24.4 ps in fullrate and −5.0 ps in gbd12. lane-3 repeats it at SKEW_RANGE 32 (−26.1 ps, −6.7 ps). The remaining paths in both are the capture registers against the lane clock at the pin with ideal clocks::

    u_capture.capture_data[255]$_DFF_N_/D (SDFLx1_ASAP7_75t_L)  362.34  388.44  -26.11 (VIOLATED)

The converter's data arrives up to 40% of the period after the lane clock at the pin, and the capture register samples on the falling edge after the lane clock's own insertion, so this path gains the tree's insertion once clocks are propagated. It did: after the clock tree the partition met setup at SS (+2.3 ps) and hold at FF (+9.9 ps).

Routing
-------

Global routing of lane-3 had no overflow (34.7% of the derated resources on M2 to M5). Detailed routing took 57 minutes on 4 threads and ended with 0 violations and 142 mm of wire. The flow's own timing after routing read −10.5 ps (TNS −27.5 ps) at SS and +6.6 ps of hold at FF in fullrate.

.. image:: images/dmx_lane_route.png

Sign-off run
------------

The first whole `signoff run` of the partition (on final.odb and final.gds of lane-3) reported, among its items::

    FAIL  structure    5 of 6 items passed
            fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": net2174, ...
    PASS  lvs          7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    FAIL  slack        49 of 54 items passed
            fail setup/fullrate/SS: -0.01352 ns (at least 0), dly_sob to release_valid$_SDFF_PN0_/D
            fail output_setup/fullrate/SS: -0.006594 ns (at least 0), out_data[253]$_DFF_P_/QN to out_data[253]
            fail hold/shift/SS: -0.0463 ns (at least 0), scan_in[0] to u_capture.capture_data[0]$_DFF_N_/SI; 265 of 8268 endpoints miss

Of the other checks, placement, size, design, lvs (metal traced to the cells' pins, since ASAP7 has no LVS deck), crossings (9 of 9), equiv (5 of 5), parasitics and corners passed. electrical failed on 64 to 111 pins over the 320 ps slew limit, with the worst on a few high-fanout nets (_31618_/A2 at 336 ps at SS), and on the eight scan_in ports that meet a scan flop with no buffer. The bench item failed on the resets run, which is open at the top as well.

The eight fighting drivers are the partition's scan_out nets. The scan stitch removes the tie cell that the RTL puts on each scan_out, but not the buffer that synthesis placed after it, so each port keeps two drivers. The same fault leaves the partition's timing views with no scan_out arcs, which opens two items at the top. Hold in shift mode is not repaired because the flow repairs only fullrate and gbd12. The setup misses of 13.5 ps and 6.6 ps are left for the ECO stage.

The run's verdict was SIGNOFF FAIL, with 17 checks passed, among them routing (0 router violations), grid, drc (36 of 72 windows run, only stock-rule markers), lvs, clocks (33 of 33), equiv, rtl and crossings. Its clock trees at SS:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Mean
     - Skew
   * - core_clk
     - 127.5 to 145.2 ps
     - 133.6 ps
     - 17.6 ps
   * - lane_clk
     - 142.4 to 161.2 ps
     - 149.7 ps
     - 18.8 ps
   * - ring_clk
     - 62.6 to 68.2 ps
     - 65.0 ps
     - 5.6 ps

Slack by mode and corner (worst setup and hold, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - fullrate
     - −13.5, 28.3
     - 39.7, 15.1
     - 66.3, 7.3
   * - gbd12
     - 40.6, 28.3
     - 86.8, 15.1
     - 106.7, 7.3
   * - shift
     - 1,552, −46.3
     - 1,598, −37.4
     - 1,625, −31.8

Further failures: gatesim (16 of 18 runs fail at 94.163 ns, lane 2, cycle 43, on the synthesized netlist as well as the final one, so the layout is not the cause), power and ir (the workload clocks ring_clk at 2.5 ns, faster than the 10 ns of the constraints), and record (no row in runs/signoff.csv). The slew misses come from one BUFx24 (net431) that placement left driving 167 loads, because the double-driven scan_out nets stopped repair_design at global route (RSZ-0074) and that step was taken out.

The ECO stage did not work. Its first round brought setup from −10.5 ps to +0.5 ps with four Vt swaps and one pin swap, but detailed routing then crashed on a net whose pins the swap had changed without clearing its wire. With pin swaps off, the incremental route started with 287,207 violations and was stopped. The routed database above is therefore the one before the ECO, and `make LEVEL=dmx_lane finish` stops at the ECO stage until it is reworked. The routed layout also comes from a placement that the front end had since redone, so the next make run rebuilds the partition from the clock tree on.

What was not run or is open: the rest of the sign-off items beyond those quoted (recorded in build/ by that run and not committed), IR drop against the partition's 0.5% share, the partition's clock skew and insertion against the flat targets (they are judged at the top), and the scan shift simulation.

Second pass (lane-4)
--------------------

The second pass rebuilt the partition from placement with the fixes that the first sign-off run called for. Placement now sets M2 to M5 as the routing layers and buffers the test inputs, which buffer_ports had skipped under case analysis. The scan stitch removes the synthesis buffer with the tie, so each scan_out has one driver. The clock tree stage repairs shift-mode hold in a session of its own at SS and FF, and frees the kit's delay cells (HB1xp67 to HB4xp67) for hold repair, which had spent four BUFx2 on each converter input::

    shift hold wns before -45.0 ps
    [INFO RSZ-0032] Inserted 540 hold buffers.
    shift hold wns after 10.0 ps

repair_design runs again before global routing, on placement parasitics, so the slew misses of lane-3 are mended there. Global routing had no overflow, and detailed routing finished with 0 violations in 41 minutes at four threads.

The ECO stage was rewritten. Since the three threshold flavours of an ASAP7 cell share one layout, a swap between them changes no wire, so the stage swaps cells on the routed database with replace_cell and never reroutes. Each failing setup path moves its cells one step towards SLVT, and each failing hold path moves cells with at least 40 ps of setup slack one step towards RVT. It runs fullrate, shift, gbd12 and fullrate again, each in a session of its own on one extraction of the routed database::

    routed fullrate SS setup wns -6.2 tns -6.2 hold wns 27.2 ps
    flavour swaps: 56 for setup, 0 for hold
    after eco fullrate SS setup wns 10.4 tns 0.0 hold wns 20.7 ps
    routed shift FF setup wns 1630.3 tns 0.0 hold wns -1.1 ps
    flavour swaps: 0 for setup, 50 for hold
    after eco shift FF setup wns 1630.3 tns 0.0 hold wns 5.0 ps

The first ECO run wrote the database after extracting it, and extraction drops the router's patch wires. Sign-off then failed routing on 7,092 Min_Area markers on M2 and lvs on four wires that the GDS lacked, where KLayout had warned that it joined short path segments. Extraction now runs in a session that writes only the SPEF, and the stream step again fails on any warning but the units and the empty SRAM cells. The rerun had neither fault.

.. list-table::
   :header-rows: 1

   * - Stage
     - fullrate SS setup
     - fullrate FF hold
     - shift hold
     - Cell area
   * - clock tree
     - −7.1
     - +9.4
     - +10.0 (FF, placement parasitics)
     - 3,444 (57%)
   * - global route, after repair
     - −3.5
     - +10.0
     - −
     - 3,495 (58%)
   * - routed, extracted
     - −6.2
     - +6.2
     - −1.1 (FF)
     - 3,495
   * - after the ECO
     - +10.4
     - +6.2
     - +5.0 (FF), +13.5 (SS)
     - 3,495

The whole sign-off run on this layout, with --record (its figures are the first rows of runs/signoff.csv)::

    PASS  structure    6 of 6 items passed, 50 s
    PASS  lvs          7 of 7 items passed, 139 s
    PASS  electrical   19 of 19 items passed, 156 s
    PASS  slack        54 of 54 items passed, 156 s
    PASS  routing      6 of 6 items passed, 273 s
    PASS  bench        15 of 15 items passed, 1022 s
    PASS  gatesim      18 of 18 items passed, 1065 s
    PASS  drc          3 of 3 items passed, 1076 s
    PASS  mutants      2 of 2 items passed, 1219 s
    OPEN  ir           0 of 2 items passed, 1673 s
            fail drop/VDD: 0.53786 % (at most 0.5), 3.76 mV at input1685 (48.033, 108.81)
            fail drop/VSS: 0.517 % (at most 0.5), 3.62 mV at input1709 (48.087, 108.54)
    figures: ... power_mw=20.486 period_ns=0.8333 setup_slack_ns=0.011312 hold_slack_ns=0.003846 ...
    SIGNOFF FAIL dmx_lane (not signed off): 24 passed; failed: power, record; open: ir

power and record failed only because their pending rows no longer matched a failure, and the rows were removed. Every functional and layout check passed. The IR drop lies 8% over the share, at the port buffers under the north edge, where the M1 and M2 rails carry the current to the nearest M5 strap through via stacks with no M3 or M4 straps in between. The partition draws 20.5 mW in the workload, 3.2 W/mm² of its outline, a little over the 3 W/mm² that the grid was sized for. The next run halves the strap pitch to 2.7 um.

Denser straps (lane-5)
----------------------

lane-5 repeats lane-4 from the power grid on, with the M5 strap pitch halved to 2.7 um, so the partition has 21 pin shapes of each supply instead of 11. The clock tree came out exactly as in lane-4, and detailed routing again ended with 0 violations. The ECO made 21 setup swaps and 51 shift-mode hold swaps. The whole sign-off run with --record (its figures are now the partition's rows of runs/signoff.csv)::

    PASS  slack        54 of 54 items passed, 81 s
    PASS  lvs          7 of 7 items passed, 135 s
    PASS  routing      6 of 6 items passed, 242 s
    PASS  drc          3 of 3 items passed, 828 s
    PASS  gatesim      18 of 18 items passed, 832 s
    PASS  mutants      2 of 2 items passed, 977 s
    PASS  power        6 of 6 items passed, 1400 s
    FAIL  electrical   10 of 19 items passed, 80 s
            fail slew/fullrate/SS: 10 pins over; worst _34857_/A 0.3239 ns (at most 0.32), _34858_/A1 0.3239 ns (at most 0.32)
            fail slew/fullrate/FF: 57 pins over; worst _34857_/A 0.3347 ns (at most 0.32), _34858_/A1 0.3347 ns (at most 0.32)
    SIGNOFF FAIL dmx_lane (not signed off): 24 passed; failed: ir, electrical

IR drop fell to 0.217% on VDD and 0.238% on VSS, inside the 0.5% share (ir failed only on its stale pending row, and a later run of lock, electrical and ir alone passed ir). The slew misses are all loads of two BUFx10 buffers that placement put on nets of 78 and 93 loads (net482 and net715), whose routes grew around the denser straps. A swap to SLVT did not bring them under the limit, and the ECO cannot resize a driver without rerouting. A trial resize to BUFx16f with an incremental reroute of the four touched nets stopped on DRT-1231 (a pin with no access point on an untouched scan enable net), as the sign-off notes warn. The fix is to take the slew margin of repair_design before global routing from 10% to about 20% and route again, which did not fit in this pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-4
     - lane-5
   * - setup, worst mode and corner
     - +11.3 ps
     - +10.4 ps
   * - hold, worst mode and corner
     - +3.8 ps
     - +4.5 ps
   * - static IR drop
     - 0.538%
     - 0.238%
   * - slew misses
     - 0
     - 10 at SS, 57 at FF
   * - power, workload
     - 20.49 mW
     - 20.54 mW
   * - wire length
     - 142,089 um
     - 143,222 um
   * - core_clk skew inside the partition
     - −
     - 23.9 ps (sign-off clock_skew_ns)

.. image:: images/dmx_lane_route.png

Converter budget and routing margin (lane-6)
--------------------------------------------

Run lane-6 placed the partition again on the new converter budgets (40 ps minimum in shift mode, taken from the top's tree of run cts-4, and 100 ps of the window for the top), with repair_design's slew margin at 20% before global routing and repair at global route aiming at 40 ps. The shift-mode hold repair then needed 279 buffers against 540, and no delay cell landed on the converter inputs; the converter's setup at C0 kept 0.9 ps after routing. But the run came out worse than lane-5 elsewhere, and no sign-off run was made on it::

    after repair fullrate SS setup wns 2.3 tns 0.0 hold wns 29.1 ps
    routed fullrate SS setup wns -62.5 tns -5519.0 hold wns 26.7 ps
    after eco fullrate SS setup wns -28.4 tns -1569.7 hold wns 26.5 ps
    _31533_/B                             320.00  467.39 -147.39 (VIOLATED)

Repair at global route did not reach its 40 ps target (+2.3 ps), and detailed routing again lost about 65 ps, on paths from dly_sob and ret_sob through BUFx2 and BUFx6f placement buffers with fanouts of 9 to 65 to the release and merge registers. The slew limit is missed by far more than on lane-5, so the larger slew margin did not cure it on this placement. The next run has to size those placement buffers before global routing rather than rely on margins. The lane-5 layout, which the sign-off figures in the README come from, is no longer what make builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-5
     - lane-6
   * - setup after the ECO, fullrate SS
     - +10.4 ps (sign-off)
     - −28.4 ps (flow report)
   * - worst slew
     - 334.7 ps (sign-off, FF)
     - 467.4 ps (flow report, SS)
   * - shift hold buffers
     - 540
     - 279
   * - converter slack at C0, fullrate SS
     - +10.4 ps with 25 ps for the top
     - +0.9 ps with 100 ps for the top

Fanout limit and pin columns (lane-7)
-------------------------------------

The slew misses of lane-5 and lane-6 came from placement buffers that repair_design had left on very wide nets. On lane-6's final database 338 signal nets had more than 24 loads, the widest 172 (a BUFx24), and 265 had more than 32, almost all select lines of the 256-bit multiplexers. The flow now sets a fanout limit of 24 before every repair_design (placement, clock tree and the start of routing), so the select lines are split into buffer trees while the cells are still free to move. At the clock tree stage fullrate setup was −4.8 ps at SS, and the global route after repair was +4.5 ps.

The same run first tried the top's new pin plan (review row G) with the partition's west and east pins squeezed into the upper 64.8 um of its edges, so that lane 0's output could run under them. Global routing then left the output paths short, and repair on the global routes did not recover them in three rounds, because each round's legalization and incremental routing took back what it had gained::

    after repair round 1 fullrate SS setup wns -44.7 tns -200.1 hold wns 32.3 ps
    after repair round 2 fullrate SS setup wns -39.6 tns -181.8 hold wns 32.3 ps
    after repair round 3 fullrate SS setup wns -43.6 tns -305.5 hold wns 32.3 ps
    Error: route.tcl, 89 setup misses by 43.6 ps at global route, over 30 ps

The worst path runs from an output register through its inverter and port buffer, which the placer had put 11 um apart in the crowded upper corner. It has only 20% of the period less the uncertainty, about 142 ps from the mean clock arrival, and the register's clock-to-output, the inverter and the buffer alone take about 135 ps, so there is no room for the longer wires. The pin columns went back to the full height of the edges, and the top runs lane 0's output in the lowest 40% of the row instead. The repeated repair at global route stays in the flow.

Sign-off with the fanout limit (lane-8)
---------------------------------------

Run lane-8 is lane-7's netlist with the pin columns at full height again, placed, routed and signed off (``signoff run signoff/dmx_lane.toml``, commit 2d7c5a0 plus the pending rows of this pass). Global routing needed one repair round, detailed routing ended with no violations, and the ECO swapped 12 cells. The slew misses of lane-5 and lane-6 are gone, and the electrical check failed only because its pending row no longer matched anything, so the row was taken out and the run repeated::

    after repair round 1 fullrate SS setup wns 4.5 tns 0.0 hold wns 29.1 ps
    detailed route violations: 0
    after eco fullrate SS setup wns 11.0 tns 0.0 hold wns 27.2 ps
    SIGNOFF FAIL dmx_lane (not signed off): 24 passed; failed: power, ir

Power and IR drop were not judged. The top drives each partition's scan_clk pin from core_clk in every mode (review row F), so the workload runs that pin at 0.8333 ns, and the power check refuses a clock that runs faster than its signed-off period (10 ns in the locked limits). The partition's layout is not at fault. The fix is at the top: a clock gate enabled by test_mode in front of each partition's scan_clk pin, which the top's trunk must then hang where the pin hangs now. It was not made in this pass, because the top's tree would have to be built and checked again.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-5
     - lane-8
   * - setup, worst mode (fullrate, SS)
     - +10.4 ps
     - +3.5 ps
   * - hold, all modes and corners
     - +4.5 ps
     - +6.1 ps
   * - slew misses
     - 10 at SS, 57 at FF
     - 0
   * - nets over 24 loads
     - −
     - none (338 on lane-6)
   * - cell area
     - 3,459 um²
     - 3,503 um²
   * - wire length
     - 143,222 um
     - 149,101 um
   * - power and IR drop
     - 20.54 mW, 0.238%
     - not judged (scan_clk period of the workload)
   * - checks passed
     - 24, failed electrical
     - 24, failed power and ir

The sign-off figures are in runs/signoff.csv. The bench took 46 s in that run against the 40 s of the requirements, with the top's placement running beside it.

Sign-off pass (lane-9)
----------------------

Run lane-9 is the partition built again from a clean build directory at commit ed5338f (its inputs are those of lane-8; only a new top-level file joined the library list, which gave the same netlist) and signed off with ``signoff run signoff/dmx_lane.toml --record``. The top now gates each partition's scan_clk pin with test_mode (review row F), so in the workload the pin stands still and the power check judged the partition at its locked periods. The two pending rows of lane-8 (power and ir) were taken out once the first run reported that nothing failed under them, and the run was repeated::

    fullrate SS setup wns 12.5 tns 0.0 hold wns 27.2 ps        (final.rpt)
    power: 20.63 mW on the run test=workload, mode fullrate, corner TT
    ir: drop/VDD 0.23571 % (at most 0.5), drop/VSS 0.21014 %
    SIGNOFF PASS dmx_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup +3.5 ps (fullrate, FF) and hold +6.1 ps (shift, SS) are lane-8's figures, since the layout is the same. The bench's simulations took 23.2 s in all. The routed partition, from synthesis to GDS, took about 22 minutes on this machine in this session. The sign-off figures are in runs/signoff.csv.

At commit c84bb07 routing became two stages, global and detailed, each in a session of its own. The partition was routed again that way from its clock tree database: global route ended as before (−152.5 ps at SS before repair, +4.5 ps after one round), detailed route with 0 violations, and the routed database came out the same byte for byte, so the ECO and finish stages did not run again and lane-9's sign-off stands for that commit.

Repairs after the freeze (lane-11)
----------------------------------

This session's machine started with an empty build folder. Commit 1bd6806, the layout of lane-9, was first rebuilt from it to GDS as a check of the machine: the flow's figures came out exactly as lane-9's (fullrate SS setup +12.5 ps and hold +27.2 ps, FF setup +3.5 ps, final.rpt), in 37 minutes.

Run lane-11 is the partition of the repaired RTL (review rows M to S): the elastic buffer's first search cycle accepts only d = 1 and takes the new input core_restart, the skew shift's history holds both rails, and the pointer path into the synchronizer is bounded to half a core period. The skew shift's second rail added 248 registers::

    synthesis        21,769 cells        22,832 cells
    die              57.834 x 110.160    57.834 x 114.480 um (height from the cell area, 62% with growth and taps)
    cell area        3,286.7 um2         3,431.7 um2 after scan
    final.rpt        fullrate SS setup wns 12.6 tns 0.0 hold wns 26.2 ps
                     fullrate FF setup wns 1.7 tns 0.0 hold wns 6.7 ps

The whole sign-off run (commit 3ce5936's configuration, eight jobs, 21 minutes with the top's placement beside it, --record) passed::

    setup/fullrate/FF | 0.001691 ns (at least 0), cvt_data[252] to u_capture.capture_data[252]$_DFF_N_/D
    hold/fullrate/FF | 0.006699 ns (at least 0), u_skew_shift.history[292]$_DFF_P_/QN to u_skew_shift.history[132]$_DFF_P_/SI
    power: 21.737 mW; drop/VDD 0.25286 % (at most 0.5), drop/VSS 0.22529 %
    SIGNOFF PASS dmx_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The partition is 4.3 um taller than lane-9, and its power rose from 20.63 to 21.74 mW with the second rail's history. The worst setup path is now a converter capture at FF (+1.7 ps), as in lane-9 (+3.5 ps).

Second round (lane-12)
----------------------

Run lane-12 is the partition after the second round of repairs (review row T): the first edge out of a core reset now loads the elastic buffer's pointer (restart_settle is set in reset). The run was also the first to rebuild the partition after the top had been started in the same build tree, and its stream stage stopped on KLayout's DEF reader, which read the top's routing view of the partition from the partition's folder beside its own LEF::

    ERROR: RuntimeError: Duplicate MACRO name: dmx_lane (inside MACRO) (line=10, cell=, file=dmx_lane_route.lef) in Layout.read

The routing view is now written into the top's build folder (commit 31f161a), and the finish stage ran again. Flow and sign-off (commit 31f161a's configuration, eight jobs, 25 minutes with the top's placement beside it, --record)::

    final.rpt        fullrate SS setup wns 13.7 tns 0.0 hold wns 26.4 ps
                     fullrate FF setup wns 4.9 tns 0.0 hold wns 7.4 ps
    setup/fullrate/FF | 0.00493 ns (at least 0), cvt_data[45] to u_capture.capture_data[45]$_DFF_N_/D
    power: 21.97 mW; drop/VDD 0.20429 % (at most 0.5), drop/VSS 0.20057 %
    SIGNOFF PASS dmx_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The elastic buffer's new bounds, read on the routed database and its extraction in an own timing session (fullrate, SS), leave wide margins: the Gray pointer bits reach the synchronizer 79.9 to 112.6 ps after the write (bound 416.7 ps less uncertainty, slack 289.9 ps, a spread of 32.7 ps between the bits), and the worst path from an entry, into slip_count through the lock logic, takes 463.1 ps against 803.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-9
     - lane-11
     - lane-12
   * - cells after synthesis
     - 21,769
     - 22,832
     - 22,786
   * - setup, worst (fullrate, FF)
     - +3.5 ps
     - +1.7 ps
     - +4.9 ps
   * - hold, worst
     - +6.1 ps
     - +6.7 ps
     - +7.0 ps
   * - power (TT, workload)
     - 20.63 mW
     - 21.74 mW
     - 21.97 mW
   * - IR drop, VDD and VSS
     - 0.236%, 0.210%
     - 0.253%, 0.225%
     - 0.204%, 0.201%
   * - cell area after routing
     - 3,503 um²
     - 3,663 um²
     - 3,678 um²

Lock search's last cycle (lane-13)
----------------------------------

Run lane-13 is the partition with review row U's fix (commit 6be4c6b): the 16th cycle of a lock search, like the first, takes only d = 1. It ran from synthesis at 07:27 to its views at 08:12 (eight routing threads), and the whole sign-off (eight jobs, 25 minutes with the top's placement beside it, --record) passed::

    final.rpt        fullrate SS setup wns 13.8 tns 0.0 hold wns 23.5 ps
                     fullrate FF setup wns 1.7 tns 0.0 hold wns 7.3 ps
    setup/fullrate/SS | 0.021627 ns (at least 0), ret_sob to out_data[1]$_DFF_P_/D
    hold/fullrate/SS | 0.023451 ns (at least 0), out_data[240]$_DFF_P_/QN to out_data[244]$_DFF_P_/SI
    drop/VDD | 0.227 % (at most 0.5), drop/VSS | 0.23186 %
    SIGNOFF PASS dmx_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its hand-off LEF is byte-identical to lane-12's, so the top's floorplan and pin plan stand.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-12
     - lane-13
   * - cells after synthesis
     - 22,786
     - 22,853
   * - setup, worst (fullrate, FF)
     - +4.9 ps
     - +1.7 ps
   * - hold, worst
     - +7.0 ps
     - +7.3 ps
   * - power (TT, workload)
     - 21.97 mW
     - 21.78 mW
   * - IR drop, VDD and VSS
     - 0.204%, 0.201%
     - 0.227%, 0.232%
   * - cell area after routing
     - 3,678 um²
     - 3,669 um²

Run lane-14
-----------

Run lane-14 is the partition with review row V's lock rule (commit aeaf51f): the search locks at the first cycle with d = 1 once 16 good cycles have passed. It ran from synthesis at 15:14 to its views at 15:42, on eight routing threads, with 22,862 cells after synthesis. Sign-off's slack check on that layout failed on one shift-mode hold path at FF::

    fail hold/shift/FF: -0.00114 ns (at least 0), scan_in[3] to u_capture.capture_data[206]$_DFF_N_/SI; 1 of 8790 endpoints miss

The path runs from the scan input through its input buffer to the first register of chain 3. The tree stage's shift repair had left it at +9.9 ps, routing took it to −4.2 ps in the flow's own timing, and the ECO's flavour swap took the buffer to RVT and the path to −0.9 ps, with no slower flavour left. A margin of 20 ps for every shift path in that repair ran out of buffers (2,579, RSZ-0060). The repair now times the eight scan input buffers at half their early delay (commit 89164ea), and the partition ran again from its tree at 16:50::

    shift hold wns before -41.0 ps
    shift hold wns after 9.9 ps (8 scan input buffers at half their early delay)
    routed shift FF setup wns 1628.6 tns 0.0 hold wns 7.4 ps

The whole sign-off (commit d6d73d0's configuration, eight jobs, 20 minutes with the top's placement beside it, --record) passed::

    setup/fullrate/FF | 0.003138 ns (at least 0), cvt_data[109] to u_capture.capture_data[109]$_DFF_N_/D
    hold/fullrate/FF  | 0.00797 ns (at least 0), skew_data[80]$_DFF_P_/QN to skew_data[229]$_DFF_P_/SI
    hold, worst       | 0.007282 ns (shift, SS)
    drop/VDD | 0.26957 % (at most 0.5), drop/VSS | 0.20029 %
    mutants  | 26 of 30 caught, 17 of 20 in control logic
    SIGNOFF PASS dmx_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its hand-off LEF is byte-identical to lane-13's, so the top's floorplan and pin plan stand.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-13
     - lane-14
   * - cells after synthesis
     - 22,853
     - 22,862
   * - setup, worst (fullrate, FF)
     - +1.7 ps
     - +3.1 ps
   * - hold, worst (shift, SS)
     - +7.3 ps
     - +7.3 ps
   * - power (TT, workload)
     - 21.78 mW
     - 21.75 mW
   * - IR drop, VDD and VSS
     - 0.227%, 0.232%
     - 0.270%, 0.200%
   * - cell area after routing
     - 3,669 um²
     - 3,669 um²

The mutant check drew its mutants anew for the changed RTL. Two of the three survivors of the control draw are in the new lock logic: the miss limit's rise with bit 4 stuck at 0, which drops the limit to 2 after the first reload by the miss limit instead of raising it to 18, and the clear of seen_two at a load turned into a set, which makes a search that loaded on an early sample reload at its first late one. The bench's runs did not tell either from the design. The phase run now tests both (bench-10), and the mutant check alone on the changed bench (commit 665066e) caught both: 26 of 30 and 19 of 20, with survivors 6, 13, 23, 29 and 94 outside the elastic buffer. Coverage misses the saturation of the miss limit at 31, which no run reaches.

Lane-14 rebuilt
---------------

This session's machine started with an empty build folder. The partition was built again from commit 16460e8 (lane-14's RTL and flow) on the same thread counts, from synthesis at 18:46 to its views at 19:43. Every figure came out as lane-14's: 22,862 cells after synthesis, fullrate setup +13.7 ps at SS and +3.1 ps at FF, hold +8.0 ps at FF in the flow's final report. The top's placement on these views gave exactly run top-34's cell count and area (runs/top.rst).

The whole sign-off (commit 16460e8's configuration, eight jobs, 39 minutes with the top's placement and tree beside it, --record) passed, and its 16 recorded figures left runs/signoff.csv unchanged::

    setup_slack_ns=0.003138 hold_slack_ns=0.007282 power_mw=21.754 cell_area_um2=3669 wire_length_um=1.5231e+05
    drop/VDD | 0.26957 % (at most 0.5), drop/VSS | 0.20029 %
    mutants  | 26 of 30 caught, 19 of 20 in control logic
    SIGNOFF PASS dmx_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The same five mutants survived as in the mutant check alone on the changed bench in lane-14's record: 6, 29 and 94 in the status crossing of the ring node, 13 in the ring reset synchronizer and 23 in a gain operand bit. The bench's simulations took 63 s in all against the requirements' 40 s, with the top's placement running beside them.

The bench of bench-11 (runs/bench.rst) was merged at commit f7d12c6, and the whole sign-off ran again on the same layout (commit f7d12c6's configuration, six jobs, 48 minutes with the top's global route beside it, --record). It passed with the same recorded figures, and the mutant check now catches survivors 6 and 23::

    mutants  | 28 of 30 caught, 19 of 20 in control logic (survivors 13, 29 and 94)
    coverage | 99.183 % of lines, 98.013 % of branches
    SIGNOFF PASS dmx_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Run lane-15
-----------

Run lane-15 is the partition with the elastic buffer of commit 4ff5d0d (review row V's lengthening runs of jitter): a search that sees no d = 1 in 17 consecutive good cycles loads the pointer with that cycle's sample and locks, and the miss limit is a constant 17 (runs/bench.rst, bench-12). The flow and constraints are lane-14's. It ran from synthesis at 06:26 to its views at 07:36, on four threads and eight in routing, beside the top's synthesis. Synthesis gave 22,874 cells (lane-14: 22,862). The global route stage ended after its first repair round, and the detailed route left no violation::

    global route fullrate SS setup wns -43.1 tns -7778.2 hold wns 31.3 ps
    after repair round 1 fullrate SS setup wns 2.8 tns 0.0 hold wns 31.5 ps
    after repair round 1 fullrate FF setup wns 8.0 tns 0.0 hold wns 9.9 ps
    detailed route violations: 0
    after eco fullrate FF setup wns 3.2 tns 0.0 hold wns 5.9 ps
    fullrate SS setup wns 12.3 tns 0.0 hold wns 26.5 ps      (final report)
    fullrate FF setup wns 3.2 tns 0.0 hold wns 7.6 ps

Commit ede8863 changed the top's number of repair rounds, whose setting is also among the partition's route stamps, so the views' make ran the partition's global route, detailed route, ECO and finish again from the same tree database (07:05 to 07:35). They came out with the same reports and final figures, and the views were written from that second pass.

The whole sign-off (commit 1b50be1's configuration, with bench-12 merged; eight jobs, 34 minutes beside the top's placement, --record) passed::

    setup_slack_ns=0.003206 hold_slack_ns=0.007118 power_mw=21.788 cell_area_um2=3670.6 wire_length_um=1.5218e+05
    drop/VDD | 0.25229 % (at most 0.5), drop/VSS | 0.25986 %
    mutants  | 28 of 30 caught, 18 of 20 in control logic (survivors 13, 29; 94, 109)
    coverage | 99.171 % of lines, 98.649 % of branches
    SIGNOFF PASS dmx_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The mutant draw follows the RTL, so the change to the elastic buffer drew a new set. Survivors 13, 29 and 94 are lane-14's (ring reset synchronizer, status crossing). Survivor 109 is new: it clears u_ring_node.awaiting_config one core cycle after every core reset, whether or not the configuration has arrived, so the configuration crossing's refresh request after a core reset lasts about one reset length. The resets run's core resets always met a ring_clk edge inside it. Bench-13 adds core resets that fall between two 10 ns ring_clk edges across a transfer, which the mutant fails (runs/bench.rst). The mutant check has not been run again on that bench. The bench's simulations took 52 s in all, over sign-off's 40 s note.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-14
     - lane-15
   * - cells after synthesis
     - 22,862
     - 22,874
   * - setup at FF, sign-off (ps)
     - +3.1
     - +3.2
   * - hold, sign-off (ps)
     - +7.3
     - +7.1
   * - power, TT fullrate (mW)
     - 21.75
     - 21.79
   * - static drop VDD / VSS
     - 0.270% / 0.200%
     - 0.252% / 0.260%
   * - mutants caught, main / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 18 of 20

Lane-15 rebuilt, and signed off on bench-13 and bench-14
---------------------------------------------------------

The machine of the session of 2026-12-28 (evening) started with an empty build folder, so lane-15 was built again from synthesis at commit bc4679c (the same RTL, flow and constraints as lane-15), on four threads (eight in routing), in 27 minutes (22:20 to 22:47). Every flow figure repeats lane-15's: 22,874 cells after synthesis, setup +12.3 ps at SS and +3.2 ps at FF, hold +7.6 ps at FF in the flow's final report, and no router violation.

The whole sign-off at commit bc4679c (eight jobs, 22:58 to 23:52, --record, beside the top's placement) ended in SIGNOFF PASS with 26 checks passed. The recorded figures in runs/signoff.csv did not change. Its bench holds bench-13's core resets between two ring_clk edges and bench-14's exact relock edge. Mutants: 28 of 30 caught in the main draw (survivors 13 and 29, as before) and 19 of 20 in control logic (survivor 94); survivor 109 of lane-15's draw is caught now, by bench-13. Coverage 99.171% of lines and 98.649% of branches, IR drop 0.252% VDD and 0.260% VSS, port skew 14.1 ps (lane_clk at SS), clock slew 36.3 ps.
