Interface
=========

This manual gives what is seen at the ports and registers of the two levels, dmx_top and its lane partition dmx_lane, in enough detail to verify the design from it. Timing of the ports against their clocks is in the specification. All numbers that a testbench needs are given here once.

Conventions
-----------

A cycle is the core_clk period that follows a rising edge. A word is said to be on a port during cycle c when the register that drives the port was loaded at the rising edge that opens cycle c. An input is sampled at the rising edge that closes the cycle in which it is presented.

Every data word carries 16 complex samples. Sample j (0 is the earliest in time) occupies bits [16j+15:16j] of the word, with I in bits [16j+7:16j] and Q in bits [16j+15:16j+8]. Both are two's complement.

Resets are active low and are asserted asynchronously. Each is released inside the design through its own synchronizer, so a release takes effect two to three cycles of the domain's clock after the pin rises. The valid outputs behind a reset are low from the first edge of its domain's clock at which the pin is low.

Path codes are used by the switch controller, the partition and the registers alike.

.. list-table::
   :header-rows: 1

   * - Code
     - Path
     - Output carries
   * - 0
     - BLOCK
     - the compensator's returned words (ret_data)
   * - 1
     - BYPASS
     - the delayed time-domain bypass
   * - 2
     - RELEASE
     - the undelayed time-domain bypass
   * - 3
     - reserved
     - a ring write of 3 is refused with an error

Top-level ports
---------------

N stands for the lane number, 0 to 7. Each lane has its own copy of the ports whose names end in N.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - lane_clkN
     - in
     - 1
     -
     - west
     - forwarded converter clock of lane N, same frequency as core_clk, unknown phase
   * - lane_rst_nN
     - in
     - 1
     - async
     - west
     - lane N reset
   * - cvt_dataN
     - in
     - 256
     - lane_clkN
     - west
     - converter word
   * - cvt_validN
     - in
     - 1
     - lane_clkN
     - west
     - converter word valid
   * - cmp_blk_dataN
     - out
     - 256
     - core_clk
     - north
     - block buffer drain to the compensator
   * - cmp_blk_validN
     - out
     - 1
     - core_clk
     - north
     - drained word valid
   * - cmp_blk_sobN
     - out
     - 1
     - core_clk
     - north
     - word 0 of a drained block
   * - cmp_ret_dataN
     - in
     - 256
     - core_clk
     - north
     - compensator return word
   * - cmp_ret_validN
     - in
     - 1
     - core_clk
     - north
     - returned word valid
   * - cmp_ret_sobN
     - in
     - 1
     - core_clk
     - north
     - word 0 of a returned block
   * - north_clk
     - out
     - 1
     - core_clk
     - north
     - forwarded core_clk for the compensator, tapped at the tree's leaf latency
   * - out_dataN
     - out
     - 256
     - core_clk
     - east
     - lane output word
   * - out_validN
     - out
     - 1
     - core_clk
     - east
     - output word valid
   * - out_sobN
     - out
     - 1
     - core_clk
     - east
     - word 0 of a block, or the first word after a release transition, meaningful only while out_validN is high
   * - east_clk
     - out
     - 1
     - core_clk
     - east
     - forwarded core_clk for the output receiver, tapped at the tree's leaf latency
   * - pll_a
     - in
     - 1
     -
     - south
     - 1.2 GHz source
   * - pll_b
     - in
     - 1
     -
     - south
     - 0.9 GHz source
   * - scan_clk
     - in
     - 1
     -
     - south
     - 100 MHz shift clock, idle in functional modes
   * - ring_clk
     - in
     - 1
     -
     - south
     - 100 MHz register ring clock
   * - clk_rst_n
     - in
     - 1
     - async
     - south
     - clock mux reset, used at power-up and to leave a stopped source
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - core_clk domain reset
   * - ring_rst_n
     - in
     - 1
     - async
     - south
     - ring_clk domain reset
   * - test_mode
     - in
     - 1
     - static
     - south
     - 1 selects scan_clk for core_clk and for every lane clock, changed only while clk_rst_n is low
   * - scan_en
     - in
     - 1
     - scan_clk
     - south
     - shift enable
   * - scan_in
     - in
     - 80
     - scan_clk, ring_clk
     - south
     - chain inputs
   * - scan_out
     - out
     - 80
     - scan_clk, ring_clk
     - south
     - chain outputs
   * - ring_req_valid
     - in
     - 1
     - ring_clk
     - south
     - host request valid
   * - ring_req_ready
     - out
     - 1
     - ring_clk
     - south
     - host request accepted when valid and ready are both high
   * - ring_req_write
     - in
     - 1
     - ring_clk
     - south
     - 1 write, 0 read
   * - ring_req_addr
     - in
     - 16
     - ring_clk
     - south
     - [15:8] node, [7:0] register
   * - ring_req_wdata
     - in
     - 16
     - ring_clk
     - south
     - write data
   * - ring_rsp_valid
     - out
     - 1
     - ring_clk
     - south
     - one-cycle response strobe
   * - ring_rsp_data
     - out
     - 16
     - ring_clk
     - south
     - read data, 0 for a write or an error
   * - ring_rsp_error
     - out
     - 1
     - ring_clk
     - south
     - request refused (see below)

