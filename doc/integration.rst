Integration
===========

dmx_top is delivered as a hard block for the DSP. The converter abuts its west edge, the dispersion compensator sits across its SRAM field to the north, the lane output receiver lies to the east, and the ring host, clocks, resets and test controls arrive on the south edge. The block contains the eight lane partitions and its 32 SRAMs, and needs nothing from the chip but these neighbours, its two PLLs, ring_clk, scan_clk and power.

Views
-----

The Makefile builds every view from the repository and the installed tools. None has been built for hand-off yet.

.. list-table::
   :header-rows: 1

   * - View
     - dmx_top
     - dmx_lane
     - Notes
   * - GDS
     - yes
     - yes
     - the top's GDS includes the partitions and the SRAM layouts
   * - LEF abstract
     - yes
     - yes
     - routing blockage M1 to M7 (top), M1 to M5 (partition). Inside dmx_top the partition is read through a routing view whose M5 blockage covers only its pin bands, with the rest of its M5 blocked by the top (specification, Routing); that view is not for use outside the top
   * - Liberty
     - SS, TT, FF
     - SS, TT, FF
     - SS is 0.63 V and 100 C, TT 0.7 V and 25 C, FF 0.77 V and 0 C. Each view is written in a session with its corner alone, from constraints without a driving cell on the clock ports
   * - netlist
     - yes
     - yes
     - final Verilog with scan
   * - SPEF
     - yes
     - yes
     - extracted from the final layout
   * - SDC
     - fullrate, gbd12, shift
     - fullrate, gbd12, shift
     - one file per mode and level
   * - run records
     - runs/
     - runs/
     - the table of runs and the record of each run that decided something

The SRAMs have a typical timing view only, so their timing at SS and FF is derived from it with a 10% derate, and every timing figure through a macro is an estimate.

Instancing
----------

Instantiate dmx_top once, in R0, with no parameter override. The outline is 544.752 by 363.150 um and is fixed at RTL freeze. The block routes up to M7 and its supplies end on M7 straps, so the chip routes over it on M8 and above only.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Pin layers
   * - west
     - converter, abutting
     - cvt_dataN, cvt_validN, lane_clkN, lane_rst_nN, lane 0 lowest
     - M4, M6
   * - north
     - compensator
     - cmp_blk_*N and cmp_ret_*N spread over lane N's 67.824 um pitch, lane 0 at the west, north_clk among lane 3's pins over the SRAM channel
     - M5, M7
   * - east
     - output receiver
     - out_dataN, out_validN, out_sobN, lane 0 lowest, east_clk
     - M4, M6
   * - south
     - ring host, clocks, resets, test
     - pll_a, pll_b, ring_clk, scan_clk, the resets, test_mode, scan_en, scan_in, scan_out, ring_req_*, ring_rsp_*
     - M5, M7

Each lane's west and east pins lie in one band, as listed under Pins in the specification. Lane 0's converter pins and lane 7's output pins face their partitions, and lane 0's output pins lie at the bottom of the east edge. The converter's and the receiver's lanes should face these bands.

Power
-----

The block has one supply, VDD and VSS, with no power domains. Its grid ends in M7 straps 0.544 um wide, one strap of each net every 10.8 um. The chip's grid feeds it there through one M8 strap of each net every 20 um, with a via array at every crossing with a strap of the same net. Each feed covers the strap's 0.544 um width over the M8 strap's 1.6 um and carries about 1.1 mA at the planning density of 3 W/mm² (an estimate). The block's static drop is budgeted at 3% of the supply, 2.5% in the top and 0.5% inside a partition, counted from these feed points. The chip's grid above M7 needs a budget of its own on top of that.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement
   * - pll_a
     - 1.2 GHz
     - running in every mode, since it also clocks the mux's synchronizers
   * - pll_b
     - 0.9 GHz
     - running in every mode, for the same reason
   * - lane_clkN
     - core_clk's frequency
     - from the converter, any phase, follows a rate switch
   * - ring_clk
     - 100 MHz
     - asynchronous to every other clock
   * - scan_clk
     - 100 MHz
     - shift only, held idle in functional modes
   * - north_clk
     - core_clk
     - output, clocks the compensator's ports
   * - east_clk
     - core_clk
     - output, clocks the output receiver's ports

