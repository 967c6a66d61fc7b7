Specification
=============

Gangkhar-DMX is the lane demultiplexer of a 400G short-reach coherent DSP. Four 16 GBd dual-polarization carriers arrive as eight converter lanes, each a 256-bit word of 16 complex samples per cycle with a forwarded clock. Each lane is captured in its forwarded clock, crossed into core_clk and split. One copy is cut into blocks of 64 words for the frequency-domain dispersion compensator to the north, which returns every word after its latency L. The other copy passes a programmable balancing delay and the time-domain bypass (I/Q skew shift, offset removal, shift-add gain). Each lane output carries one of the two paths at one word per core cycle (19.2 GS/s per lane at 1.2 GHz) and is switched between them on a block boundary with no sample lost or repeated. On short spans a lane can release the delay and run on the undelayed bypass alone (RELEASE).

The block is built in ASAP7 in two levels, one hardened lane partition placed eight times and the top. What is seen at the ports and registers is specified in the interface manual, which this specification does not repeat. Cell counts, areas and power figures below are estimates until the first synthesis and the first power run, and timing and power that rest on the typical-only SRAM model stay estimates after that. No figure in this specification comes from a run yet.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Planned cells
     - Contents
   * - dmx_lane
     - u_lane0 to u_lane7
     - 24,000 each
     - capture, elastic buffer, release mux, time-domain corrections, merge, ring node
   * - dmx_top
     - 1
     - 16,000, without the partitions
     - block buffers, balancing delays, return registers, switch controller, clock mux, ring master and node, reset synchronizers, 32 SRAMs

The first synthesis corrected both figures. The top's own logic came to 43,830 cells: 13,969 registers (six 256-bit registers per lane), one inverter after each because ASAP7's flip-flops have only an inverted output, and three 256-bit 2:1 multiplexers per lane. The partition came to 21,769 cells at SKEW_RANGE 32.