Scan chains at the top pins: bits 8N to 8N+7 of scan_in and scan_out are chains 0 to 7 of partition u_laneN, in the partition's own numbering below. Bits 64 to 78 are the top's core_clk chains, which shift on scan_clk, and bit 79 is the top's ring_clk chain. Ring registers never share a chain with registers clocked from scan_clk. The assignment of registers to chains is written by the scan stage.

Partition ports (dmx_lane)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - lane_clk, lane_rst_n
     - in
     - 1
     -
     - west
     - converter clock and lane reset
   * - cvt_data, cvt_valid
     - in
     - 256, 1
     - lane_clk
     - west
     - converter word, captured on the falling edge
   * - raw_data, raw_valid, raw_sob
     - out
     - 256, 1, 1
     - core_clk
     - north
     - lane stream after the elastic buffer, to the block buffer and the balancing delay
   * - dly_data, dly_valid, dly_sob
     - in
     - 256, 1, 1
     - core_clk
     - north
     - raw stream delayed by D
   * - ret_data, ret_valid, ret_sob
     - in
     - 256, 1, 1
     - core_clk
     - north
     - compensator return, after the top's two return registers
   * - sw_req
     - in
     - 1
     - core_clk
     - north
     - one-cycle request to move to sw_path
   * - sw_path
     - in
     - 2
     - core_clk
     - north
     - requested path, valid with sw_req
   * - sw_state
     - out
     - 2
     - core_clk
     - north
     - path applied at the merge
   * - sw_done
     - out
     - 1
     - core_clk
     - north
     - one-cycle strobe, the pending request was applied
   * - sw_refused
     - out
     - 1
     - core_clk
     - north
     - one-cycle strobe, a BLOCK or BYPASS switch was refused
   * - out_data, out_valid, out_sob
     - out
     - 256, 1, 1
     - core_clk
     - east
     - lane output
   * - core_clk, core_rst_n
     - in
     - 1
     -
     - south
     - core clock and core reset (unsynchronized)
   * - core_restart
     - in
     - 1
     - core_clk
     - south
     - from the clock mux, high in the first core_clk cycle after every pause of core_clk
   * - ring_clk, ring_rst_n
     - in
     - 1
     -
     - south
     - ring clock and ring reset (unsynchronized)
   * - ring_in_valid, ring_in_data
     - in
     - 1, 16
     - ring_clk
     - south
     - ring flits from the previous node
   * - ring_out_valid, ring_out_data
     - out
     - 1, 16
     - ring_clk
     - south
     - ring flits to the next node
   * - scan_clk
     - in
     - 1
     -
     - south
     - lane domain clock in test_mode, driven by the top's core_clk
   * - test_mode, scan_en
     - in
     - 1
     -
     - south
     - test controls
   * - scan_in, scan_out
     - in, out
     - 8
     - scan_clk, ring_clk
     - south
     - chains 0 to 3 lane domain, 4 to 6 core domain, 7 ring domain