core_clk is selected inside the block by RATE (pll_a at 0, pll_b at 1) and by test_mode (scan_clk). RATE must name a running source. If the selected source stops, core_clk stops with it. clk_rst_n leaves a stopped source, whether it stopped high or low, when it is held low for at least 8 ring_clk cycles (80 ns) with ring_clk running.

Compensator and output receiver
-------------------------------

north_clk and east_clk are core_clk tapped from the block's tree at its leaf latency. The compensator and the output receiver must take their port clocks from them and not from the PLLs, because core_clk pauses during a rate switch and a clock mux reset, and our words pause with it. Because the compensator runs from north_clk, its latency L in cycles is the same at both rates, so D needs no change after a rate switch.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Block's share
     - Neighbour's share
   * - cmp_blk_*
     - north_clk
     - valid by 50% of the period after north_clk at the pin
     - 50% of the period to its registers
   * - cmp_ret_*
     - north_clk
     - 50% of the period from the pins
     - valid at our pins by 50% of the period after north_clk
   * - out_*
     - east_clk
     - valid by 55% of the period after east_clk at the pin
     - 45% of the period to its registers

The block's shares are signed off against north_clk and east_clk at their pins, each a clock generated on its port, in both functional modes. Each leaves the tree at a leaf through a clock gate placed beside its pin. In shift mode the ports are timed from core_clk's mean arrival at the registers instead.

The outputs may change as early as the forwarded clock's edge at the pin, so each neighbour must meet hold with its clock insertion from north_clk or east_clk covered by its input path, as for any source-synchronous input. cmp_ret_* may likewise change as early as north_clk's edge at our pins.

The compensator must return every word on cmp_ret_* a fixed L cycles after it left on cmp_blk_*, with cmp_ret_sob on word 0 and cmp_ret_valid as it received cmp_blk_valid. A block drained invalid must come back invalid. L must be at most 448 cycles for hitless switching. cmp_ret_* is ignored while core_rst_n is active.

Reset sequence
--------------

At power-up:

1. Hold clk_rst_n, core_rst_n, ring_rst_n and every lane_rst_nN low, with test_mode low and pll_a, pll_b and ring_clk running.
2. Release clk_rst_n after at least 8 ring_clk cycles (80 ns), because the idle scan_clk's branch is cleared only by the clock mux's ring_clk count. core_clk then starts on pll_a, RATE's reset value, after five or six pll_a cycles.
3. Release core_rst_n no sooner than 8 core_clk cycles after core_clk has started, and ring_rst_n after at least 8 ring_clk cycles. They may be released in either order.
4. Release each lane_rst_nN after at least 8 lane_clk cycles plus 4 core_clk cycles, once its lane clock runs. Each lane then locks within the bound given below.
5. Program the block through the ring.

Until the core side has received its configuration and the switch controller's first request, out_valid and cmp_blk_valid stay low. Any reset may later be asserted alone. Its effect on the other domains is tabulated in the specification under Resets.

A lane is LOCKED at the edge that ends the first cycle with d = 1 from its 16th consecutive good cycle in SEARCH on, or the edge that ends its 17th consecutive good cycle without d = 1 if that comes first, and raw_valid rises on its first valid word one core_clk edge later. The table gives that edge, counting core_clk rising edges after the event, so that the first edge after it is edge 1.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge at which raw_valid first rises
   * - lane_rst_nN rises
     - 21 to 23
   * - core_rst_n rises
     - 20 or 21
   * - lane_clkN restarts after a pause, counted from its first rising edge
     - 19 or 20
   * - core_clk restarts after a pause, counted from the end of the pause
     - 19 to 21
   * - any of these, with lane_clkN's edges inside the pointer synchronizer's sampling window of core_clk, under jitter with stretches of one sample of any length
     - at most 55

After a lane reset the write pointer first advances at the third lane_clk edge after the release, or the fourth if the lane's reset synchronizer misses the first. The pointer synchronizer's first stage samples the advance at the next core_clk edge, or one edge later for a late sample, and its second stage shows it one edge after that. That edge loads the read pointer one entry behind, so the search sees d = 1 and locks after its 16 good cycles. If the advance reaches the synchronizer one cycle after the core side has left the lane reset, the search starts at d = 0 and keeps it, and its 17th cycle loads the pointer and locks, one edge later than otherwise. After a pause of lane_clkN the count runs in the same way from the advance at its first rising edge. After a core reset the first edge out of reset loads the read pointer, and the search starts in the next cycle. After a pause of core_clk every lane slips at the first edge and loads the pointer at the second. That load can still take the synchronizer's sample from before the pause, and the search then locks one edge later in the same way. The upper figures include one missed reset synchronizer edge or one late pointer sample.