The partition's sizing parameter is SKEW_RANGE, the skew-shift range in samples, accepted from 8 to 32. It barely moves the partition's size (21,225 generic cells at 8 and 21,691 at 32 before the skew shift's history held both rails, which added 1,017 cells to the synthesized partition at 32), because the shift-add gain of 32 rails is about 12,000 cells and the skew shifter about 2,200 with one rail's history. It is set to 32, the value nearest 24,000 cells, and throughput does not depend on it.

Partition pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - Function
   * - C0
     - lane_clk, falling edge
     - capture of cvt_data and cvt_valid
   * - C1
     - lane_clk, rising edge
     - elastic buffer write (four entries), Gray write pointer
   * - R0
     - core_clk
     - elastic buffer read register, drives raw_data
   * - B1
     - core_clk
     - release mux, raw stream in RELEASE, else dly_data
   * - B2
     - core_clk
     - I/Q skew shift
   * - B3
     - core_clk
     - offset removal
   * - B4, B5
     - core_clk
     - shift-add gain, then rounding and saturation
   * - M0
     - core_clk
     - merge of ret_data and the bypass, output register

The converter drives cvt_data from 50 ps to 40% of the period after its lane_clk edge at the pin, and the lane clock reaches C0 later than the data because of its tree. A falling-edge capture then lies inside the data window by the tree's delay alone. A rising-edge capture would need hold buffers on every data bit to match the tree. The window is derived under Port budgets.

The balancing delay sits ahead of the corrections, so one raw stream feeds both the block buffers and the delay, and the partition carries five 256-bit buses instead of six. The corrections run continuously on whichever stream the release mux selects, so the bypass is already valid when a switch selects it. dly_sob travels through B1 to B5 with its word, and block alignment is judged at the merge's inputs.

Elastic buffer
--------------

The buffer is mesochronous. The write pointer advances on every lane_clk rising edge and reaches core_clk in Gray code through a two-flop synchronizer. The read pointer is loaded once, when the buffer starts to search for lock, and then advances by one on every core_clk edge whatever the synchronized pointer does. At the load edge it takes the value that the synchronized write pointer shows before that edge. The synchronizer advances at the same edge, so in the following cycle the distance d (synchronized write pointer minus read pointer) is 1 and the read pointer names the last entry seen written. An entry is therefore read into R0 at the first core_clk edge after the synchronizer shows it written.

A free-running read pointer is used because the synchronized pointer does not advance by exactly one per cycle near a coincident edge. When a core_clk edge falls close to a lane_clk edge, the first synchronizer stage catches the new pointer on one edge or the next, so single readings of d step to 0 or 2 and back. A rule that demanded eight consecutive advances of one could then never lock a lane whose phase sits near that point, since jitter keeps the lane there. The lock window of {0, 1, 2} accepts a synchronizer sample that is one cycle early or late, and the read schedule does not move with it. A real phase drift walks d out of the window and ends in a slip, and the buffer then clears and searches again.

Each entry also stores the lap bit, bit 2 of the write pointer that wrote it, and a word is good only when that bit equals bit 2 of the read pointer. A reader that stops is told by core_restart. The buffer then slips at that edge (the slip is counted if the lane was locked, and raw_valid is low), and it also loads the pointer at the next edge, because until then the synchronizer still shows the pointer from before the pause. The pause is therefore seen whatever its length, including multiples of eight lane cycles, for which pointers and lap bits agree again. A writer that stops (a lane reset, a stopped lane_clk) leaves entries from the previous lap, which fail this test at the first read after the stop. The test is made at read time on the word itself, so no stale word leaves the buffer with raw_valid high, whatever the synchronized pointer shows in the meantime. Lock needs 16 consecutive cycles of good words with d in the window, and the lane locks in the first cycle from the 16th on that shows d = 1. In that cycle the read pointer stands one entry behind the synchronized pointer as the synchronizer now samples it, which is the read point, on an early or a late sample at a coincident edge. A search that starts from a stale pointer (a load taken before the synchronizer caught up) or whose writer has moved by one entry shows d = 0 or 2 and, away from a coincident edge, never 1. Jitter at a coincident edge can also hold the synchronizer on the other sample for any number of cycles. A search that sees no d = 1 in 17 consecutive good cycles, counted from the load or from the last d = 1, has held one of these two distances throughout, because both seen since a load reload the pointer at once. In the 17th cycle the pointer is loaded with the synchronized pointer and the lane locks. The load puts the read pointer where a lock at d = 1 in that cycle would have put it, so the lock lands on the read point of the sample that the synchronizer holds, and no stretch of one sample can delay it further. A lane clock that changes rate or phase during the count (after a rate switch the converter's clocks may follow core_clk late) walks d through both 0 and 2, whereas jitter alone gives two neighbouring values. Both seen since the last load therefore load the pointer again in SEARCH and slip the lane when it is LOCKED. The first edge out of a core reset is handled like the edge after a restart (pointer loaded, no search, raw_valid low), because a pause of core_clk that comes while the reset is held leaves the synchronizer's stale pointer for that edge and its core_restart is lost in the reset.

With φ the time from the C1 write to the first core_clk edge that samples the new pointer (0 < φ ≤ 1 cycle), R0 loads the word 2 + φ cycles after the write, and the writer reaches the same entry again 4 cycles after the write. Two or three of the four entries are occupied at any time.

.. list-table::
   :header-rows: 1

   * - φ (cycles)
     - Write to R0 read
     - R0 read to next write of the entry
   * - 1/8
     - 2.125
     - 1.875
   * - 1/4
     - 2.25
     - 1.75
   * - 1/2
     - 2.5
     - 1.5
   * - 3/4
     - 2.75
     - 1.25
   * - 1
     - 3.0
     - 1.0

A lane that locks on a late sample at a coincident edge behaves as if φ were just above 1. Its reads come just under one cycle before the rewrite, which is the smallest margin at any phase, and its later early samples read as d = 2. A lane that locks on an early sample reads 2 cycles after the write, and its later late samples read as d = 0.

These figures take the Gray pointer's path from the write pointer register to the synchronizer as instantaneous. The constraints bound that path to half a core period (417 ps at fullrate), which can delay the edge that first samples a new pointer, and with it the read, by up to half a cycle. Half a cycle, less the skews of the lane and core trees (80 and 100 ps), therefore remains between a read and the rewrite at the smallest margin, about 237 ps at fullrate. The bound also keeps the three Gray bits within half a period of each other, well inside the lane period between two pointer steps. The entries are bounded to one period, so every entry has settled at R0 a cycle before its earliest read, 2 cycles after the write.

Released bypass latency
-----------------------

The latency is counted from the lane_clk rising edge at which the converter launches a word to the core_clk rising edge at which M0 loads it onto out_data, both taken at the ports in a zero-delay simulation, and rounded up to whole core cycles. The limit is 11 core cycles at every phase of lane_clk against core_clk.

.. list-table::
   :header-rows: 1

   * - Edge that loads the word
     - Time after the launch edge (cycles)
   * - C0 (lane_clk falling)
     - 0.5
   * - C1 (lane_clk rising)
     - 1
   * - synchronizer, first stage
     - 1 + φ
   * - synchronizer, second stage
     - 2 + φ
   * - R0
     - 3 + φ
   * - B1 to B5
     - 4 + φ to 8 + φ
   * - M0
     - 9 + φ

The latency lies between 9 and 10 cycles and counts as 10 at every phase, one cycle under the limit. A lane that locked on a late sample at a coincident edge lies just over 10 cycles and still meets the limit. The spare cycle covers this phase spread and the counting rule. It is not room for a further stage, so any stage added later must be paid for inside the same budget.

Block path and balancing delay
------------------------------

Each lane has two block buffers. A block of 64 words starting at raw_sob fills one buffer while the previous block drains from the other to the compensator at one word per cycle, so a single-port macro is only ever filling or draining. Each lane also has two delay banks, even words in one and odd words in the other, each written on one cycle phase and read on the other. When the programmed delay has the other parity, a holding register moves the write by one cycle. D runs from 8 to 511 cycles. The lower bound is the banks' turnaround with the holding register, and the upper bound is the 512 words that the two banks hold.

For hitless switching the two streams must reach the merge together. Counting cycles from the word's cycle on raw_data:

.. list-table::
   :header-rows: 1

   * - Path
     - Segment
     - Cycles
   * - block
     - raw_data to cmp_blk_data (one block of 64, then two registers around the macro)
     - 66
   * - block
     - cmp_blk to cmp_ret, in the compensator
     - L
   * - block
     - cmp_ret to ret_data, two return registers
     - 2
   * - bypass
     - raw_data to dly_data
     - D
   * - bypass
     - dly_data to the merge's bypass input, B1 to B5
     - 5

Equating 68 + L with D + 5 gives

    D = L + 63

For the testbench's compensator model (L = 40) that is D = 103. Because D is at most 511, hitless switching needs L of at most 448 cycles.

The merge judges alignment by the start-of-block marks alone. A D that differs from L + 63 by a multiple of 64 therefore aligns the marks, passes the check and skips or repeats whole blocks. The refusal catches a D that is off within a block, and software must program D = L + 63 itself.

Path switching
--------------

The switch controller passes each lane's path request (BLOCK, BYPASS, RELEASE) to the partition, which applies it at the first block boundary seen at the merge's inputs, as the interface manual tabulates. BLOCK and BYPASS switch hitlessly when both streams are at word 0 at the merge, and the switch is refused and flagged otherwise. Entering or leaving RELEASE skips or repeats D words. It is applied on a block boundary of the stream being entered, marked by out_sob and counted apart from the hitless switches. A new D takes effect only while the lane is on BLOCK or RELEASE, and a BYPASS request waits D + 16 cycles after a change of D, so neither a change of D nor of its parity loses a word in a bank while the delayed stream is on the output.

A core reset restarts the framing while blocks drained before it are still in the compensator. They come back with start-of-block marks on the old framing, which can meet a bypass mark of the new framing at the merge and pass a D that is off within a block, or arrive alone and refuse a correct D. The last of those blocks left cmp_blk before the reset took effect, and its mark reaches the merge's input at most L + 2 cycles after the reset ends (L of at most 448 cycles and the two return registers). The switch controller therefore holds every path request for 450 cycles after the core reset ends, including the first request after the refresh, and out_valid stays low for at least that time.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
   * - block buffer controller
     - one per lane
     - fills and drains the two fakeram7_64x256, drives cmp_blk_* from registers at the north edge
   * - balancing delay
     - one per lane
     - two fakeram7_256x256 banks read on alternate cycles, holding register, dly_valid tracking
   * - return registers
     - one pair per lane
     - the first at the north edge, the second beside the partition, drive ret_*
   * - switch controller
     - one
     - per-lane requests from the core copy of PATH_N, D hold and BYPASS wait, status counters
   * - clock mux
     - one
     - glitch-free selection of pll_a, pll_b or scan_clk (see Clocking)
   * - ring master and node
     - one each
     - host port, RATE, PATH_N, DELAY_N, status
   * - reset synchronizers
     - one per domain
     - asynchronous assertion, release after two edges
   * - partition test clock gates
     - one per lane
     - static AND of core_clk and test_mode in front of each partition's scan_clk pin

SRAM inputs are launched from falling-edge registers beside each macro, which gives the macros' 50 ps hold requirement half a period at every corner. Those registers take their synchronous reset from a rising-edge reset register in their lane's buffer unit, because from the core reset synchronizer in the south strip the reset would have only half a cycle to cross the die. They therefore leave a core reset one core_clk cycle after the other core registers. That cycle falls inside the first block after the release, which is drained invalid, so no port shows it. The kit ships no model for fakeram7_64x256, so the project keeps one.

The ring node owns every configuration register, and the core side keeps a copy that follows it through a four-phase handshake with the data held stable. RATE goes from the top node straight to the clock mux's synchronizers, so no core reset changes the core_clk source.

Floorplan
---------

Outline
~~~~~~~

The die is 3:2, wider than tall. The eight partitions form one row along the south, lane 0 at the west, all in R0, with 10 um channels between them and 5 um at each end. A strip of 10 um along the south edge holds the clock mux at the centre, the ring master, the reset synchronizers and the south pins, and carries the core_clk trunk and the ring. The SRAM field lies along the north edge, under the compensator, and the band between the partition row and the field holds top logic and repeaters.

Lanes pair up (0-1, 2-3, 4-5, 6-7). From west to east a pair holds column X_a, channel c_a, column Y, channel c_b and column X_b.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents, north to south
     - Orientation
     - Height
   * - X_a
     - bb1, bb0 and dl0 of lane a
     - MY, pins east into c_a
     - 177.6 um
   * - Y
     - dl1 of lane a, then dl1 of lane b
     - R0 (pins west into c_a), then MY (pins east into c_b)
     - 168.0 um
   * - X_b
     - bb1, bb0 and dl0 of lane b
     - R0, pins west into c_b
     - 177.6 um

fakeram7_64x256 is 33.25 by 46.8 um and fakeram7_256x256 is 33.25 by 84.0 um, with all pins on the left edge on M4. Block buffers sit nearest the north edge because the compensator reads them, and delay banks nearest the partitions. Each channel holds its lane's SRAM registers, block buffer and delay controllers and return registers, and lies above its lane's partition.

The channel starts at c = 18 um. It takes the escape of four macros (two fakeram7_64x256 with 521 signal pins each and two fakeram7_256x256 with 523, 2,088 in all) and about 1,500 registers. The registers as scan flops (SDFHx1, 0.36 um²) take 547 um², and an equal area is allowed for the controllers, multiplexers and repeaters, so the cells need about 10 um of width over the channel's 177.6 um at 62%. The rest keeps the two sides' register columns apart. The three X macros bring 1,565 pins over 177.6 um, 2.4 per 0.27 um row against 5.6 M4 tracks, and the Y bank brings 523 over 84 um, 1.7 per row, so escapes that crossed the channel beside the Y bank would take about 72% of M4 there. The channel is widened only on evidence from the top's global route.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - lane pitch P
     - (3 × 33.25 + 2c) / 2 = 67.875 um with c = 18 um, taken down to a multiple of the 0.432 um placement grid
     - 67.824 um (c = 17.949 um)
   * - core width W
     - 8P
     - 542.592 um
   * - core margin m
     - four rows
     - 1.08 um
   * - core height H
     - 2(W + 2m) / 3 − 2m, on the 0.27 um row grid
     - 360.990 um
   * - die
     - W + 2m by H + 2m
     - 544.752 by 363.150 um (0.198 mm²)
   * - SRAM field
     - W by the X column height and two stacking gaps of 1.104 um
     - 542.592 by 179.808 um
   * - partition width
     - P − 10 um
     - about 57.8 um
   * - partition area (the plan's estimate)
     - 24,000 cells at 62%
     - about 7,000 um²
   * - partition height
     - 7,000 / 57.875
     - about 121 um
   * - band over the partitions
     - H − 10 − 121 − 179.8
     - about 50 um

The width is set by the SRAM field and its channels, and the height by the 3:2 ratio, since the strip, the partition row and the field need only about 309 um of the 362. This is the smallest 3:2 rectangle that holds them. The partition area is the plan's estimate. The laid-out partition is 57.834 by 114.480 um (6,621 um²), which leaves a band of 56.98 um, and it can grow to 171.5 um tall (9,916 um²) before the outline must grow, at the cost of the band. The outline is fixed at RTL freeze.

Pins
~~~~

Each lane's input and output share one band on the west and east edges, so that no band carries two buses: the input runs east in the band from the west edge to its partition, and the output runs east in the same band from its partition to the east edge. Over a partition only M6 runs horizontally, and the partitions' pin stubs use it too, so every band but one lies above the partition row. Lane 0's converter pins face partition 0's own pin column, so its input bus is a few microns long. Lane 0's output runs east in the lowest 44 um of the row (40% of its height), where it crosses the lower part of each partition's west and east pin columns, and lane 7's output pins face the part of partition 7's column above it. Squeezing the partitions' pin columns into their upper 64.8 um instead left the partition's output paths 44 ps short at global route (run lane-7). Lanes 1 to 7 have bands above the row. The band between the row and the SRAM field has M2, M4 and M6 for horizontal wires, and the field has M6 alone, so the three bands in the band are about half as tall as the four over the field, and their pins alternate between M6 and M4. Lanes 5 to 7's converter paths and lanes 0 to 2's output paths run 340 um or more along the die from any band, so they cannot meet their budgets at the lane clock insertion limit (review row E). Lanes 3 and 4 can, with a short climb. Lane 4 takes the lowest band, but lanes 3 and 4 in the two lowest bands come down beside partition 4 together, and a global route of that order overflowed by 3,600 units against 2,579 with lane 2 between them (run top-7), so the order is lanes 4, 2 and 3 in the band, then lanes 5, 1, 6 and 7 over the field, from south to north. Each inner channel still takes two buses, its left partition's output and its right partition's input, about 517 wires at the row's top edge, and the router spreads the excess over the partitions' edges on M7 and M6. Each lane's 516 compensator pins are spread over its whole lane pitch on the north edge. The ASAP7 pitches are 48 nm on M4 and M5 and 64 nm on M6 and M7 (36 nm on M3). The top's side pins are counted against all tracks of their layers, the other edges against one pin slot every second track.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
     - Layers
     - Tracks
     - Use of pin slots
   * - top, west, lane 0
     - 259 (cvt_data, cvt_valid, lane_clk, lane_rst_n)
     - 108 um, facing partition 0's column
     - M6
     - 1,687
     - 15% of tracks
   * - top, west and east, lanes 4, 2 and 3
     - 259 and 258 each (east_clk with lane 3)
     - 21.2 um each, from 121.0 to 184.5 um
     - M4, M6
     - 441 + 331
     - 34% of tracks
   * - top, west and east, lanes 5, 1, 6 and 7
     - 259 and 258 each (none east for lane 7)
     - 44.4 um each, from 184.5 to 362.1 um
     - M6
     - 693
     - 37% of tracks
   * - top, east, lane 0
     - 258
     - 44.1 um, the lowest 40% of the partition row
     - M6
     - 689
     - 37% of tracks
   * - top, east, lane 7
     - 258
     - 63.8 um, above lane 0's output band
     - M6
     - 997
     - 26% of tracks
   * - top, north
     - 516 per lane, and north_clk with lane 3
     - 67.824 um per lane
     - M5, M7
     - 1,414 + 1,060 per lane
     - 42%
   * - top, south
     - 222
     - 543 um
     - M5, M7
     - 11,312 + 8,484
     - 2%
   * - partition, west
     - 259
     - 108 um
     - M4
     - 2,250
     - 12% of tracks
   * - partition, east
     - 258
     - 108 um
     - M4
     - 2,250
     - 12% of tracks
   * - partition, north
     - 781 (raw, dly, ret and sw)
     - 57.875 um
     - M3, M5
     - 1,607 + 1,205
     - 56%
   * - partition, south
     - 57
     - 57.875 um
     - M3, M5
     - 1,607 + 1,205
     - 4%

The partition's north edge is the densest pin edge of the design. Its width is fixed by the lane pitch, so growth at the first synthesis adds height and does not relieve it.

Routing
~~~~~~~

Partitions route on M1 to M5 with power pins on M5. The top routes to M7, over partitions on M6 and M7 and over the SRAMs on M5 to M7, since the macros block M1 to M4. At any vertical cut the eight lane buses cross once each, 2,048 data wires and 2,072 with their controls. The global router's capacity per 0.57 um gcell row is about 6 on M6 in the field (after the power straps and an adjustment of 0.05) and about 13 on M2, M4 and M6 together in the band. The router takes M6 for a transition layer, whose vias need wide landings, and halves its capacity over every macro obstruction on M5 below, although the top never reaches down to M5 over a partition. With the hand-off LEF, which blocks M1 to M5 over the whole outline, it therefore modelled only about 3 M6 tracks per gcell row over the partitions: removing the partitions from a copy of run top-8's clock tree database raised its M6 resources from 4,329,242 to 5,073,434 and left M7's unchanged. The top therefore reads a routing view of the partition (flow/partition_route_view.py, made from the hand-off LEF by make), whose M5 obstruction covers only the bands of its M5 signal pins along the south and north edges (0.5 um deep), and its floorplan blocks the rest of each partition's M5 with routing blockages of the top's own, around the partition's M5 supply pins, which the top's grid reaches from M6. Together they block the same area as the hand-off LEF, which stays the partition's view for every other use. The router's derated M6 resources then rose from 3,741,608 (run top-12) to 4,474,675 (a scratch global route of run top-13's placement), and the row offers about 1,160 horizontal wires, the band about 1,440 and the field about 1,890. In the first plan lanes 0 to 2 ran along the row and lanes 3 to 7 climbed down into it, so the long buses and the stubs to the partitions' pins met on M6 over partitions 3 to 6 and overflowed there (review row G). Now the row carries one long bus and the stubs, and the band and the field carry seven buses, about 54% of their capacity. The cut along the top of the row is the new risk. Every channel from partitions 1 and 2 to partitions 6 and 7 takes a lane's input and its western neighbour's output, about 517 wires, against about 505 vertical tracks in a 10 um channel after the adjustments (222 on M3, 154 on M5, 129 on M7), so about half of them must come down on M7 over the partitions beside the channel and reach their pins on M6. The plan stands only on a global route of these pins. The buses climb or descend on M7 over the partitions and on M3, M5 and M7 in the channels. Top repeaters go in the channels between partitions, the SRAM channels and the band. M6 is the scarcest layer, so the top's M6 straps are 10.8 um apart, twice the pitch of the M5 straps over the SRAMs and four times that of the M5 straps elsewhere (see Power).

Clocking
--------

Sources and the clock mux
~~~~~~~~~~~~~~~~~~~~~~~~~

core_clk is a glitch-free mux of pll_a, pll_b and scan_clk, placed at the centre of the south strip. Each branch has a two-flop synchronizer clocked on the falling edge of its source, and a branch is enabled only after every other branch's enable has been seen low, because switching a clock through plain logic produces glitches (Taktung FPGA/CPLD, Mikrocontroller.net article collection, sections Taktmultiplexer and Kombinatorik im Taktpfad). RATE selects pll_a or pll_b and test_mode selects scan_clk. The mux has a separate reset, clk_rst_n. Each branch synchronizes it with a two-flop synchronizer on its own source's falling edge and is cleared synchronously at that edge, so an enable only changes while its source is low and core_clk shows no short pulse at any time of clk_rst_n. A stopped source takes no such clear. The mux therefore also synchronizes clk_rst_n into ring_clk and counts four ring_clk edges while it is low, and the last stage of that count clears every branch asynchronously. The count is set no sooner than five ring_clk cycles (50 ns) after clk_rst_n falls, when every running branch has already cleared itself, so it changes nothing on a running branch and only leaves a stopped source, whether it stopped low or high (scan_clk in a functional mode, a PLL under test). A source stopped high ends its long high level there, which is no short pulse. The count is cleared asynchronously while clk_rst_n is high, so a new clk_rst_n soon after the last never finds it full, and its release comes while the branches are still held by their synchronous clear. ring_clk must run to leave a stopped source. The mux comes out of reset on no source until the selected source's synchronizer enables it. core_rst_n does not reach the mux, so core_clk keeps running through a core reset and the core's synchronous resets take effect. Each branch also has a restart flag, a falling-edge register cleared with the branch, which is high for the one source cycle whose falling edge enables the branch. A clk_rst_n inside that cycle clears it no sooner than the next falling edge, so the first core_clk edge after the pause always sees it. The mux drives the OR of the three flags to every partition as core_restart, and the first core_clk rising edge after a pause (clk_rst_n, or the break-before-make gap of a rate switch) captures it without a synchronizer. This is a half-cycle path from the source's falling edge to core_clk's rising edge after the tree's insertion, so setup has half a period plus the insertion, while hold needs about the insertion less half a period of delay, which the flow adds like any other hold repair. Slower activity anywhere in the design uses clock enables, not derived clocks (same article, section Clock Enable).

pll_a and pll_b also clock the mux's synchronizers, so they are live in every mode. Following the question on constraining a multiplexed clock whose sources are used elsewhere in the design (sections Frage and zusätzliche Information), the constraints define a generated clock at the mux output for each source and make only those generated clocks exclusive, not the sources themselves. The constraints of each mode hold the unselected branches off by case analysis at their AND gates and at their inputs of the restart flags' OR gate, with the reason written beside them.

Forwarded clocks
~~~~~~~~~~~~~~~~

north_clk and east_clk are copies of core_clk tapped from the tree at its leaf latency and driven to the north and east edges. The compensator and the output receiver take their port clocks from them, so their edges stay aligned with the registers that launch to them and a rate switch or a clock mux reset pauses their words together with ours. Each leaves the tree at a leaf through a clock gate placed beside its pin, north_clk's over the SRAM channel in lane 3's span and east_clk's at the east edge below the SRAM field. Their port budgets count from these pins, where the SDC generates each clock, in both functional modes (integration notes, Compensator and output receiver). In shift mode test_mode holds the gates' test enable at 1, through which the timing tool passes no rising edge, so there the ports count from core_clk's mean arrival at the registers.

Lane clocks
~~~~~~~~~~~

lane_clkN enters on the west edge in lane N's band and runs with its data to partition N. Inside the partition a static test mux (dmx_clock_select) replaces it with the partition's scan_clk pin while test_mode is high. The top drives that pin from the core_clk tree, which is scan_clk in test_mode, through a static AND gate that test_mode opens (dmx_test_clock_gate, one in front of each partition), so every lane and core register shifts on one tree and the pin is still in the functional modes. Fed straight from the scan_clk pin, the partitions' lane registers were clocked about 600 ps before the top's registers, and their scan inputs missed hold by up to 510 ps (run cts-3). Lanes 4 to 7's clocks run 270 um or more along the die before they climb or descend to their partitions, so their insertion is checked at every clock tree (review row E).

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - fullrate
     - gbd12
     - shift
   * - pll_a
     - pin
     - 833.3 ps
     - 833.3 ps (mux synchronizers)
     - 833.3 ps (mux synchronizers)
   * - pll_b
     - pin
     - 1111.1 ps (mux synchronizers)
     - 1111.1 ps
     - 1111.1 ps (mux synchronizers)
   * - core_clk
     - mux output
     - from pll_a
     - from pll_b
     - from scan_clk, 10 ns
   * - lane_clk0 to 7
     - pins, asynchronous
     - 833.3 ps
     - 1111.1 ps
     - replaced by scan_clk
   * - ring_clk
     - pin, asynchronous
     - 10 ns
     - 10 ns
     - 10 ns, from the tester
   * - scan_clk
     - pin
     - 10 ns, idle
     - 10 ns, idle
     - 10 ns
   * - setup uncertainty
     -
     - 25.0 ps
     - 33.3 ps
     - 300 ps
   * - hold uncertainty
     -
     - 8 ps
     - 8 ps
     - 8 ps

Setup uncertainty is 3% of the period. Setup is signed off at SS (0.63 V, 100 C) with OCV, and hold at SS and FF. All three modes are timed on one layout.

Clock trees
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Tree
     - From
     - Sinks
     - Skew
     - Insertion
   * - core_clk
     - mux output
     - eight partitions, 32 macros, top registers, north_clk, east_clk
     - 100 ps
     - 595 ps
   * - lane_clkN
     - lane_clkN pin
     - C0, C1 and the write pointer of partition N
     - 80 ps
     - 350 ps

The core_clk tree is one tree, flat across the hierarchy, built once. It starts at the mux's output gate at the centre of the south strip. Two trunk buffers a quarter of the die to either side and one under the middle channel of each pair of lanes carry it along the strip. From each of those a riser climbs the channel between the pair's partitions to the band, and the tree builder makes one tree above each riser for the pair's registers. The SRAMs and the forwarded clocks' gates are then hung on buffers at that tree's leaf level. Each SRAM's clock then passes seven more buffers, about 250 ps at SS, because the falling edge that launches the SRAM inputs lags the rising edge (review row I). The SRAMs' read paths lose that time, so placement already times the SRAM clock pins with it. At the SRAM clock pins the delay exceeds the insertion and skew targets of the table above (728.8 ps and 328.4 ps at SS in the flat clock check of run top-18), which are open. Each partition's pins lie on its south edge over the strip, and they hang on a chain of seven buffers from their pair's strip buffer, which places the core_clk pin about the partition's own insertion ahead of the top's registers. The scan_clk pin's test clock gate is taken five stages earlier: the partition's insertion from the pin is 35 to 55 ps longer, which four stages cover, and the gate (an AND2x4, about 25 ps at SS) takes about one more. The lead also serves the converter's shift hold check (see Port budgets). Tree delays and hold do not depend on the period, and every setup path has more time at gbd12 (278 ps on a full-cycle path, 139 ps on a half-cycle one), so the tree built for fullrate serves gbd12 with no mode-specific repair. The top balances its registers and macros against each partition's pin-to-register latency as given by the partition's timing model.

Port budgets
~~~~~~~~~~~~

The top's budgets at its pins are the specification's: converter data from 50 ps to 40% of the period after lane_clk at the pin, compensator ports 50% each way, lane outputs 45%, and ring and scan pins 50% of their period. The top registers the partition's core_clk ports in the channel or band next to the partition, so each such path runs from a register on one side to a register on the other. The shares below are percentages of the period of the port's clock. On a full-cycle path they add to 97%, the rest being the setup uncertainty. The figure in the last column is the delay that the partition's constraints place outside its pin.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Direction
     - Far end
     - Top share
     - Partition share
     - Partition constraint
   * - raw_data
     - out
     - the top's falling-edge write register of the lane's block buffers and delay banks
     - none
     - 47%
     - output delay 50%
   * - raw_valid, raw_sob
     - out
     - the top's block buffer and delay control
     - 50%
     - 47%
     - output delay 50%
   * - dly_*, ret_*
     - in
     - top register beside the partition
     - 50%
     - 47%
     - input delay 50%
   * - sw_req, sw_path
     - in
     - switch controller
     - 50%
     - 47%
     - input delay 50%
   * - sw_state, sw_done, sw_refused
     - out
     - switch controller
     - 50%
     - 47%
     - output delay 50%
   * - core_restart
     - in
     - the clock mux's restart flags, on the source's falling edge
     - half a period plus the tree's insertion, less 50%
     - 47%
     - input delay 50%
   * - out_*
     - out
     - east pin (45% outside the top)
     - 35%
     - 17%
     - output delay 80%
   * - ring_in_*, ring_out_*
     - in, out
     - neighbouring ring node
     - 23% between two partitions, 60% at the ring master and the top node
     - 37%
     - 6,000 ps of ring_clk (60%)
   * - scan_in, scan_out
     - in, out
     - top pins (50% outside the top)
     - 5%
     - 42%
     - 55% of the chain's clock

raw_data is captured in the top on the falling edge of core_clk, because the block path leaves no cycle for a capture register there. Its path has half a period in all, 47% after the uncertainty, and the partition's 50% output delay gives all of that to the partition. The budget therefore leaves the top no share for the wire from the partition's pins to its write register. The top's own timing, which reads the partition's timing model, and the flat timing check time the whole path with the partition's real delay. raw_valid and raw_sob go to rising-edge registers and have the whole period. core_restart leaves the mux half a period before core_clk does and is captured after the tree's insertion, so its path has half a period plus that insertion. Its hold needs about the insertion less half a period of delay, which the top's hold repair adds.

The ring ports are registered at both ends, so between two partitions the top's wire has what the two partitions' 37% leave. The scan ports are timed in shift mode, and scan_en is held constant by case analysis in every mode, so it has no budget.

out_* is not registered again in the top, because the released latency has no cycle to spare. Lanes 0 to 2 run 340 to 480 um from their partitions to the east edge, which the top's 35% (291.7 ps at fullrate) does not cover at the routes' estimated delays (review row E).

cvt_* is captured on the falling edge of lane_clk and has no top register. Let X be the lane clock's delay from the top pin to C0 less the data's delay over the same distance. Setup and hold are met for

    t_setup − 0.07 T  ≤  X  ≤  T / 2 + 42 ps − t_hold

Here 0.07 T is the half period less the converter's 40% and the 3% uncertainty, and 42 ps is the converter's 50 ps minimum less the 8 ps hold uncertainty. X may thus lie from t_setup − 58 ps to 458 ps − t_hold at fullrate, and from t_setup − 78 ps to 597 ps − t_hold at gbd12. The whole 350 ps of lane_clk insertion can therefore stand ahead of the data with hold intact. The top may deliver cvt_* to the partition's pins between 25 ps earlier and 100 ps later, relative to lane_clk, than at its own pins. The partition then sees an input window from 25 ps to 40% of the period plus 100 ps against its lane_clk pin, and covers the rest and its flop's setup with its clock insertion to C0, which exceeds its short data path to C0.

In shift mode C0 still captures on the falling edge, so the converter inputs keep a zero-cycle hold check there. The top takes them no earlier than the mean arrival of core_clk at its registers, and it feeds each partition's scan_clk pin, through its test clock gate, about four trunk stages ahead of its core_clk pin (see Clock trees), so the partition's lane registers clock about 50 ps before that mean. The partition's shift constraints take 40 ps of it as the converter's minimum input delay. With no allowance at all, hold repair put a delay cell of 104 ps at SS on every converter input, in the functional path to C0 (run lane-5).

Power
-----

Static IR drop is limited to 3% of the supply per rail overall, shared as 2.5% for the top and 0.5% inside a partition, since the drops of the two levels add. Each partition has its own grid to M5. The top's mesh on M6 and M7 reaches the partitions' M5 pins, and the macros' M4 pins through macro grids on M5. Macros count 4 mW per fakeram7_256x256 and 3 mW per fakeram7_64x256.

The 32 macros draw 112 mW over the SRAM field's 0.0964 mm², 1.16 W/mm². The channels' registers add about 0.17 W/mm² (about 12,000 registers at about 1.4 uW each at 1.2 GHz, from the Liberty's clock-pin energy with an allowance for wiring and data), so the field draws about 1.3 W/mm². The partitions are expected to be denser, and until the workload's power run gives real figures the grid is sized for 3 W/mm² everywhere, which is 4.8 uA/um² at 0.63 V. All of these are estimates.

The block's grid ends at M7 and the chip's grid feeds it there. The top's mesh has M7 straps 0.544 um wide with one strap of each net every 10.8 um, and M6 straps 0.288 um wide with one of each net every 10.8 um. M6 is the only horizontal layer over the partitions and the SRAMs, so its straps are as far apart as the M7 straps. The sheet resistance is 0.40 ohm per square on M7 and 0.38 on M6, from the kit's RC settings. A strap fed at points a distance p apart, carrying a uniform current j per unit length, drops j r p² / 8 at its midpoint, with r its resistance per unit length.

.. list-table::
   :header-rows: 1

   * - Part of the top's drop
     - Derivation
     - Estimate
   * - M7 strap between feed points
     - j = 4.8 uA/um² × 10.8 um, r = 0.74 ohm/um, p = 20 um
     - 1.9 mV (0.30%)
   * - M6 strap between M7 crossings
     - j = 4.8 uA/um² × 10.8 um, r = 1.32 ohm/um, p = 10.8 um
     - 1.0 mV (0.16%)
   * - top's M5 strap between M6 crossings
     - j = 4.8 uA/um² × 2.7 um, p = 10.8 um
     - 0.75 mV (0.12%)
   * - vias, macro grids and the top's cell rails
     - remainder of the share
     - 12.1 mV (1.9%)
   * - top's share
     - 2.5% of 0.63 V
     - 15.75 mV

The top's own cells are not spread at that density. The registers and clock buffers between the SRAM columns draw up to 9 W/mm² over 10 um of height, the repeaters in the 10 um channels between partitions up to 10 W/mm², and the sign-off analysis adds each macro's 3 or 4 mW to its Liberty power, so the 32 macros count 226 mW instead of 112 mW. The drop of such a cluster lies mostly in the cell rails, the M2 to M5 via stacks, the two-cut M5 to M6 vias and the M5 strap between M6 crossings, which the mesh above does not help. The top's M5 straps are therefore 2.7 um apart outside the SRAMs, so that every channel between partitions holds three straps of each net, and between the SRAM columns one more strap of each net stands halfway between every second pair, about 1.8 um apart on average. Over the SRAMs the macro grids keep one strap of each net every 5.4 um. The M7 pairs are centred in the core, about 6.1 um from either edge, because the band's output buffers at the east edge were fed along 9 um of M6 when the last pair stood 9.5 um from it. An estimate on the placed top after the clock tree (run top-12's database, with the instance powers of the scratch pass's drop analysis and the channels between partitions raised to that pass's routed power) reads 1.87% on VDD and 1.79% on VSS with this grid, against 3.57% and 3.55% with the M5 straps 5.4 um apart everywhere.

The partition's own M5 straps are fed by the top's M6 straps, now every 10.8 um, which adds about 0.7 mV (0.12%) inside the partition that neither level's drop analysis counts. With the partition's own 0.238% (run lane-5) that is about 0.36% against its 0.5% share.

The feed pattern is therefore one feed point on every VDD and VSS M7 strap every 20 um along it, which a chip M8 strap of each net every 20 um provides where it crosses. Each feed point covers the strap's full width of 0.544 um over the 1.6 um width of the M8 strap, and carries about 1.1 mA. These points are the sources for the top's drop analysis. signoff/dmx_top.feed.toml holds them, written by flow/feed_points.py from the top's grid (make feed-points LEVEL=dmx_top): a strap of length L gets n = ceil(L / 20 um) points spaced L / n, so the 361 um straps get 19 points 19.0 um apart with their ends 9.5 um from the nearest point, 950 points on each net. The VDD and VSS points of a row share its height, which the chip's pair of M8 straps there lies within a few microns of. The project's check of the feed pattern (checks/feed_pattern.py, make check-feed-pattern) holds the routed top to this: every point on a strap of its own net, no two more than 20 um apart, no end more than 10 um from a point.

The pattern was first set at 40 um. The ir check on the routed top then read 3.83% on VDD and 3.72% on VSS (run top-13), worst inside partitions 5 and 2. The analysis draws each partition's current at the middle of its M5 pins, 10.7 um above the nearest feed row, and most of the drop lies along the M7 straps between feed rows 36.1 um apart, which M7 at its widest (0.544 um) cannot carry better. A drop estimate with the sign-off's resistances and the same sources (run top-12's tree database, each partition at 20.63 mW) reads:

.. list-table::
   :header-rows: 1

   * - Top's grid
     - Feed pitch
     - VDD
     - VSS
   * - as built
     - 40 um
     - 3.90%
     - 3.78%
   * - as built
     - 20 um
     - 2.46%
     - 2.30%
   * - one M6 pair centred on the partitions' pin middles
     - 40 um
     - 2.91%
     - 2.90%
   * - one M6 pair centred on the partitions' pin middles
     - 20 um
     - 1.77%
     - 1.78%

The estimate also depends on where the feed rows fall against the M6 straps: with the rows shifted so that the partitions' load row lies midway between two of them, the centred grid reads 2.12% at 20 um and the built grid 3.02%. The centred M6 pair is not yet in the flow.

Test
----

The design is fully scanned except the clock mux and the reset synchronizers. Chains hold at most 1,000 flops and stay inside one partition or the top, and inside one clock domain.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Domain
     - Estimated flops per chain
   * - dmx_lane
     - 4
     - lane (C0, buffer entries, write pointer)
     - about 330
   * - dmx_lane
     - 3
     - core (R0, B1 to B5, history, M0, control)
     - about 700
   * - dmx_lane
     - 1
     - ring
     - about 150
   * - dmx_top
     - 15
     - core
     - about 830
   * - dmx_top
     - 1
     - ring
     - about 350

The top's pins carry 80 chains, eight per partition and sixteen of the top's, in the order the interface manual gives. In shift mode every lane and core register is clocked from scan_clk through the core clock mux's scan branch and the core_clk tree, the lane registers also through the lane test mux, and ring registers from ring_clk. Falling-edge flops (C0 and the SRAM input registers) come first in a chain. A rising-edge flop that fed a falling-edge one would pass its new value on half a cycle later in the same shift cycle, and one bit would be lost. Scan flops are swapped in and stitched by location in the project's scripts, and the scan ports stand in the partition's RTL. No chain ends on the first stage of a synchronizer.

Shift mode is entered from the top's pins with test_mode and scan_en high and both PLLs running. clk_rst_n is held low for its minimum of four scan_clk periods and released between scan_clk edges. The clock mux then enables its scan branch alone on the fifth falling edge of scan_clk after the release (the sixth if its synchronizer's first stage goes metastable), and shifting can start.

Resets
------

Each reset is active low, asserted asynchronously into its domain's reset synchronizer and released after two or three edges of the domain's clock. Registers take a synchronous reset from that synchronizer, because ASAP7's scan flops have no asynchronous reset, and wide data registers are not reset. Apart from the reset synchronizers themselves, the clock mux is the one exception. Its branches are cleared asynchronously by its ring_clk count of clk_rst_n, which only acts on a stopped source, and the count itself is cleared asynchronously while clk_rst_n is high. What each reset clears is tabulated in the interface manual. The minimum lengths are derived here from what must still settle while the reset is held. A synchronous reset needs one edge after the asynchronous assertion. A two-flop synchronizer without a reset needs two edges to empty, and a third if its first stage went metastable.

.. list-table::
   :header-rows: 1

   * - Reset
     - Must settle while held
     - Needed
     - Specified minimum
   * - clk_rst_n
     - the falling-edge reset synchronizer and synchronous clear of every running branch, and for a stopped source the ring_clk synchronizer and the four-stage count
     - 3 falling edges of each running source, a fourth if the synchronizer's first stage goes metastable, and 6 ring_clk edges for a stopped source
     - 4 cycles of the slowest running source (40 ns with scan_clk, 4.4 ns with the PLLs alone), and 8 ring_clk cycles (80 ns) with ring_clk running to leave a stopped source
   * - core_rst_n
     - core registers with a reset, the buffer units' SRAM registers a cycle behind them, and the core side's synchronizers of the two configuration handshakes, the lane resets and the write pointers
     - 3 core_clk edges
     - 8 cycles of the running core_clk (6.7 ns at fullrate, 8.9 ns at gbd12)
   * - ring_rst_n
     - ring registers and frames, and the ring side's synchronizers of both handshakes
     - 3 ring_clk edges
     - 8 ring_clk cycles (80 ns)
   * - lane_rst_nN
     - the write pointer and capture, and the core side's view of the lane reset and of the write pointer, which jumps to 0
     - 1 lane_clk edge, then 3 core_clk edges
     - 8 lane_clk cycles plus 4 core_clk cycles (10.0 ns at fullrate, 13.3 ns at gbd12)

Each specified length covers the need with margin, and the testbench applies the specified minimum. The lengths count edges of a running clock. core_clk runs only once clk_rst_n has been released and the selected branch enabled, so at power-up core_rst_n must stay low for 8 core_clk cycles after core_clk starts.

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - clk_rst_n
     - core_clk, north_clk and east_clk stop while it is held and restart on the source that RATE and test_mode select. Core registers hold their state. The lane writers keep running, so every lane slips, out_valid is low until it relocks, and the words that arrived during the stop are lost. Framing resumes where it stopped. The ring domain is untouched.
   * - core_rst_n
     - Every lane returns to SEARCH and relocks. Framing restarts at word 0, so the first block drained to the compensator is invalid. Status counters clear. The core side requests a full configuration refresh, and out_valid stays low until it arrives and the switch controller's first request has been applied. core_clk keeps running, and the ring registers and RATE keep their values.
   * - ring_rst_n
     - Ring registers return to their reset values and any frame in flight is lost without a response. The snapshot that follows returns the core copies to reset values as well. Each lane whose core copy of PATH_N changes is requested back to BLOCK, and DELAY_N returns to 8 once the lane has left BYPASS. RATE returns to 0, so a ring reset in gbd12 moves core_clk to pll_a like a rate switch, and the lanes slip and relock.
   * - lane_rst_nN
     - Lane N's writer stops and its buffer holds SEARCH. raw_valid and out_valid of lane N are low, a block holding any of its invalid words is drained invalid, and dly_valid stays low for D + 1 words after the gap. Other lanes are untouched. LANE_STATUS bit 1 of lane N reads 1 while the reset is active.

No port accepts a transfer while the logic behind it is in reset, as the interface manual states for each port.

Verification
------------

The specification and a reference model come before the RTL. The top-level testbench is self-checking, is written from this specification and the interface manual by someone other than the RTL's author, and tests the partition where it stands in the top. It has at most twelve runs, under 40 seconds together, and checks every output word against the reference model.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checked
   * - workload
     - sustained traffic on all lanes, 200 path switches per lane
     - no sample lost or repeated, prints FIGURE lane_gsps (minimum over lanes, output samples per ns, at least 19.2) and FIGURE release_latency_cycles (maximum over lanes and phases, at most 11), gives the activity for power
   * - phase_sweep
     - each lane's clock phase swept against core_clk in eighths of a cycle, with jitter near coincident edges, and at each phase a lane reset, a lane clock restart, a core reset at its minimum length, clk_rst_n alone (pauses of 8, 9 and 15 core cycles), and a core reset released 95 ps before the last core_clk edge ahead of a clk_rst_n. Then every lane 1 to 3 ps from core_clk's edges, locked with no jitter on an early (odd lanes) or a late sample (even lanes) before the jitter starts, under random jitter of 8 ps, runs of 16 edges 15 ps early and 16 late, or alternating edges 15 ps early and late, with the same lock events at random points, in fullrate and gbd12, and a lane clock restart under runs that lengthen from 2 to 17 edges. Then each kind of lock event followed by 4 to 18 edges on one side and runs of 17, 18 and so on up to 31 edges on alternate sides, and 12-cycle lane resets in runs of 18 edges, ending before each edge of their period in turn. Last, lane clock restarts whose edges sit 12 to 18 ps on one side of core_clk and cross to the other side for a few edges around the 16th and 17th cycles of the search
     - data, lock at every phase, after each lock event a released latency of 9 to 10 cycles (the read point), latency by the counting rule. Under jitter, the lane edges' offset from core_clk's on both sides, no slip when a lane locked on one sample meets the other, every lane's relock edge against the integration notes' bound, and its read point. After the last restarts, the relock edge equal to the one that the lock rule gives for the observed order of lane and core_clk edges
   * - corrections
     - skew shift over its range on both sides, offsets, random gains, then on both rails op 1 and op 2 with every a against b = 0 and every b against a = 0
     - bypass words against the model, saturation, history validity
   * - release
     - entering and leaving RELEASE from BLOCK and BYPASS
     - the declared skip and repeat, out_sob, status counters
   * - delay
     - D changed in each path state, D off by one, D off by 64
     - hold while on BYPASS, the D + 16 wait, refusal and flag for a D off by one, one block skipped or repeated for a D off by 64
   * - resets
     - each reset alone in mid-traffic and all together, at the specified minimum length, from a random state, in each cycle of a transfer between clocks, and clk_rst_n alone for pauses of 8, 16 and 24 core cycles. A core reset of 8 fullrate cycles that starts 0.1 ns after a ring_clk rising edge and ends before the next, with ring_clk at 10 ns, in each of eight ring_clk cycles of a write's transfer to lane 6. A ring reset between ring_clk edges two cycles after the host port accepted a write to lane 2, and a ring reset of 40 cycles with a LANE_STATUS read of lane 0 waiting and lane 0's reset asserted inside it
     - an access in the first cycle after each reset ends, register read-back, output stream, no transfer accepted in reset, one slip of every lane at each clk_rst_n. The write met by a core reset reaches lane 6's output within the bench's deadline of 100 ring_clk cycles. The write met by the ring reset never reaches lane 2's output, and the status read returns the reset value or a snapshot no older than 20 ring_clk cycles
   * - slip
     - one lane held in reset under traffic, a stopped lane_clk, a phase drift
     - outputs of that lane invalid, no stale word valid, other lanes untouched, relock
   * - clock_mux
     - rate switches under traffic, with the lane clocks moving with core_clk, up to 5 ns before the RATE write arrives, or 6 pll_b cycles plus up to 5 ns after core_clk restarts, clk_rst_n with scan_clk stopped, clk_rst_n from 60 ps before to 380 ps after a pll_a rising edge, a second clk_rst_n 0 to 380 ps after the first core_clk edge of a restart, clk_rst_n of 8 ring_clk cycles leaving pll_b stopped low and stopped high
     - core_clk pulses (including those at every clk_rst_n fall) no shorter than half a pll_a period, one slip of every lane at each rate switch, every lane relocked on its read point (R0 3 to 4 cycles after the launch)
   * - ring
     - every register, refused values, unknown nodes and registers, host handshake
     - read-back, error responses, a refused write changes nothing
   * - refresh
     - a core reset with every lane on BYPASS at D = 300, then three core resets with lanes 0 to 2 on BYPASS at L = 385 and D = 8, L = 394 and D = 118, L = 393 and D = 8, two of them placed where the old framing's return marks meet the new bypass marks
     - out_valid low until the first path request, which the return hold and the D + 16 wait hold back, then the refused request in PATH_STATUS and relock in LANE_STATUS. After every reset a D off within a block is refused with no switch and a D off by seven blocks is accepted

The project's scripts cover what signoff does not check.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - netlist rate switches
     - 30 rate switches under traffic on the final netlist, no core_clk pulse shorter than half a pll_a period (416.7 ps), every lane relocked
   * - scan shift
     - a pattern shifted through every chain of both levels, falling-edge order, length
   * - four-state reset
     - an Icarus simulation from power-up with scan_clk stopped, in which no control output is unknown after the resets
   * - flat timing
     - both levels' final netlists and parasitics linked and timed together in every mode and corner
   * - targets
     - partition utilization 62%, core_clk skew and insertion from the mux, lane_clk skew and insertion from the pin, SLVT share at most 35% of cells, chain length at most 1,000
   * - floorplan check (in CI)
     - utilization, keep-outs, pin sides and density, macro orientation, chains, routing layers

None of these runs or scripts has been run yet.
