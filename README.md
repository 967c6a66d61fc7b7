# Gangkhar-DMX

Gangkhar-DMX is the lane demultiplexer of a 400G short-reach coherent DSP, in ASAP7 at 1.2 GHz. Eight converter lanes of 256-bit words (16 complex samples per cycle, each with a forwarded clock) are captured, crossed into core_clk and split. One copy is cut into 64-word blocks for the frequency-domain dispersion compensator to the north; the other passes a programmable balancing delay and a time-domain bypass (I/Q skew shift, offset removal, shift-add gain). Each lane output is switched between the two paths on a block boundary with no sample lost or repeated, or runs on the undelayed bypass alone. The design has two levels: the lane partition dmx_lane, hardened once and placed eight times, and the top dmx_top with 32 SRAMs, the clock mux and the register ring master.

![dmx_top placed in run top-3, SRAM field over the row of eight partitions](runs/images/dmx_top_place.png)

**Status: the partition is signed off; the top is not.** After the RTL freeze, faults in the RTL and constraints weaker than the documents were found (review rows M to V). Each is repaired with a test that failed before its fix (runs/bench.rst, bench-8 to bench-14). The partition with every repair, run lane-15 (the lock in the 17th good cycle without d = 1, commit 4ff5d0d), is routed to GDS and signed off: SIGNOFF PASS with 26 checks passed (+3.2 ps setup at FF, +7.1 ps hold, 21.79 mW, IR drop 0.252% and 0.260%). It was built again from an empty build folder at commit bc4679c with the same figures and signed off there, SIGNOFF PASS with 26 checks, on the bench with bench-13's and bench-14's tests. The top with every repair has no routed result yet. Run top-36 (lane-15's views, one repair round at global route) was lost with its machine during its global route's repair round, after a route with no overflow that read −137.7 ps at SS and −3.5 ps at FF before repair (runs/top.rst, Run top-36). Run top-37 is the same top built again from synthesis: its placement repeats top-36's exactly, and it is detailed-routed with no violation, but not yet repaired, finished or signed off (open items below). A top from an empty build folder takes longer than a session (about nine hours to sign-off), so it finishes only when its build folder survives into the next session. The last routed top, run top-31 (lane-12's views, before review rows R, U and V), failed its sign-off with 21 checks passed. Its failures stand in signoff/pending, and four of their causes are traced and mended for the next routed top (runs/top.rst, Top-31's sign-off traced). The top's routed rows in the table come from top-29 and top-31.

Each figure names the run that made it, and runs/index.rst names each run's commit. The partition's sign-off figures come from run lane-15 (commit 4ff5d0d's RTL and flow, sign-off at commit 1b50be1, and again at commit bc4679c on a rebuild with the same figures), the routed top's from runs top-31 (the flow of commit 31f161a, sign-off at commit 3032746) and top-29 (the flow of commit f730e83), and older rows name their own runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, dmx_lane, repaired RTL | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed (lane-14, before the lock in the 17th good cycle: 26) | lane-15, sign-off |
| Setup, all modes, SS, 5% OCV, dmx_lane | 0 ps | +3.2 ps (fullrate at FF, a converter capture, the worst mode and corner); +12.2 ps at SS | lane-15, sign-off |
| Hold, all modes and corners, dmx_lane | 0 ps | +7.1 ps (shift, FF, a scan input) | lane-15, sign-off |
| Slew, capacitance and fanout, dmx_lane | Liberty and SDC limits, 320 ps slew | passes (worst slew 267.7 ps at SS) | lane-15, sign-off |
| Static IR drop, dmx_lane | 0.5% | 0.252% VDD, 0.260% VSS | lane-15, sign-off |
| Power, dmx_lane, workload | | 21.79 mW (TT, fullrate) | lane-15, sign-off |
| Routing, DRC and LVS, dmx_lane | clean | 0 router violations, DRC and LVS pass (metal traced to the cells' pins) | lane-15, sign-off |
| Elastic buffer crossing bounds, dmx_lane | pointer half a period, entries one period | pointer 112.6 ps (slack 289.9 ps), entries 463.1 ps (slack 339.9 ps) at SS | lane-12, own timing session |
| Clocks inside dmx_lane | | skew 22.2 ps, latency 167.9 ps (scan_clk at SS), clock slew 36.3 ps, port skew 14.1 ps | lane-15, sign-off |
| Setup, fullrate, SS, dmx_top | 0 ps | −229.6 ps after the clock tree, on placement parasitics; −239.4 ps flat | top-4 (cts-4), flat check on cts-4 |
| Setup, fullrate, SS, dmx_top, new pin plan | 0 ps | −173.0 ps after the clock tree, on placement parasitics | top-5 |
| Setup, fullrate, SS, dmx_top, SRAM enables unshared | 0 ps | −148.2 ps after the clock tree, on placement parasitics, all on review row E's paths (lane 7's converter inputs, lanes 0 and 1's outputs) | top-8 |
| Setup after the tree, dmx_top, repaired RTL | 0 ps | −130.7 ps at SS (TNS −44,117 ps, lane 1's outputs, review row E), −58.7 ps at FF; hold +23.0 ps and +2.9 ps before the shift-mode hold repair, on placement parasitics | top-31 |
| Detailed route and routed repair, dmx_top, repaired RTL | 0 violations, 0 ps | 0 router violations (2 h 39 min); on the routed extraction −100.7 ps at SS (TNS −6,156 ps), −26.8 ps at FF, hold +9.7 ps and +1.8 ps after the routed repair stage's hold and slew repairs, no slew or capacitance pin | top-31 |
| Forwarded clocks at their last buffer, after the registers' mean | | north_clk +246 ps (SS), +120 ps (FF) with its gate at the die's centre (top-31's tree, enable freed in a scratch session); with the gates fenced at their pins north_clk +26.5 and +8.8 ps, east_clk +55.4 and +26.4 ps | top-31 and top-32 (a branch's top with lane-12's views), scratch one-corner sessions on placement parasitics |
| Setup, fullrate, SS, dmx_top, corrected floorplan | 0 ps | −96.8 ps after the clock tree, on placement parasitics, all on review row E's paths (lanes 0 and 1's outputs, lanes 6 and 7's converter inputs) | top-11 |
| Hold after the tree, dmx_top | 0 ps | +9.0 ps at FF (fullrate), +10.0 ps in shift after repair | top-11 |
| Global route overflow, dmx_top | 0 | 0 units, 8 min 57 s (1,435 units in 3 h 34 min on top-12 before the partition's routing view) | top-13, the flow's global route |
| Setup on global-route parasitics after repair, dmx_top | 0 ps | −153.2 ps at SS (TNS −463,972 ps), −103.4 ps at FF; hold +21.4 ps at SS, −4.3 ps at FF | top-13 |
| Setup on global-route parasitics after repair, dmx_top, SRAMs clocked later | 0 ps | −157.8 ps at SS (TNS −20,307 ps), −90.4 ps at FF; hold +25.9 ps at SS and +7.0 ps at FF with no hold buffer added (top-17: −191.7 ps, TNS −294,433 ps, 786 hold buffers) | top-18 |
| Static IR drop estimate, dmx_top, feed points every 20 um | 2.5% | 2.46% VDD, 2.30% VSS on the grid as built; 1.77% and 1.78% with one M6 pair centred on the partitions' pins (3.90% and 3.78% at 40 um) | scratch estimate on top-12's tree database |
| Detailed route of the top's global route, dmx_top | 0 violations | 20 after 57 iterations, all M4 spacing at abutted SRAMs (2 h 32 min, 33 GB, eight threads); the overflow itself routed | scratch route of top-8's global route |
| Setup on global-route parasitics, dmx_top | | −194.0 ps at SS before repair (−1,236.1 ps on top-12, −1,065.1 ps on top-9) | top-13 |
| Sign-off of the routed top, SRAMs clocked later | SIGNOFF PASS | FAIL: 24 checks pass (drc, lvs, routing with 0 violations, power, function checks); slack, clocks and electrical open on signoff/pending; ir, levels and record failed on the run's set-up (the partition's report absent, the old figures recorded), and a run of power, ir, slack and levels with the report in place passed power, ir and levels and recorded the new figures | top-18, sign-off |
| Sign-off of the routed top, flow of commit 6c6fb69 | SIGNOFF PASS | FAIL: 26 checks pass (drc, lvs, routing, equiv, gatesim, power 577.8 mW, ir); setup −27.4 ps (lane 7's converter input, row E), outputs −70.8 ps (lane 1, row E), hold −7.7 ps at FF and −12.0 ps in shift, port skew 66.3 ps (118 of 4,128 outside), 64 slew pins | top-27, sign-off |
| Sign-off of the routed top, routed repair stage (flow of commit f730e83) | SIGNOFF PASS | FAIL: 26 checks pass (drc, lvs, routing, equiv, gatesim, mutants, power 579.6 mW, ir 1.62% and 1.71%); hold passes in every mode and corner; setup −33.9 ps at SS (return inputs behind the stage's hold cells, lane 7's converter input), −47.4 ps at FF, outputs −73.6 ps (lane 1, row E), port skew 49.2 ps (25 of 4,128 outside), 9 slew pins (worst 392.4 ps), 1 capacitance pin (23.81 fF against 23.04) | top-29, sign-off |
| Setup and hold, fullrate, dmx_top, routed repair stage | 0 ps | −60.6 ps at SS (TNS −1,089 ps), −47.4 ps at FF after the ECO, hold +11.0 ps at SS and +1.6 ps at FF, on the flow's extraction (top-28: −74.4 ps, −48.3 ps, −7.5 ps) | top-29 |
| Flat timing, top-29 with the routed partition | 0 ps | setup −78.7 ps at SS (lane 1's outputs, row E), −49.3 ps at FF (lane 7's converter input); hold passes in all six sessions (+1.6 ps at FF) | top-29, check-flat-timing |
| Flat clocks, top-29 | 100 ps skew and 595 ps insertion for core_clk; 80 ps and 350 ps for lane_clkN | core_clk insertion 660.1 ps (an SRAM clock pin, row I), skew 325.2 ps in shift; lane_clk4 to 7 insertion 353.0 to 526.4 ps (row E), lanes 0 to 3 pass | top-29, check-clock-tree |
| Own checks on top-29's final netlists | pass | floorplan, SLVT 11.5% of 78,074 cells, IR feed pattern, scan shift through 80 chains (2,100 cycles in 760 s), 30 rate switches (shortest pulse 416.667 ps, 240 of 240 relocks, 0 words out of order) pass | top-29, make own checks |
| Setup, fullrate, dmx_top, routed, flow of commit 6c6fb69 | 0 ps | −68.7 ps at SS (TNS −2,204 ps), −37.1 ps at FF after the ECO, hold +14.6 ps at SS and −7.7 ps at FF, on the flow's extraction (top-23: −184.8 ps, −18.3 ps) | top-27 |
| Setup on global-route parasitics after three repair rounds | 0 ps | −60.9 ps at SS (TNS −1,013 ps), −67.2 ps at FF; hold +23.4 ps at SS, −10.9 ps at FF; 3 slew or capacitance pins | top-28 |
| Sign-off of slack, electrical and clocks, routed top, three repair rounds | 0 ps, 320 ps slew, 41.7 ps port skew | setup −23.7 ps at SS, −48.3 ps at FF (lane 7's converter inputs), outputs −77.4 ps (lane 1), hold −7.7 ps at FF, −12.5 ps in shift, 62 slew pins, worst 358.5 ps, port skew 66.3 ps (136 of 4,128 outside) | top-28, sign-off --only |
| Setup, fullrate, SS, dmx_top, routed, frozen RTL | 0 ps | −184.8 ps after the ECO (TNS −9,943 ps), hold −18.3 ps at FF, on the flow's extraction | top-23 |
| Sign-off of the routed top, frozen RTL | SIGNOFF PASS | FAIL: 25 checks pass (drc, lvs, routing, equiv, gatesim, power 582.0 mW, ir); setup −106.6 ps (row E converter input), outputs −204.7 ps, hold −20.4 ps, port skew 86.6 ps, 234 slew pins, levels | top-23, sign-off |
| Static IR drop, dmx_top, routed, centred M6 pair | 2.5% | 1.63% and 1.75% | top-23, sign-off |
| Setup on global-route parasitics after repair, resistance-aware router, two rounds with slew repair | 0 ps | −48.1 ps at SS (TNS −337 ps), −7.4 ps at FF; hold +25.1 ps at SS, +0.9 ps at FF; 3 slew or capacitance pins (top-23 after one round: −202.1 ps, TNS −14,947 ps, hold −29.1 ps at FF) | top-25 (checkpoint lost) |
| Setup on global-route parasitics after repair, flow of commit 6c6fb69 | 0 ps | −94.5 ps at SS (TNS −1,668 ps), −87.0 ps at FF (lane 7's converter input, row E); hold +12.9 ps at SS, −4.2 ps at FF; 6 slew or capacitance pins; no overflow | top-27 |
| Setup at global route before repair, resistance-aware router | | −102.1 ps at SS, −30.6 ps at FF (−191.7 ps and −186.5 ps without), no overflow | scratch global route on top-23's tree |
| SLVT share, frozen RTL | at most 35% of cells | dmx_top 11.1% of 77,019 cells (routed, after the ECO's swaps; top-23: 13.2%) | top-27, check-slvt |
| Setup, fullrate, SS, dmx_top, routed, SRAMs clocked later | 0 ps | −120.3 ps, 218 of 42,743 endpoints (review row K's reset paths); outputs −112.0 ps (row E); −134.5 ps on the flow's extraction after the ECO | top-18, sign-off |
| Hold, dmx_top, routed, SRAMs clocked later | 0 ps | −21.4 ps at FF on 85 return inputs (fullrate), −37.7 ps at FF on 82 scan inputs (shift) | top-18, sign-off |
| Port skew and clock slew, dmx_top, routed | 41.7 ps, 60 ps | 77.0 ps at SS (569 of 4,128 outside); 76.8 ps at TT on 2 pins | top-18, sign-off |
| Static IR drop, dmx_top, routed, feed points every 20 um | 2.5% | 2.45% VDD, 2.28% VSS (partitions at 20.63 mW each), passes | top-18, sign-off of power and ir |
| Sign-off of the routed top, all three modes | SIGNOFF PASS | FAIL: 24 checks pass (routing with 0 violations, drc, lvs, crossings, grid, power, sdc, constrained, exceptions, bench, coverage, mutants, gatesim); fails slack, clocks, electrical, ir; macros mended in the configuration since (passes alone) | top-13, sign-off |
| Setup, fullrate, SS, dmx_top, routed | 0 ps | −180.2 ps after the ECO, 7,138 of 42,743 endpoints (SRAM inputs behind falling-edge registers, review row I); outputs −122.8 ps (row E) | top-13, sign-off |
| Hold, dmx_top, routed | 0 ps | −30.4 ps at FF on 50 scan-in pins, −8.0 ps at SS on 3 return inputs | top-13, sign-off |
| Port skew, dmx_top, routed | 41.7 ps | 71.6 ps at SS, 742 of 4,128 port registers outside | top-13, sign-off |
| Static IR drop, dmx_top, routed | 2.5% | 3.83% VDD, 3.72% VSS (partitions at 20.63 mW each) | top-13, sign-off |
| Power, dmx_top, workload, routed | | 572.3 mW (TT, fullrate; partitions at their run's 20.63 mW, SRAMs by their views) | top-13, sign-off |
| Scratch first pass of the top, sign-off without drc | SIGNOFF PASS | fails slack (−547.6 ps setup on registers, −1,011.4 ps on outputs, −175.3 ps hold at SS), electrical (885 slew misses, test_mode 3.06 ns), clocks (untreed pll branches, port skew 121.5 ps) and ir; passes placement, structure, grid, crossings, LVS, macros, parasitics, corners, power, sdc, constrained, exceptions; routing fails only on the 20 SRAM spacing violations | top-8s (scratch) |
| core_clk after routing, dmx_top | 100 ps skew, 595 ps insertion | 670.7 to 1,166.0 ps at SS (skew 495.3 ps) | top-8s (scratch) |
| Power, dmx_top, workload | | 427.6 mW (TT, fullrate; SRAMs and partitions by their views) | top-8s (scratch) |
| core_clk skew and insertion, flat | 100 ps, 595 ps | 125.1 ps, 510.9 ps at SS in fullrate (168.3 ps in shift, where the partitions' lane registers lead on purpose); estimate before the top's routing | flat clock check on cts-4 |
| Shift-mode hold at the top before repair | | −27.7 ps on 43 endpoints, 46 buffers (−510 ps and out of buffers on cts-3) | top-4 (cts-4) |
| lane_clk skew and insertion, flat | 80 ps, 350 ps | 16.6 to 37.8 ps, 192.2 to 567.4 ps; lanes 4 to 7 fail (estimate) | flat clock check on cts-4 |
| Released bypass latency, pin to pin | at most 11 cycles | 10, at every phase of every lane and after every lock event | bench-8, test=workload and test=phase |
| Lane throughput | 19.2 GS/s | 19.201 | bench, test=workload |
| Testbench in sign-off | every run passes, 40 s in all | 15 of 15 items, 9 runs, 23.2 s; gatesim 18 of 18 on both partition netlists (46 s in lane-8 with the top's placement beside it) | lane-9, sign-off |
| Testbench at the top, repaired RTL | every run passes, 40 s in all | 24 of 24 items, 10 runs, in the CI run on commit fa137db; the runs took 42 s in all there, over the 40 s (bench-14) | CI on commit fa137db |
| Mutants | 26 of 30, 14 of 20 in control logic | top 28 of 30, 16 of 20; partition 28 of 30, 19 of 20 | CI on commit fa137db, lane-15 sign-off at commit bc4679c |
| Coverage | 90% of lines and branches | top 98.02% and 98.16% (CI on commit fa137db); partition 99.17% and 98.65% (lane-15 sign-off at commit bc4679c) | CI on commit fa137db, lane-15 sign-off |
| Partition utilization | 62% | 61.3% with the repair allowance, 54.8% placed, 59% routed | lane-12 |
| Top outline | 3:2, channels at most 10 um | 544.8 x 363.2 um (1.500), channels 10.0 um | top-1 |
| SLVT share | at most 35% of cells | dmx_lane 1.6%, dmx_top 10.6% of 79,543 cells (routed, after the ECO's swaps; top-13: 17.5%) | lane-4, top-18 (check-slvt) |
| Scan chains | at most 1,000 flops | dmx_lane 8 chains of 127 to 901, dmx_top 16 of its own of 409 to 903 and 80 at its pins; all 80 shift their pattern through in simulation (top-27's final netlist with the routed partition, 2,100 cycles in 582 s; top-23, top-18 and top-13 passed too) | lane-4, top-27, check-scan-shift |
| 30 rate switches under traffic | no core_clk pulse under 416.7 ps, every lane relocks | shortest pulse 416.667 ps, 240 of 240 relocks, 0 words out of order (top-27's final netlist with the routed partition lane-9; top-23 and top-18 passed too) | top-27, check-rate-switch |
| Flat timing, routed top with the routed partition | 0 ps | setup −76.5 ps at SS (lane 1's outputs, row E), −42.4 ps at FF (lane 7's converter input); hold −7.7 ps at FF (11 endpoints, a scan link between return registers), −12.0 ps in shift at FF (scan_in[79]), as sign-off read them, once the check refers the port budgets to the top's own registers as sign-off does (before: −88.2 ps setup, −23.3 ps hold on 278 return inputs, runs/top.rst) | top-27, check-flat-timing (commit of 2026-12-26) |
| core_clk skew and insertion, flat, routed | 100 ps, 595 ps | 638.3 ps insertion at SS in fullrate (an SRAM clock pin, row I), 303.4 ps skew in shift (top-23: 730.4 and 379.3 ps) | top-27, check-clock-tree |
| lane_clk skew and insertion, flat, routed | 80 ps, 350 ps | skew 18.0 to 35.3 ps; insertion 163.4 to 330.0 ps on lanes 0 to 3, 352.8 ps on lane 4, 419.9 to 527.3 ps on lanes 5 to 7 (row E; top-23: lanes 0 to 4 passed) | top-27, check-clock-tree |
| Cell count, dmx_lane | 24,000 planned | 22,874 after synthesis (5% under) | lane-15 |
| Cell count, dmx_top own | 16,000 planned | 43,830 after synthesis (2.7 times) | top-1 |
| Static IR drop, dmx_top | 2.5% | 4.40% VDD, 10.28% VSS, fed at the specification's 1,000 points | top-8s (scratch) |
| DRC, routing, LVS, dmx_top | clean | LVS passes (metal traced to the pins); routing: no open or short, 20 M4 spacing violations at abutted SRAMs; drc not run | top-8s (scratch) |

The partition lands under its plan because SKEW_RANGE barely moves its size: the skew shifter was about 2,200 cells with one rail's history (the second rail added 1,017 cells at SKEW_RANGE 32) and the shift-add gain is about 12,000, so the largest accepted range (32) was taken as the one nearest 24,000. The top lands far over the plan's 16,000 because its 13,969 flip-flops (six 256-bit registers per lane) each bring an inverter (ASAP7's flops have QN only) and each lane has three 256-bit 2:1 muxes; the locked cell limit of 32,000 allows 48,000 at synthesis. The specification carries both corrected figures.

## Using it

The test command, which CI runs through `.ci/run`:

    make -j 4 ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the top (the partition is tested where it stands in the top, so its own configuration is held to lock and design there), the partition's flow through placement and its abstract, `signoff run --early` on the placed partition and on the top's synthesized netlist, and the floorplan and scan check on the placed partition. `make` builds both levels through placement (partition first, then the top with the partition's abstract), `make LEVEL=dmx_lane finish` continues the partition through the clock tree (cts), global routing with its repair (grt), detailed routing (route) and the ECO stage (eco) to GDS, each stage a target of its own (the top has one more, reroute, between route and eco: hold, slew and port-register clock repairs on the routed extraction, then every net routed again from the guides), and `make signoff` builds both levels to GDS, writes the top's hand-off LEF and Liberty views (one session a corner, as the partition's), runs `signoff run` on each with --record and then the project's own checks (`make own-checks`). Required tools: OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off tool. Only SIGNOFF PASS from it counts as signed off; open items stand in signoff/pending with their reasons.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | dmx_top, dmx_lane and their units, wrappers in rtl/lib |
| sim/ | models of the SRAM macros and of the few kit cells that the wrappers instantiate |
| model/, tb/ | reference model and the self-checking top-level testbench |
| constraints/ | one SDC per level and mode (fullrate, gbd12, shift) |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their settings |
| checks/ | the project's own checks beyond `signoff`, with bad inputs in tests/cases/checks |
| signoff/ | sign-off configurations, locked limits and the open items |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table, run records and layout pictures |

## Open

Each item below is also a row of signoff/pending, a row of the review table or a record under runs/.

- The top is not signed off. Run top-37, the top with every repair on lane-15's views (top-36 built again after its machine was lost), is detailed-routed with no violation (1 h 20 min on fourteen threads). Its global route stage left no overflow and, after one repair round and the closing slew repair, −78.6 ps at SS and −53.4 ps at FF, all on review row E's paths (lanes 0 and 2's outputs, lanes 5 to 7's converter inputs). A scratch timing session on its routed extraction read −97.8 ps at SS and −96.1 ps at FF (row E's converter inputs of lanes 6 and 7 and outputs, SRAM write and return inputs), hold −21.7 ps at FF and −25.1 ps in shift, and 125 slew pins, which the routed repair stage repairs (runs/top.rst, Run top-37). Its routed repair stage, ECO, GDS, hand-off views and sign-off have not run: from an empty build folder the top does not reach them within one session, so they run in the next session from the detailed route's checkpoint if the build folder survives, and otherwise after the whole flow again. The last routed top, run top-31, is routed with no router violation through its ECO to GDS, and its sign-off failed with 21 checks passed (signoff/pending): setup −15.4 ps at SS on lane 5's return inputs and −26.7 ps at FF on lane 6's converter input, outputs −52.8 ps on lane 6 (row E), hold −7.6 ps at FF on a scan link in lane 5's block buffer, and 4 slew pins up to 348.3 ps. Its gatesim failure (a 0 ps pulse inside the power-up clk_rst_n, judged by the bench) and its IR drop (2.58% and 2.86%, with the M6 pair 2.16 um off the partitions' pin middle) are traced and mended for the next routed top, and its sdc, exceptions, clocks and constrained checks, which ended in ERROR on a 60-minute audit session, now run with patience 3. Top-29's sign-off (the RTL before the repairs) had 26 checks passed, among them hold in every mode and corner and ir. On top-37's synthesized netlist with lane-15's final netlist, sign-off's gate-level runs (signoff run --only gatesim) pass every bench run from four start states (the final netlist's item fails, as there is no routed top), and the netlist rate-switch check (make check-rate-switch) passes: 30 switches under traffic, shortest core_clk pulse 416.667 ps against 416.667 ps, 240 of 240 lane status reads locked, no word out of order.
- Review row R: from commit 1c45fe2 the north and east ports are timed against north_clk and east_clk, the clocks generated on the ports, in fullrate and gbd12, and the forwarded clock gates stand beside their pins. Shift mode keeps core_clk's mean, because test_mode holds the gates' test enable at 1 and the timer passes no rising edge through them. The flow's two-corner sessions cannot use the generated clocks (the timer gives them one corner's latency at every corner) and count the ports from core_clk at the pin driving each forwarded port, with 80 ps and 70 ps more on the output delays. Measured on top-32's tree against one-corner sessions, that stand-in is up to 110 ps pessimistic in setup, and at FF it reads hold on cmp_blk −7.2 ps where the generated clock reads +4.8 ps (runs/top.rst). No routed top has been signed off with these constraints. The locked limits now count cmp_* and out_* against those pins in fullrate and gbd12 and against core_clk's mean in shift, as the constraints do.
- The testbench's runs take more than sign-off's 40 s: 42 s in all in a CI run of .ci/run on commit fa137db (bench-14), 51 s on commit d224400 (bench-12), and 59 s with bench-13's resets beside the top's global route. Sign-off notes that this slows gatesim and mutants; no check fails on it.
- Weaknesses found in the repairs and not mended: the forward-gates check accepts any register behind buffers and inverters at a gate's enable (not only forward_enable) and does not check that the gate's clock comes from the core_clk tree; the clockmux run's rate switches with late lane clocks apply no lane clock jitter, and the lock under jitter at a coincident phase is tested by the phase run for lock events other than rate switches; no run builds the worst case of the relock bound at a coincident phase (a search on a stale sample replaced in its 17th cycle, then a last d = 1 in the 15th cycle of the next), so the bound of edge 55 rests on its derivation and a scratch model of the search, and the phase run's latest relock is edge 51; raw_data's partition budget (50% output delay) gives the whole half-cycle path to the partition and leaves the top's wire none (specification, Port budgets); the 450-cycle hold keeps out_valid low for at least 450 core cycles after every core reset; clk_rst_n's 4-cycle minimum for running sources is met with no margin when the new falling-edge synchronizer's first stage goes metastable; a running scan_clk is cleared by its own branch about 10 ns before the ring_clk count can act, which holds only while ring_clk is no faster than 100 MHz; the stale-return test passes with any hold above about 396 cycles; the resets run judges ring_req_ready and ring_rsp_valid from the second ring_clk edge with ring_rst_n low, where the interface manual says the first. The interface manual says that a core reset clears the core copies of the configuration, while the RTL keeps the copy (an unreset register) and holds out_valid low until the refresh has brought the ring node's values across; no documented port tells the two apart (bench-13). The global route stage reads overflow from the router's congestion report, which FastRoute writes only when overflow is left, so a missing report counts as no overflow; a trial of the router's -use_cugr option on top-36's tree left 21,629 units and wrote no report, and the flow does not use that option (runs/top.rst, Run top-36).
- Review row E (serious): from any band, lanes 5 to 7's converter paths and lane clocks and lanes 0 to 2's output paths run 340 um or more along the die. Every remaining setup miss of top-27 is one of these paths, and of top-29 all but the return inputs behind the routed repair's hold cells. A probe of the partitions' clock chains on top-28 found room for about three BUFx4 stages less on lane 1's core_clk pin (its launched hold +47.0 ps at FF) and two on lane 0's, which would move their outputs' setup by about as much; it needs a plan for the partitions' scan_clk pins, which hang on the same chain, and a new tree and route (runs/top.rst). On top-27's global route the long nets between repeaters on them that routed on M2 in the band between the partition row and the SRAM field, whose M6 carries lanes 4, 2 and 3's buses, took up to 183 ps each (runs/top.rst). Lane clock insertion on lanes 4 to 7 (352.8 to 527.3 ps against 350 ps) fails for the same distance. Moving the capture point or the output register changes the plan's latency budget.
- RTL freeze was declared at commit 3930345, after review rows K and L. Seven faults found after it (review rows M to S, five in the RTL and two weak constraints) and four more in their first fixes (row T) were repaired in the RTL, the testbench and the constraints through commit 804a001, which is the RTL now frozen: the elastic buffer's lock point after every lock event, a pause of core_clk that the lanes did not see (the clock mux now drives a restart flag, core_restart, to every partition), the skew shift's history after a change of side, path requests judged on stale returns after a core reset (held for 450 cycles), and a clock mux that cut core_clk pulses short at clk_rst_n and could not leave a source stopped high (each branch is now cleared on its own falling edge, and a stopped source after eight ring_clk cycles of clk_rst_n). Each has a test that failed before its repair (runs/bench.rst, bench-8). The repairs were taken through a new run of both levels, not an ECO of the frozen layout, so no ECO script or patch belongs to them. Review row U, found later (a lane could lock at d = 0 when its lane clock changed rate during the lock count after a rate switch), was repaired at commit c2531de with its test in the clockmux run (bench-9). Row V (lanes at a coincident phase relocked late or never under lane clock jitter, because the repairs of rows M and U tied the lock to d = 1 in two fixed cycles) replaces both repairs with one rule at commit aeaf51f, with its test in the phase run (bench-10), and was taken through lane-14 and top-35 (top-34 was lost with its machine). That rule still missed one case: runs of jitter that lengthened with its rising miss limit put every reload on the last cycle of a run, and the lane never relocked. At commit 4ff5d0d a search that sees no d = 1 in 17 consecutive good cycles loads the pointer and locks in that cycle, with its tests in the phase run (bench-12), and is taken through lane-15 and top-37 (top-36 was lost with its machine; top-37 is routed, not yet finished). Review row E stays open as a plan item.
- Review row I: the falling edge of core_clk still lags its rising edge at SS after the inverter trunk; run top-18 clocks the SRAMs later instead (CTS_MACRO_DELAY): after its tree, 563 of 1,785 violating endpoints were SRAM inputs (top-13: 7,427 of 7,912; placement parasitics, scan enable free).
- The compensator port registers' clock (review rows H and I): 25 of 4,128 outside the 41.7 ps window at SS in top-29's sign-off (49.2 ps; top-27: 118, 66.3 ps), after the routed repair stage's 139 leaf moves; 23 fall outside at TT and at FF, where top-27 had 2 and 1, so some moves overshoot by about a stage. The routed ECO rounds of branch s10-eco, which routed incrementally, stopped on DRT-1231; the stage routes every net again instead (runs/top.rst).
- IR drop at the top (review row 12): 1.62% VDD and 1.71% VSS against 2.5% in top-29's sign-off with the M6 pair centred on the partitions' pin middles (commit 902baed) and feed points every 20 um; 2.58% and 2.86% in top-31's, whose taller partition (lane-12) had moved that middle by 2.16 um. The pair is centred again and the power grid stage checks it (commit dbb460a); not yet measured on a routed top.
- Flat checks of the routed top-29 with lane-9: flat hold passes in all six sessions (+1.6 ps at FF), flat setup fails on review row E (−78.7 ps at SS on lane 1's outputs, −49.3 ps at FF on lane 7's converter input). The earlier flat/sign-off hold difference on the return inputs (top-27: −23.3 ps flat against −7.7 ps) is traced: read flat, the constraints' helper took core_clk's mean arrival, from which the top's port budgets count, over the partitions' registers too (347.1 ps against 364.6 ps at FF), and the check now leaves them out as sign-off does; on top-27 it then reads sign-off's −7.7 ps (runs/top.rst). The flat clock check fails core_clk insertion (660.1 ps against 595 ps) and skew (325.2 ps in shift against 100 ps), both from the SRAMs' deliberate clock delay of review row I, and lane_clk4 to 7 insertion (353.0 to 526.4 ps against 350 ps, row E). The scan shift simulation and the netlist rate-switch check pass on top-29's final netlists.
- Mutants: the top's draw on the current RTL (CI on commit fa137db, and the function run of `signoff run --only bench,coverage,mutants` at commit f6ebdc3, the same survivors) caught 28 of 30 in the main draw and 16 of 20 in control logic (the limit is 70%). The two main survivors are in the forwarded clock enable, which the interface leaves undefined before the first core reset release (25, the test clock gate's select, and 27, core_reset_n inverted in the enable's next value, which only starts the forwarded clocks during the first core reset). The four control survivors, 93, 98, 106 and 109, are in the status crossing of the ring nodes (the handshake's request and the destination's capture), where a read still returns a whole snapshot at most one handshake round older or newer and the interface manual bounds a status read as at most 20 ring_clk cycles old. Survivor 100 of the draw in CI on commit d224400 (15 of 20) is caught by bench-14's exact relock edge. The partition's own draw caught 28 of 30 and 19 of 20 in its sign-off at commit bc4679c; survivor 109 of lane-15's draw at commit 1b50be1 (18 of 20) is caught by bench-13's core resets between two ring_clk edges. The partition's survivors are 13, the ring reset synchronizer's second stage without its asynchronous clear, which takes the partition's ring reset one ring_clk edge late at the partition's own ring_out_valid, a port that the top's bench does not see, and 29 and 94 in the status crossing, which change nothing at the documented ports while core_clk runs (runs/bench.rst, bench-11). Catching 13 needs a bench of the partition alone, which the plan does not have.
- The flat timing and flat clock checks read a copy of the partition's crossing bounds (checks/flat_crossings.sdc), which can drift from the partition's constraints. The IR feed pattern check (make check-feed-pattern, seen to fail on a copy with a point removed and one with a point moved off its strap) passes at the 20 um pitch on run top-29's final database.
- The plan's cell figures are off: the partition is 9% under 24,000 because the shift-add gain, not the skew shifter, dominates its size, and the top is 2.7 times the plan's 16,000 because of its 13,969 registers. The locked limits say 48,000 and 32,000 cells, twice the requirements' figures.