Where the lane clock's edges fall inside the pointer synchronizer's sampling window of core_clk, jitter holds the synchronizer on an early or a late sample for stretches, and during the other sample d reads 0 or 2. A search that loads the pointer at edge E then locks at the first d = 1 from its 16th good cycle on, or in its 17th consecutive cycle without d = 1. The latest case is a last d = 1 in its 15th cycle followed by 17 cycles of the other sample, so raw_valid rises by edge E + 33, 16 edges later than without jitter. A search that started on a stale sample either locks in its 17th cycle, as above, or is replaced in one of those 17 cycles by the first distance outside the window, and the search that replaces it loads the pointer by edge E + 17. That case relocks up to 16 edges after the table's figure, and jitter adds 16 more. Whatever the lengths of the stretches, raw_valid therefore rises by edge 55 after any of these events (23 + 16 + 16). In the testbench's phase run (seeds 1 to 12, fullrate and gbd12, lanes 1 to 3 ps from core_clk under random jitter of 8 ps, or 15 ps on alternating edges, in runs of 16 or 18 edges, or in runs that lengthen from 2 to 17 and from 17 to 31 edges) the latest rise was edge 51, after a core_clk restart in runs of 16 edges, and edge 40 after a lane reset. No bound is given for a lane clock that changes rate or phase during the count (after a rate switch, the converter's clocks may follow core_clk late). It walks d through both 0 and 2, and the search starts again from a new load each time.

Programming
-----------

Each lane starts on BLOCK with D = 8, unity gain and no skew or offset. The registers are listed in the interface manual. For hitless switching:

1. Set SKEW, OFFSET, GAIN_I and GAIN_Q of each lane (nodes 0 to 7).
2. With the lane on BLOCK, write DELAY_N = L + 63 (103 for L = 40).
3. Write PATH_N to BYPASS or BLOCK as needed. A BYPASS request waits D + 16 cycles after a change of D, and every switch is applied at the next block boundary at the merge.
4. Read PATH_STATUS_N. The hitless count rises with each switch, and a rising refused count means D does not match L.

D is compared with L only through the block boundaries. A D that is off by a multiple of 64 passes the check and skips or repeats whole blocks at every switch, so D must be computed from L and not found by trial. A write of DELAY_N while the lane is on BYPASS is held until the lane leaves BYPASS.

To change rate, write RATE and move the converter's lane clocks to the new rate. core_clk changes over through the glitch-free mux, every lane slips and relocks, and out_valid is low until it has. north_clk and east_clk follow.

Test
----

test_mode is static. With test_mode high, core_clk and every lane's capture logic run from scan_clk, and the ring registers from ring_clk. scan_in and scan_out carry 80 chains of at most 1,000 flops: bits 8N to 8N + 7 for partition N, 64 to 78 for the top's core chains and 79 for the top's ring chain. The clock mux and the reset synchronizers are not scanned, so the resets must be held inactive while shifting.

Known limits
------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Value or behaviour
   * - released bypass latency
     - 10 core cycles at every phase, against a limit of 11
   * - hitless switching
     - between BLOCK and BYPASS only, with D = L + 63
   * - RELEASE transitions
     - skip or repeat D words, marked by out_sob and counted apart
   * - compensator latency
     - L of at most 448 cycles
   * - delay D
     - 8 to 511 cycles, an error of a multiple of 64 is not detected
   * - rate switch, clock mux reset
     - every lane slips and relocks, words arriving during the pause are lost
   * - ring reset
     - configuration returns to reset values, RATE to pll_a, so a ring reset in gbd12 is also a rate switch
   * - skew shift
     - up to SKEW_RANGE − 1 samples, SKEW_RANGE fixed at the first synthesis between 8 and 32
   * - status
     - switch counts modulo 16, slip count saturating at 255, a snapshot at most 20 ring_clk cycles old

The block is not signed off. No figure in these notes comes from a layout run yet, and the outline, the pin densities and the power figures are the specification's estimates.