The partition synchronizes its own three resets. In test_mode the partition's lane domain is clocked from its scan_clk pin through the lane clock test mux. The top drives that pin from the core_clk tree, which carries scan_clk in test_mode, so that the lane registers of every partition shift on the same tree as the core registers. A static AND gate at the top, opened by test_mode, holds the pin low in the functional modes. With test_mode high and scan_en low every unit works as in the functional modes at scan_clk's rate, and the converter is expected to launch on scan_clk.

test_mode is changed only while clk_rst_n is held low. The lane clock test mux switches at once, while the clock mux goes on passing the old source for up to three of its falling edges, so a change with core_clk running would give the lane domains a short pulse.

Data path
---------

Capture and elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

cvt_data and cvt_valid are captured on every falling edge of lane_clk and written on the next rising edge into entry wptr[1:0] of a four-entry buffer, together with cvt_valid and the lap bit wptr[2]. The 3-bit write pointer advances on every rising edge outside lane reset and is passed to core_clk in Gray code through a two-flop synchronizer.

The read pointer rptr, also 3 bits, is loaded once when the buffer starts to search for lock, with the synchronized write pointer minus one (the last entry seen written), and from then on advances by one every cycle. Each cycle the entry rptr[1:0] is read into the raw register. The distance d is the synchronized write pointer minus rptr, modulo 8, and is nominally 1. A read word is good when its stored lap bit equals rptr[2].

.. list-table::
   :header-rows: 1

   * - State
     - Leaves when
     - Goes to
   * - SEARCH
     - the first cycle with d = 1 once 16 consecutive cycles have had every word good and d in {0, 1, 2}
     - LOCKED
   * - SEARCH
     - d outside {0, 1, 2}, d = 0 and d = 2 both seen since rptr was loaded, or a word not good
     - SEARCH, rptr reloaded, count cleared
   * - SEARCH
     - the 17th consecutive good cycle without d = 1, counted from the last load of rptr or the last d = 1
     - LOCKED, rptr reloaded in that cycle
   * - LOCKED
     - d outside {0, 1, 2}, d = 0 and d = 2 both seen since rptr was loaded, or a word not good (a slip)
     - SEARCH, rptr reloaded, slip count incremented
   * - any
     - core_restart is high
     - SEARCH, rptr reloaded in that cycle and the next, slip count incremented when LOCKED
   * - any
     - first cycle after the core reset, synchronized, ends
     - SEARCH, rptr reloaded
   * - any
     - the lane reset, synchronized into core_clk, is active
     - SEARCH, held, and no slip is counted

raw_valid is high for a word only when the buffer is LOCKED in the cycle it is read, the word is good and its stored cvt_valid was high. A stopped or reset writer leaves stale entries whose lap bit is wrong, so no stale word is ever marked valid. A core_clk whose phase drifts against lane_clk ends in a slip, and so does every pause of core_clk, which core_restart marks, whatever its length.

Framing
~~~~~~~

A block is 64 words. A six-bit word counter in core_clk runs freely from core reset, independent of lock, and raw_sob is high on the word for which it is 0. Both paths carry this framing, so blocks are always 64 words long and their boundaries stay aligned whatever happens to lock.

Block path (top)
~~~~~~~~~~~~~~~~

Each lane has two fakeram7_64x256 block buffers. A block starts at raw_sob and fills one buffer, word j at address j, while the previous block drains from the other at one word per cycle. A buffer is never filled and drained at once. A word that was on raw_data during cycle t is on cmp_blk_data during cycle t + 66. cmp_blk_sob is high on word 0. cmp_blk_valid is high on all 64 words of a block only if all 64 were valid on raw_valid, so a block that holds any invalid word is drained with cmp_blk_valid low throughout. The first block after a core reset is drained invalid.

The compensator returns each word on cmp_ret_* a fixed L cycles after it was on cmp_blk_*. The top registers cmp_ret_* twice, so a word that was on cmp_ret_data during cycle u is on ret_data during cycle u + 2. The block path therefore takes a word from raw_data (cycle t) to the merge's input in cycle t + 68 + L.

Balancing delay (top)
~~~~~~~~~~~~~~~~~~~~~

Each lane has two fakeram7_256x256 banks, even words in one and odd words in the other, each written on one cycle phase and read on the other. For every D from 8 to 511, the word on raw_data during cycle t, with its raw_sob, is on dly_data and dly_sob during cycle t + D. dly_valid is high during cycle t + D only if raw_valid was high on each of the D + 1 words from cycle t − 1 to cycle t + D − 1, which is conservative: it never passes an invalid word as valid, and it holds the delayed stream invalid for D cycles after any gap, including a slip and relock. After a change of D, dly_valid is low for D + 9 cycles, until every word in the banks has been written at the new D.

Time-domain bypass (partition)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bypass takes one stream, through five registers B1 to B5:

.. list-table::
   :header-rows: 1

   * - Stage
     - Function
   * - B1
     - release mux: the raw stream in RELEASE, else dly_data with dly_valid and dly_sob
   * - B2
     - I/Q skew shift
   * - B3
     - offset removal
   * - B4
     - shift-add gain, sum
   * - B5
     - gain rounding and saturation

A word entering B1 in cycle c leaves B5 (the merge's bypass input) in cycle c + 5. In the delayed stream that is cycle t + D + 5 for a word on raw_data in cycle t. The two streams reach the merge together when

    D = L + 63

which the software must program for hitless switching. For the compensator model of the testbench (L = 40) it is D = 103.

Skew shift. With amount s (register SKEW, clamped to SKEW_RANGE − 1) and side b, the delayed rail is the Q rail when b = 0 and the I rail when b = 1. Output sample n of the stream takes the other rail's sample n and the delayed rail's sample n − s, counting samples across words in stream order. The stage keeps the previous ceil((SKEW_RANGE − 1)/16) words of history (one word at SKEW_RANGE = 16). A word leaves B2 valid only if it and every history word it may draw from were valid, whatever s is.

Offset removal. Each I sample becomes sat8(I − OFFSET_I) and each Q sample sat8(Q − OFFSET_Q), where sat8 saturates to −128 to 127.

Gain, for each rail with its own register (fields a, b, op):

    p = x·2^a            for op = 0 or 3
    p = x·2^a + x·2^b    for op = 1
    p = x·2^a − x·2^b    for op = 2
    y = sat8(floor((p + 8) / 16))

At reset a = 4 and op = 0, which is unity gain.

Merge
~~~~~

The merge register M0 drives out_data, out_valid and out_sob from the applied path's stream: ret_* on BLOCK, the bypass stream on BYPASS and RELEASE. out_valid is the stream's valid, and is also held low while the lane is not LOCKED, while the lane reset is active, and after a core reset until the partition has received its own configuration and the switch controller's first request.

Released bypass latency, from the lane_clk rising edge at which the converter launches a word to the core_clk rising edge at which M0 presents it at out_data, is at most 11 core cycles at every phase of lane_clk against core_clk.

Path switching
--------------

The switch controller in the top sends sw_req with sw_path when the core copy of PATH_N changes, and after each core reset once its configuration has arrived, even if PATH_N is BLOCK. It sends nothing during the hold that follows a core reset (specification, Path switching), and a request that falls due in that time is sent when the hold ends. A request replaces any pending one. The partition applies a pending request as follows, and answers with one strobe, sw_done or sw_refused, after which nothing is pending. A request presented with sw_req in cycle c is judged at boundaries from cycle c + 2 on. A request for path code 3 is refused at once. PATH_STATUS_N bit 2 reads 1 from the request until that strobe, including any wait for a block boundary.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Applied when
     - Result
   * - BLOCK
     - BYPASS
     - the first cycle from c + 2 on in which ret_sob or the bypass sob is high at the merge's inputs
     - both high: switched from that word on, sw_done. Only one high: sw_refused, path unchanged
   * - BYPASS
     - BLOCK
     - as above
     - as above
   * - BLOCK or BYPASS
     - RELEASE
     - the release mux switches to the raw stream at the next raw_sob at its input. The merge takes the bypass from that word on, when it reaches the merge
     - sw_done, out_sob on the first released word. D words are skipped (from BYPASS) or the block stream is cut mid-block (from BLOCK)
   * - RELEASE
     - BYPASS
     - the release mux switches to dly_data at the next dly_sob at its input
     - sw_done, out_sob on the first delayed word. D words are repeated
   * - RELEASE
     - BLOCK
     - the merge takes ret_* from the next ret_sob at its input. The release mux returns to dly_data at the following dly_sob
     - sw_done, out_sob on that word
   * - any
     - its own path
     - at once
     - sw_done, nothing changes

A RELEASE transition is under way from the cycle in which the release mux changes stream until the first word of the new stream reaches the merge. After RELEASE to BLOCK it is under way until the release mux's return to dly_data has reached the merge. A request that arrives while a transition is under way is judged once the transition has reached the merge. The transition completes, and gets sw_done only if the new request asks for its path.

A BLOCK to BYPASS switch with D = L + 63 loses and repeats no sample. With any other D the boundaries differ and the switch is refused, except for a D that is off by a multiple of 64, which passes the boundary check and skips or repeats whole blocks. The alignment check can't tell such a D from the right one.

The switch controller holds a BYPASS request until D + 16 cycles after the effective D last changed, which leaves the B1 to B5 pipeline and the request register room to fill with valid delayed words before the merge can switch. A new DELAY_N takes effect in the core (the effective D) while the lane's applied path is BLOCK or RELEASE, and is held while the lane is on BYPASS or has a BYPASS request pending, until it leaves that state. A change of D or of its parity therefore never loses a word in a bank while the delayed stream is on the output.

Register ring
-------------

Nodes and frames
~~~~~~~~~~~~~~~~

The ring runs on ring_clk in this order: master, u_lane0 to u_lane7, top node, master. Every node holds each flit for two ring_clk cycles, so that it sees a header and its data flit together. A frame is two consecutive flits with ring_*_valid high on both.

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits
     - Meaning
   * - header
     - [15]
     - 1 for a response
   * -
     - [14]
     - 1 for a write
   * -
     - [13]
     - error
   * -
     - [12:8]
     - hops remaining
   * -
     - [7:0]
     - register
   * - data
     - [15:0]
     - write data, or read data in a response

A node that receives a request header with zero hops remaining executes it, turns the frame into a response and forwards it. Any other request is forwarded with hops minus one, and responses are forwarded unchanged. The master sends hops equal to the node number (lanes 0 to 7, top node 8), so the identical partitions need no identity of their own.

Host port
~~~~~~~~~

The master holds one request at a time. ring_req_ready is high when no frame is in flight and the ring domain is out of reset. A request is accepted in a cycle with ring_req_valid and ring_req_ready both high. A request accepted in ring_clk cycle c is answered by one ring_rsp_valid strobe in cycle c + 21, or in cycle c + 1 when the node number is above 8. ring_rsp_error is set when the node number is above 8, the register does not exist, the register is read-only and was written, or the value is refused (PATH 3, DELAY below 8). A refused write changes nothing.

Partition registers (node N)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - SKEW
     - rw
     - 0x0000
     - [4:0] amount s, read back as written, and the shift clamps it to SKEW_RANGE − 1. [8] side b, other bits read 0
   * - 0x01
     - OFFSET
     - rw
     - 0x0000
     - [7:0] OFFSET_I, [15:8] OFFSET_Q, signed
   * - 0x02
     - GAIN_I
     - rw
     - 0x0004
     - [2:0] a, [5:3] b, [7:6] op, other bits read 0
   * - 0x03
     - GAIN_Q
     - rw
     - 0x0004
     - as GAIN_I
   * - 0x04
     - LANE_STATUS
     - ro
     - 0x0000
     - [0] LOCKED, [1] lane reset active, [2] configured, [15:8] slip count, saturating at 255, cleared by core reset
   * - 0x05
     - LANE_INFO
     - ro
     - SKEW_RANGE
     - [5:0] SKEW_RANGE

Top registers (node 8)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - RATE
     - rw
     - 0x0000
     - [0] 0 selects pll_a (fullrate), 1 selects pll_b (gbd12), other bits are ignored and read 0
   * - 0x01
     - CLOCK_STATUS
     - ro
     -
     - [0] pll_a branch enabled, [1] pll_b branch enabled, [2] scan_clk branch enabled
   * - 0x10 + N
     - PATH_N
     - rw
     - 0x0000
     - [1:0] requested path, other bits are ignored and read 0
   * - 0x20 + N
     - DELAY_N
     - rw
     - 0x0008
     - [8:0] D, 8 to 511, other bits are ignored and read 0
   * - 0x30 + N
     - PATH_STATUS_N
     - ro
     - 0x0000
     - [1:0] applied path, [2] request pending, [3] effective D held, [7:4] hitless switches, [11:8] refused switches, [15:12] release transitions, each counted modulo 16 and cleared by core reset

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring node owns every configuration register. The core side keeps a copy that always follows it. After any write, the ring side copies the whole register set into a hold register and passes it to core_clk with a four-phase request and acknowledge handshake. The hold register stays stable from request to acknowledge. A write that arrives during a transfer is sent in the next one, so the last written value always reaches the core. Status goes the other way with the same handshake, repeated continuously, so while core_clk runs outside core reset a status read is a consistent snapshot at most 20 ring_clk cycles old when the node reads it.

The rate select goes from the top node's RATE register straight to the clock mux's synchronizers, so no core reset changes the core_clk source.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Fill and drain of one block buffer
     - never at once: a buffer fills for 64 cycles, then drains for 64
   * - Write and read of one delay bank in one cycle
     - never: each bank is written on one phase and read on the other. For a D of the other parity, the holding register delays the write by one cycle
   * - Ring write to a register while the core uses its copy
     - the core copy changes as a whole, at one core_clk edge, when the handshake completes
   * - Two ring writes in quick succession
     - both reach the core, possibly in one transfer; the order of writes to different registers within one transfer is not visible
   * - Path request against a block boundary
     - applied or refused at the first boundary seen at the merge from cycle c + 2 on, for a request presented in cycle c, as in the switching table
   * - New request while one is pending
     - the new one replaces it
   * - Path request while a RELEASE transition is under way
     - judged once the transition has reached the merge, as under Path switching
   * - DELAY_N written while on BYPASS
     - held, then applied when the lane leaves BYPASS
   * - DELAY_N written while on BLOCK or RELEASE
     - applied at once, dly_valid low for D + 9 cycles, and a BYPASS request waits D + 16 cycles
   * - PATH_N written to BYPASS within D + 16 cycles of a change of D
     - held pending, then applied at the next boundary after the wait
   * - Host request while the ring is in reset
     - not accepted (ring_req_ready low)

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves alone
     - Minimum length
   * - clk_rst_n
     - every clock mux branch, a running one at its own source's falling edge and a stopped one through the mux's ring_clk count, so core_clk stops with no short pulse and can then start on the selected source even if another has stopped
     - everything else
     - 4 cycles of the slowest source in use (40 ns with scan_clk), and 8 ring_clk cycles (80 ns) with ring_clk running to leave a stopped source
   * - core_rst_n
     - every core_clk register with a reset, status counters, the core copies of the configuration, switch state (BLOCK), lock (SEARCH), framing. The core side then asks for a full refresh, and out_valid and cmp_blk_valid stay low until it arrives
     - the ring registers and the rate select, so core_clk keeps running
     - 8 cycles of the running core_clk (6.7 ns at fullrate, 8.9 ns at gbd12)
   * - ring_rst_n
     - every ring register to its reset value, the master and any frame in flight. The ring side then sends a full snapshot, so the core copies also return to reset values. RATE returns to 0, so a ring reset in gbd12 is also a rate switch to pll_a
     - the core data path, which goes on with the reset configuration
     - 8 ring_clk cycles (80 ns)
   * - lane_rst_nN
     - lane N's write pointer and capture; the lane's buffer goes to SEARCH, and raw_valid and out_valid of lane N are low
     - all other lanes, the core side of lane N apart from lock
     - 8 lane_clk cycles plus 4 core_clk cycles (13.3 ns at gbd12)

north_clk and east_clk share one gate enable, so they always run together. They run whenever core_clk runs, core resets included, from the first release of core_rst_n after power-up at the latest. Before that release the enable is undefined, so a neighbor must not rely on them until then.

The SRAM enable, write and address registers of the block buffers and delay banks leave core reset one core_clk cycle after the other core registers (specification, Top units). The first SRAM access after the release is therefore one cycle later, inside the first block, which is drained invalid.

While a domain is in reset no port behind it accepts a transfer: ring_req_ready is low in ring reset, words on cvt_* are dropped in lane reset, and cmp_ret_* is ignored in core reset.
