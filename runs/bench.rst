Testbench and function checks
=============================

The top-level testbench (tb/dmx_tb.sv with the reference model in model/) has ten runs. The first nine pass on the RTL from a start of zeros, from all ones and from three random starts, and on the partition's synthesized and final netlists. The tenth, refresh, fails on the RTL (review row L), so the bench, coverage and mutant checks fail until that is settled. The latest figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - bench (dmx_top)
     - bench-6
     - 23 of 24 items, the refresh run fails (review row L)
   * - gatesim (dmx_lane)
     - bench-5
     - 18 of 18 netlist runs pass from three random starts and all ones
   * - mutants (dmx_top)
     - bench-3
     - 28 of 30 caught (bar 26), control logic 15 of 20 (bar 14)
   * - coverage (dmx_top)
     - bench-4
     - 97.9% of lines, 98.1% of branches
   * - coverage (dmx_lane)
     - bench-4
     - 99.1% of lines, 98.5% of branches

The workload run makes 200 hitless BLOCK and BYPASS switches per lane on all eight lanes with every output sample checked for loss and repetition, and prints 19.2 GS/s per lane and a released latency of 10 cycles. The phase sweep gave a released latency of 9 cycles at lane clock phases 0/8 to 4/8 and 10 cycles at 5/8 to 7/8, the same on every lane.

Valid window of the delayed stream
----------------------------------

The corrections run first failed because the bench took a bypass word k as valid when raw words k − H to k + D were valid (H history words of the skew shifter), where the design uses k − H − 1 to k + D − 1. Both are conservative (every word that leaves valid had valid inputs). The interface was settled on the design's window, which follows from a valid flag that cannot see the word entering the delay in the cycle the output is launched, and the bench followed. The run then passed.

Ring reset
----------

The resets run then failed on ring_req_ready during a ring reset. A debug build of the bench, which printed the design's ring reset synchronizer at the failure, showed both stages high while the pin read 0::

    DBG 16767500000 sync=1 pin=0 dutpin=0 s1=1 s2=1 st=0
    CHG 16768000000 pin=0 s1=0 s2=0 clk=0

The second line is the same time step: the reset had been asserted at that falling ring_clk edge, and the check ran before the design's asynchronous reset acted, with a count of low edges left over from the previous reset. The design was right. The bench now judges a ring reset from the first rising ring_clk edge at which the pin was already low, and all nine runs passed (bench-1, 23 of 23 items).

Random start state (bench-2)
----------------------------

The partition's gate-level runs in the sign-off run of lane-3 failed on the synthesized and on the final netlist alike, from two random starts and from all ones, at the same point::

    fail synth/test=phase fails from seed1, seed2, ones: BENCH FAIL at 94.163 ns: lane 2 cycle 43:
         no path explains the output (paths 001, request 0 open 0, previous gap 0, sob 1)

The netlist was not the cause. The RTL bench, built as sign-off builds it and started with ``+verilator+rand+reset+2 +verilator+seed+1``, failed at the same time and on the same word, and passed from zeros. A probe of lane 2 showed ret_valid rising in cycle 42 although cmp_blk_valid had been low in every cycle since the core reset. The bench's compensator had taken a word at a falling edge of north_clk at time 0::

    DBG negedge north 0.000 cyc=0 cbv=1 chk=0
    DBG posedge north 58.748 cyc=0

On a random start north_clk can begin high and fall as the clock sources are set up. The bench stored that edge's cmp_blk_valid, which was still the drain register's start value, and returned it 40 cycles later, after the lane had been configured and had its first request, so out_valid rose on a word that no path explains. The interface leaves the forwarded clocks undefined before the first core reset release, so this was a fault of the bench, not of the design. The clockmux run escaped it because its slower ring configures the lanes after that word has passed.

The compensator model now takes no valid word and no sob until north_clk has risen with core_rst_n released. All nine RTL runs then passed from zeros, all ones and seeds 1 to 3 (36 runs), and bench-2 passed every netlist run:

.. list-table::
   :header-rows: 1

   * - Netlist
     - lane-3 (before)
     - bench-2 (after)
   * - synthesized
     - 1 of 9 runs pass (clockmux)
     - 9 of 9 runs pass
   * - final
     - 1 of 9 runs pass (clockmux)
     - 9 of 9 runs pass

bench-2 took 401 s for the gatesim check. Its only failing item was the pending row for gatesim, which now matches nothing.

Mutant survivors (bench-3)
--------------------------

The first mutant draw (bench-1) caught 23 of 30 against a bar of 26. bench-3 drew the same mutants. Each survivor was given a sharper test, and each new check was first seen to fail on a copy of the RTL with that mutant written in by hand (on every lane, where the draw puts it on one):

.. list-table::
   :header-rows: 1

   * - Survivor
     - What the bench missed
     - New test
     - Hand-made mutant fails in
   * - switch controller, 'requested == BYPASS' stuck at 1
     - no BLOCK or RELEASE request within D + 16 cycles of a change of D
     - delay run: DELAY_N then PATH_N for each lane, RELEASE to BLOCK after D = 511 and BLOCK to RELEASE after D = 510, each due within three blocks
     - delay
   * - sw_done inverted in a partition
     - PATH_STATUS was read only with no request pending
     - release run: the compensator returns nothing while each lane, on RELEASE, has a BLOCK request pending, and PATH_STATUS must show the request pending
     - release
   * - reset synchronizer stage never reset (lane reset into core_clk)
     - out_valid was judged from the eighth core edge of a lane reset
     - out_valid must be low from the first core edge of a lane or core reset, since both are asserted asynchronously
     - phase, resets
   * - block buffer write data bit 22 stuck at 1
     - the sequence number left the upper bits of each word's first 32 constant on a lane
     - the sequence field is scrambled with an invertible 32-bit mix, so every bit toggles
     - all nine runs
   * - east clock gate's test enable stuck at 1
     - north_clk and east_clk were compared only after power-up
     - the two forwarded clocks must rise together at every edge, power-up included
     - all nine runs (from zeros)
   * - test_mode select stuck at 0 in a partition's lane clock mux
     - no run sent traffic in test_mode
     - clockmux run: traffic on all lanes with scan_clk clocking the core and every lane, then LANE_STATUS must show every lane locked
     - clockmux
   * - forward_enable stuck at 1
     - see below
     - none
     - none

sw_done is read by the top: it ends the switch controller's wait for an answer, which drives the request pending bit of PATH_STATUS and the hold of a new D while a BYPASS request is out. The inverted strobe cleared that wait one cycle after every request, which only a read during a long pending request can show.

With these tests the runs passed from all ones, so the mutant check now runs every mutant from that start (it falls back to zeros only for a run that fails from ones). bench-3 gave::

    PASS  bench        23 of 23 items passed, 96 s
    FAIL  mutants      2 of 3 items passed, 700 s
            fail pending/all: nothing fails under the pending row dmx_top:mutants:all: remove the row
            note: survivor 24 (all): rtl/lib/dmx_clock_gate.sv:8: u_lane0.u_lane_clock_select.select stuck at 1 at pin SE of u_east_clock_gate.u_icg
            note: survivor 26 (all): rtl/dmx_top.sv:196: forward_enable stuck at 1 in 'forward_enable <= 1'b1;', in the logic of forward_enable

.. list-table::
   :header-rows: 1

   * - Draw
     - bench-1
     - bench-3
     - Bar
   * - all
     - 23 of 30
     - 28 of 30
     - 26
   * - control logic
     - 15 of 20
     - 15 of 20
     - 14

The two survivors of the main draw can't be caught from that start. forward_enable is never cleared, so from all ones it is 1 from the first edge, both forwarded clocks run from the start, and neither mutant changes any output. From zeros the bench catches the test enable mutant on the first east_clk edge. forward_enable stuck at 1 only starts the forwarded clocks before the first core reset release, which the interface leaves undefined, so no test that follows the interface can catch it. The control-logic survivors, which were not given tests because that bar is met, are four mutants in the capture and reset of the lanes' status crossing and 'started | request' stuck at 1, which can show only if a partition's configuration arrives before the top's first request.

Ring clock in the workload
--------------------------

The power check refused the workload's activity because the run clocked ring_clk at 2.5 ns. The workload now runs the ring at 10 ns, as the clockmux run does. Its 1,600 path writes each take about 21 ring_clk cycles, so the run grew from 107,604 to 425,779 core cycles and from 7.7 s to 27.1 s in a scratch build. The correction functions of the model were then kept out of line in Verilator, since inlining them into every call site of the output checker had made the generated code large, and the run came down to 22.9 s. Built as sign-off builds them and run one after another, the nine runs of bench-3 take 32.2 s together:

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Wall time (s)
   * - workload
     - 425,779
     - 22.9
   * - phase
     - 6,980
     - 0.4
   * - corrections
     - 15,072
     - 1.2
   * - release
     - 17,520
     - 1.0
   * - delay
     - 19,089
     - 1.1
   * - resets
     - 46,963
     - 2.6
   * - slip
     - 6,386
     - 0.4
   * - clockmux
     - 34,256
     - 1.8
   * - ring
     - 15,993
     - 0.9

In bench-4 the sign-off probe reported ``SIGNOFF clock ring_clk 10.000000 35485`` for the workload run. The power check itself has not been run again.

The longer workload costs most at gate level. In bench-5 every netlist run passed again (72 runs, 9 runs from four starts on two netlists), and the gatesim check took 623 s against 401 s in bench-2. One workload run on the final netlist took about 300 s, inside the check's limit of 20 minutes a run.

Coverage (bench-4)
------------------

Both levels pass their coverage bars with no added test:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - dmx_top
     - 606 of 619 (97.9%)
     - 252 of 257 (98.1%)
   * - dmx_lane
     - 338 of 341 (99.1%)
     - 135 of 137 (98.5%)

What stays uncovered can't be reached from the pins. The partition's write decode has a default arm behind an address check that already refuses every other write. The partition's refusal of path code 3 is never exercised, because the top refuses a PATH_N write of 3 at the ring and never forwards it. The ring master's time-outs need a frame lost on the ring, and every node leaves ring reset on the same ring_clk edge.

First request after a core reset (bench-6)
------------------------------------------

The function checks on commit e83d88d passed the bench (23 of 23 items) and the mutant bars (28 of 30, control logic 15 of 20). Besides the two survivors of the main draw above, they left five in the control logic::

    note: survivor 93 (control): rtl/lib/dmx_cdc_handshake.sv:88: 'dst_rst_n && capture' inverted, in the logic of u_lane5.u_ring_node.u_status_crossing.dst_data
    note: survivor 98 (control): rtl/lib/dmx_cdc_handshake.sv:46: u_lane1.u_ring_node.u_status_crossing.request stuck at 1 in 'request & ~acknowledge_sync', in the logic of u_lane1.u_ring_node.u_status_crossing.request
    note: survivor 104 (control): rtl/lib/dmx_cdc_handshake.sv:88: 'dst_rst_n && capture' stuck at 1, in the logic of u_lane0.u_ring_node.u_status_crossing.dst_data
    note: survivor 106 (control): rtl/lane/dmx_lane_switch.sv:181: 'started | request' stuck at 1, in the logic of u_lane4.u_switch.started
    note: survivor 107 (control): rtl/lib/dmx_cdc_handshake.sv:46: u_lane2.u_ring_node.u_status_crossing.request stuck at 0 in 'request & ~acknowledge_sync', in the logic of u_lane2.u_ring_node.u_status_crossing.request

Survivor 106 lets a partition raise out_valid after a core reset before the switch controller's first request. The interface manual holds out_valid low until that request, which carries PATH_N, and a BYPASS request waits D + 16 cycles after the effective D changes, as it does when the refresh brings a D other than 8. The new refresh run puts every lane on BYPASS at D = 300, resets the core and requires out_valid to stay low on every lane until D + 16 cycles after the release. The block stream is valid long before that, from the words still in the compensator, so the wait is what the check sees. The run fails on the RTL::

    FAIL  bench        23 of 24 items passed, 181 s
            fail run/test=refresh: BENCH FAIL at 3565.691 ns: lane 0: out_valid high in cycle 4209, before the first path request after the core reset, which cannot come before cycle 4505

The core reset ended in cycle 4189. When the configuration arrives, the switch controller's requested path still holds BLOCK from its reset, and it sends that as a request in the same cycle, one cycle before it takes PATH_N. The partition applies the BLOCK request at once and counts it as its first, so out_valid rises on block words 20 cycles after the release. The BYPASS request follows D + 16 cycles later and is refused, since D = 300 does not align the blocks. Review row L records the finding. A scratch copy of the RTL whose controller sends no request while its requested path differs from the core copy of PATH_N passed the refresh, resets, clockmux and slip runs. With the partitions' started flag also held at 1 in that copy, which is survivor 106 on every lane, the refresh run failed in cycle 4209. The check is enabled in the refresh run alone. Enabled in every run, it also stopped the resets run (cycle 8897 against 8997, at D = 103) and the clockmux run (cycle 28935 against 29033) on the RTL, before their later checks.

The four status crossing survivors were given no test. A scratch probe run read LANE_STATUS of the mutant's lane back to back through 100 core resets and 50 lane clock stops, with each mutant on and off. Survivor 107 changed no read. Survivors 93, 104 and 98 changed 15, 24 and 32 of 1,200 reads, all answered within 36 ring_clk cycles of a reset release or clock stop, and each changed read held one of the lane's own status words around that event (0x0000, 0x0004, 0x0005, 0x0104 or 0x0105). With the load enable inverted or stuck at 1 the ring node copies the hold register at every ring_clk edge, so it shows a snapshot up to two ring_clk cycles sooner. With the request stuck during a core reset the handshake repeats or drops a transfer of the snapshot held from before the reset, which delays the first new snapshot by up to one handshake round. The hold register is loaded at one core_clk edge and holds through the transfer, so a simulation without delays never reads a torn word, and the interface manual bounds a status read only as a snapshot "at most about 20 ring_clk cycles old", which gives no exact limit to hold these to.

A copy of the project with the refresh run left out of design.json passed the bench and coverage and kept the same seven survivors (mutants 2 of 2 items, 1,272 s), since the new check is off in the other runs.

Survivors 25 and 27 are the two of the main draw that bench-3 explains. The test enable mutant was run again from a start of zeros and failed the phase run on the first east_clk edge (east_clk rises without north_clk at 43.332 ns), while from all ones, the start the mutant check uses, it passes.

.. list-table::
   :header-rows: 1

   * - Item
     - e83d88d
     - bench-6
   * - bench runs
     - 9, all pass
     - 10, refresh fails
   * - bench wall time of the runs
     - 31.3 s
     - 31.9 s (refresh stops at 0.17 s, 0.24 s when it passes on the scratch copy)
   * - mutants, all
     - 28 of 30
     - not judged (refresh fails with no mutant on)
   * - mutants, control logic
     - 15 of 20
     - not judged
   * - coverage
     - pass
     - not judged (refresh fails)

Bench-7: review row L mended
----------------------------

Commit 3930345 changes the switch controller so that it sends no request while its request differs from the core copy of PATH_N. After a core reset the first request therefore carries the refreshed PATH_N. The function checks (signoff run --only lock,design,bench,coverage,mutants, six jobs) then passed on the changed RTL, with the refresh run in::

    PASS  bench        24 of 24 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  mutants      2 of 2 items passed, 567 s

Survivor 106 is now caught by the refresh run. The six survivors left are 25 and 27 of the main draw (28 of 30 caught) and the four status crossing survivors 93, 98, 104 and 107 of the control draw (16 of 20 caught), for the reasons given above. The release latency is still 10 cycles and the lane throughput 19.201 GS/s.

Bench-8: repairs after the freeze
---------------------------------

Five RTL faults found after the freeze (review rows M to Q) were mended, each with a test that failed on the RTL before its mend and passes after it. Each test was run on the old RTL with the new testbench (signoff run --only bench, or the bench binary with +max_errors lifted), then on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Row
     - Test
     - Before the mend
     - After
   * - M
     - phase run: released latency of 9 to 10 cycles after every lane reset, lane clock restart and core reset, at eight phases
     - ``lane 1 locked off the read point after lane reset: released latency 8.875 cycles at phase 1/8``, 51 failures (8.125 to 11.000 cycles)
     - pass, 10 at every phase of every lane
   * - N
     - resets run: clk_rst_n alone in traffic missing 8, 16 and 24 edges, every lane slipping once; phase run: pauses of 8, 9 and 15 cycles
     - ``lane 0: cmp_blk sequence 14660 follows 14651``, 128 failures
     - pass
   * - O
     - corrections run: the skew side changed under traffic (0x0004 to 0x0104, 0x0104 to 0x0006, 0x0003 to 0x0103, 0x0107 to 0x0007 and two more), every sample checked
     - ``lane 0, SKEW 0004 to 0104: sequence 15898, word 0 with SKEW 0104, wrong samples: I0 80, not 13 ...``, 16 failures
     - pass
   * - P
     - refresh run: BYPASS refused with L = 385, D = 8 and L = 394, D = 118, then core resets at chosen and random points; D off by seven blocks accepted
     - ``lane 0: out_valid high 30 cycles after the core reset``; ``PATH_STATUS of lane 0 after core reset 1 reads 0011, expected 0100``
     - pass
   * - Q
     - clockmux run: clk_rst_n 20 ps after a pll_a rising edge, pulse width checked at every edge (the exemption at clk_rst_n falls removed)
     - ``core_clk high pulse of 0.0200 ns, shorter than half a pll_a period``
     - pass, shortest pulse 0.4166 ns

A review of the first fixes for rows N and Q found the faults of row T, and the second round (commits 984951b to 7b54031) replaced the latches with a clear on each source's own falling edge and a ring_clk count for stopped sources, kept the restart flag until that edge, and made the first edge out of a core reset load the pointer. Their tests:

.. list-table::
   :header-rows: 1

   * - Case
     - Before the mend
     - After
   * - clockmux run: pll_b stopped high, clk_rst_n for 8 ring_clk cycles
     - ``core_clk did not restart on pll_a after clk_rst_n with pll_b stopped high``
     - pass
   * - phase run: core_rst_n released 95 ps before the last edge ahead of a clk_rst_n pause
     - ``lane 4 locked off the read point after core reset released one edge before a clk_rst_n of 2 extra cycles: released latency 11.000 cycles at phase 0/8`` (every lane, 10.125 to 11.000)
     - pass, 10 cycles at every phase
   * - clockmux run: clk_rst_n at 12 offsets from 60 ps before to 380 ps after a pll_a rising edge, and a second clk_rst_n 0 to 380 ps after the first edge of a restart
     - passes on the latched mux too, because the bench's cells have no delay; a scratch Icarus simulation with a 45 ps latch and 595 ps of tree delay showed pulses of 0, 14 and 34 ps and the flag missing at the first edge in 5 of 5 cases
     - pass; in the scratch simulation shortest pulse 417 ps and no edge without the flag
   * - checks/reset_x.sh and checks/rate_switch.sh on the RTL
     - did not build with the latch cells (no model of DLLx1 in sim/)
     - pass (3,834 core_clk cycles with no unknown control output; 30 switches, shortest pulse 416.667 ps, 240 of 240 relocks)

The checker of the corrections run had accepted a stale rail after a change of skew side, which is how row O passed before. The clockmux run's rate switches also expect one slip of every lane; that check passes on the old RTL too, because the testbench changes the lane clocks' rate with core_clk. The function checks on the merged RTL (signoff run --only lock,design,bench,coverage,mutants, six jobs, with the partition's layout running beside it)::

    PASS  bench        24 of 24 items passed, 138 s
            note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  mutants      2 of 2 items passed, 798 s

That is the run on the RTL of both rounds (commit 804a001). Coverage is 97.98% of lines and 98.14% of branches. The mutants are drawn anew for the changed RTL: 28 of 30 caught in the main draw and 16 of 20 in control logic, and the survivors (25, 27, 93, 98, 105 and 108) are again the test clock gate's select, forward_enable and the status crossing's handshake, for the reasons given above. The released latency is 10 cycles and the lane throughput 19.201 GS/s. The runs took 47 s of wall time with the partition's layout and the top's synthesis beside them, over the 40 s limit; on the branch of the second round they took 37.0 s at moderate load. In the CI run on commit e42230c, from a clean clone with the top's global route beside it, the runs took 37.5 s in all.

Not run
-------

In bench-6 the bench check failed and the coverage and mutant checks stopped with an error (with no mutant on, run test=refresh does not pass), until bench-7's RTL change settled review row L. Neither bench-6, bench-7 nor bench-8 ran gatesim, which the whole sign-off of each level runs on its netlists. The top's gatesim has not been run, because the top's synthesized netlist was not in its build folder. The power and IR checks were not run with the new workload. The signoff/pending rows for dmx_lane gatesim and dmx_top mutants no longer match a failure (bench-5 and bench-3 fail only on them), and the row for dmx_lane power should match nothing once the power check has been run on the new workload.

Bench-9: lock after late lane clocks, and pulses before clk_rst_n has acted
---------------------------------------------------------------------------

Review row U: after a rate switch whose lane clocks follow core_clk late, a lane could lock at d = 0, because only the first cycle of its lock search had to show d = 1. The clockmux run now adds six rate switches under traffic after its four plain ones, with lanes 0 to 2 on BLOCK, 3 to 5 on BYPASS and 6 and 7 on RELEASE. In four of them every lane clock runs on at the old rate for 6 pll_b cycles plus a random 0 to 5 ns after core_clk restarts, stops low and restarts at the new rate at a random phase 2 to 3 new periods later. In two it moves within 5 ns of the RATE write, before core_clk pauses. After each relock every lane's read point is checked on any path (R0 3 to 4 cycles after the launch, a released latency of 9 to 10), and after the six each lane's slip count and lock bit are read back. On the elastic buffer before the fix (commit c2531de's parent) the run fails::

    BENCH FAIL at 26270.000 ns: lane 0 locked off the read point after a rate switch to 1 with the lane clocks moving after core_clk: raw slot 2.727 cycles after the launch at phase 2/8, expected 3 to 4
    BENCH FAIL at 26270.000 ns: lane 2 locked off the read point ... raw slot 2.574 cycles ... phase 3/8, expected 3 to 4
    BENCH FAIL at 26270.000 ns: lane 5 locked off the read point ... raw slot 2.571 cycles ... phase 3/8, expected 3 to 4

With max_errors raised, seed 1 showed 12 of 48 relocks off the read point, all on the two late switches to pll_b, and seeds 2 to 7 showed 9 to 13 each (seed 7 one on a late switch back to pll_a). On the fixed buffer seeds 1 to 7 pass. The run grows from 55,811 to 63,967 core cycles, about half a second of wall time.

The top's gate-level runs in run top-31's sign-off failed the synthesized netlist's workload run from seed 3 on a 0 ps core_clk pulse at 5 ns, inside the power-up clk_rst_n, where the random start leaves the mux's branch enables undefined. The bench judges core_clk pulses from the first release of clk_rst_n on (every later fall stays judged), and seed 3 then passes on top-31's synthesized netlist in a scratch rebuild of sign-off's gate-level bench (shortest pulse 416.6 ps).

The function checks in the CI run on commit 8b965e8 (clean clone, empty HOME, the top's clock tree beside it, 10 min 54 s in all) passed::

    PASS  bench        24 of 24 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 130 s     lines 97.981 %, branches 98.127 %
    PASS  mutants      2 of 2 items passed, 632 s     28 of 30, 16 of 20 in control logic

The survivors are 25 (the test clock gate's select), 27 (core_reset_n inverted in forward_enable's next value, which only starts the forwarded clocks during the first core reset, where the interface leaves them undefined) and 93, 99, 106 and 109 (the status crossing's handshake), for the reasons given above. Gatesim runs only in the whole sign-off of each level and has not been run on these changes.

Bench-10: lock at a coincident phase under lane clock jitter
------------------------------------------------------------

Review row V: with d = 1 required in the first and the 16th cycle of a lock search, a lane whose clock edges fall next to core_clk's relocked late or never under jitter. The phase run now ends with every lane clock 1 to 3 ps after (even lanes) or before (odd lanes) core_clk's rising edges, under random jitter of 8 ps (lanes 0, 3 and 6), runs of 16 edges 15 ps early and 16 edges 15 ps late (lanes 1, 4 and 7), or alternating edges 15 ps early and late (lanes 2 and 5). In fullrate it applies four rounds of lane resets, lane clock stops of 6 to 12 cycles and clk_rst_n pulses at their minimum lengths, and two core resets, each at a random point of the runs pattern's 32-edge period, and gbd12 follows a rate switch with one round of each. After each event the relock edge is taken from out_valid on the released path (after a core reset, from the first valid drained block), counted as the integration notes count it and held to their bound of 57, and every lane's read point is checked. Each lane edge is paired with the nearest core_clk edge, so a run whose lanes are not at the coincidence, or whose jitter never crosses it, fails.

On the elastic buffer before the change (commit aeaf51f's parent), seeds 1 and 2 fail at the first event. Lanes with runs of 16 missed 30 of 30 lane resets, 22 of 24 lane clock restarts, 23 of 24 core_clk restarts and 12 of 12 core resets (a 400-cycle limit), lanes with alternating jitter missed every event, and lanes with random jitter relocked as late as edge 140. On the changed buffer the run passes at seeds 1 to 6 with the bound of 57, and at seeds 1 to 12 every lane relocked on its read point with no extra slip. Worst relock edges, fullrate and gbd12, seeds 1 to 12:

.. list-table::
   :header-rows: 1

   * - Event
     - Random 8 ps
     - Runs of 16
     - Alternating
   * - lane reset
     - 30, 28
     - 46, 47
     - 22, 22
   * - lane clock restart
     - 28, 24
     - 35, 35
     - 20, 20
   * - core_clk restart
     - 36, 26
     - 44, 46
     - 21, 21

After a core reset the first valid block began at edge 66 in every case, the second block after the reset, and an instrumented scratch copy of the bench read the relock itself at edges 20 to 35. The same copy measured the relock table without jitter at the eight phases (256 events of each kind over seeds 1 to 4): lane reset 21 to 23 (244 of 256 through the miss limit's reload), core reset 20, lane clock restart 19, core_clk restart 19 to 21 (96 through the reload). The phase run grows from 23,477 to 29,220 core cycles, about 0.3 s of wall time. Sign-off's bench check notes that the runs together take more than its 40 s, which slows gatesim and mutants; that was so before this change.

Lane-14's mutant check left two survivors in the new lock logic, and the phase run's jitter part gained a test for each. The clear of seen_two at a load turned into a set refuses d = 0 after every load, so a lane that locked on an early sample slips at its first late one, which the specification rules out. The lanes now first lock at their coincident phases with the jitter off (odd lanes on an early sample, even lanes on a late one), and the jitter then starts under steady traffic with the read point checked. The miss limit's rise with bit 4 stuck at 0 drops the limit to 2 after the first reload by the miss limit, and only a stretch of 17 samples reaches that limit at all. Each lane clock is now also restarted in jitter whose runs lengthen from 2 to 17 edges: the run of 17 reloads the pointer and, with the limit at 18, the lane locks in the run of 3, while a limit that matched each following run would reload at the end of every one. On patched copies of the buffer, seeds 1 to 3 fail on each mutant (the first with every odd lane's out_valid low in steady traffic, the second with raw_valid first high at edge 168 after the restart, against 57). On the design, the phase run passes at seeds 1 to 6, with the restart's relock at edge 35 at worst, and the other nine runs pass at seed 1. The phase run grows by about 750 to 1,050 core cycles.


Bench-11: survivors of the partition's mutant check
---------------------------------------------------

Lane-14's sign-off left five survivors in the partition's draw. Two are now caught and three are not (commit dc92851).

Survivor 23 sticks operand bit 0 of one sample's shifted term a at 0. The gain is y = sat8(floor((p + 8)/16)) with p = x·2^a ± x·2^b (interface manual, Time-domain bypass, Gain), and the missing 2^a·x[0] moves y only with a = 1, b = 0 and op 1 or op 2, for x at one residue modulo 16. The random GAIN_I and GAIN_Q values of the corrections run never drew that setting on that sample. The run now also steps each rail of every lane through op 1 and op 2 with every a against b = 0 and every b against a = 0, and one setting each of op 0 and op 3, in four rounds of 72 ring writes. On a hand-made copy of the mutant the old bench passes and the new one fails ("lane 2 cycle 19776: no path explains the output").

Survivor 6 sets the status crossing's dst_valid during a ring reset, so LANE_STATUS shows the copy from before the reset for a few cycles after it. The resets run now holds ring_rst_n low for 40 cycles with lane 0's reset asserted inside it and a LANE_STATUS read of lane 0 waiting, and the read must return the reset value or a copy with the lane reset shown and LOCKED clear (interface manual, Configuration crossing: a snapshot at most 20 ring_clk cycles old). The mutant fails it ("LANE_STATUS of lane 0 read 0005").

Survivor 13 removes only the asynchronous clear of the ring reset synchronizer's second stage, so the partition's ring logic takes its reset one ring_clk edge late while the release is unchanged. That breaks the interface manual's rule that valid outputs are low from the first edge with the pin low, but only at the partition's own ring_out_valid, which the top's bench does not see: the top node and the master drop every flit at that first edge. A new test in the resets run (a ring reset between ring_clk edges two cycles after the host port accepted a write to lane 2, and the write never reaches lane 2's output) catches a stronger hand-made copy that holds the second stage through the whole reset, not the drawn mutant. Survivors 29 (capture without the acknowledge term) and 94 (the data load's condition inverted) change no behaviour at the ports that the documents define while core_clk runs: 29 reloads the same stable word, and 94 copies the held word on every other edge, always a whole word and never older than the design's. Catching 13 needs a bench of the partition alone, which the plan does not have (the partition is tested where it stands in the top).

The mutant check of the partition alone on the new bench (own output folder, four jobs, no --record) passed with 28 of 30 caught and 19 of 20 in control logic (lane-14's sign-off: 26 of 30, 19 of 20 on the bench of bench-10), the survivors 13, 29 and 94. The top's bench check alone passed 24 of 24 items, with the runs taking 73 s in all beside the top's global route and a partition sign-off (the workload run alone 44 s). The additions cost about 0.8 s in the corrections run and 0.7 s in the resets run. Coverage and gatesim were not run on this bench outside the sign-off runs listed in runs/lane.rst.

Bench-12: lock after 17 good cycles without d = 1
-------------------------------------------------

Under review row V's first rule a search that saw no d = 1 for its miss limit of cycles loaded the pointer with that cycle's sample and kept searching, and the limit rose by one at each such load, from 17 to 31. The load always took the sample of the cycle at the count. With a lane 1 to 3 ps from core_clk whose edges moved 15 ps to one side for a few edges after a lock event and then to alternate sides in runs of 17, 18 and so on, every load fell on the last cycle of a run, the next cycle always read the other sample, and the lane never saw d = 1. Lane resets in runs of 18 edges relocked as late as edge 59, after a load at the miss limit, against the integration notes' 57, whose paragraph held only for stretches of 16 cycles.

Commit 4ff5d0d makes the load at 17 good cycles without d = 1 a lock. Such a stretch has held one distance, 0 or 2, since distances of both 0 and 2 reload the pointer at once, and the load puts the read pointer where a lock at d = 1 in that cycle would have put it. The limit is a constant 17. The phase run now ends, at both rates, with every lane restarted after each kind of lock event (core reset of 8 cycles, lane reset of 12, lane clock stop of 6 to 12 cycles, core_clk pause at clk_rst_n's minimum) into 4 to 18 edges on a random side, then runs of 17 to 31 edges on alternate sides and runs of 31 after them, and with 12-cycle lane resets in runs of 18 that end before each edge of the 36-edge period in turn. Each relock is held to RELOCK_EDGES_MAX and followed by the read point check (commit 028ee0a).

The test was run on a scratch build of the bench whose elastic buffer is the one of commit 4b91e31 (git show 4b91e31:rtl/lane/dmx_lane_elastic_buffer.sv, in a file list under the build folder) and on the committed RTL::

    obj/bench +verilator+seed+1 +test=phase +period_ns=0.8333
    BENCH FAIL at 23497.415 ns: lane 0 drained no valid block after a core reset with runs of 17 to 31 at 15 ps jitter

    obj/bench +verilator+seed+1 +seed=1 +test=phase +max_errors=100000000 +period_ns=0.8333
    BENCH FAIL at 24470.731 ns: lane 2 did not relock within 400 core cycles after a lane reset with runs of 17 to 31 at 15 ps jitter
    BENCH FAIL at 29679.854 ns: lane 1: raw_valid first rose at edge 59 after a lane reset with runs of 18 at 15 ps jitter, later than edge 55

    signoff run signoff/dmx_top.toml --only bench --out build/bench/after -j 8
    PASS  bench        24 of 24 items passed, 187 s

.. list-table::
   :header-rows: 1

   * - Event and pattern (seeds 1 to 12, fullrate and gbd12)
     - Buffer of 4b91e31, errors lifted
     - Buffer of 4ff5d0d
   * - lane reset, runs of 17 to 31
     - 215 of 480 relocks missed, worst edge 40
     - none missed, worst edge 37
   * - core reset, runs of 17 to 31
     - 143 of 288 lanes drained no valid block
     - every lane's first valid block from edge 66
   * - lane clock restart, runs of 17 to 31
     - 396 of 480 missed, worst edge 19
     - none missed, worst edge 35
   * - core_clk restart, runs of 17 to 31
     - 191 of 480 missed, worst edge 39
     - none missed, worst edge 37
   * - lane reset, runs of 18
     - worst edge 59, 24 of 960 later than 55
     - worst edge 37

With the errors lifted, a lane of the old buffer that missed one event may still be searching at the next, so its counts are approximate.

The relock figures were read again for the integration notes with a probe of each lane's raw_valid, realign and word_ok in a scratch copy of the bench (seeds 1 to 12, the eight phases of the sweep and the lane resets into a coincident phase for the figures without jitter), which also read the core resets under jitter, which the bench sees only through the first valid drained block (edge 66):

.. list-table::
   :header-rows: 1

   * - Event
     - No jitter, 4b91e31
     - No jitter, 4ff5d0d
     - Worst under any jitter, 4ff5d0d
   * - lane reset
     - 21 to 23 (828 of 960 through the reload)
     - 21 to 22 (828 of 960 through the lock at 17)
     - 40 (runs of 16)
   * - core reset
     - 20
     - 20
     - 36 (runs of 16, and runs of 17 to 31)
   * - lane clock restart
     - 19, 20 where lane and core edges share a time step
     - the same
     - 35
   * - core_clk restart
     - 19 to 21 (672 of 1,920 through the reload)
     - 19 to 20 (672 of 1,920 through the lock at 17)
     - 51 (runs of 16, gbd12)

A search on a stale sample now locks in its 17th cycle, one edge sooner than the old reload and lock at the next d = 1, so the table's rows became 21 to 23 after a lane reset and 19 to 21 after a core_clk pause, each with one edge for a missed reset synchronizer edge or a late sample. Under jitter a clean search loaded at edge E locks at the latest in its 32nd cycle (a last d = 1 in the 15th, then 17 cycles of the other sample), raw_valid at E + 33 against E + 17. A stale search that a distance outside the window replaces by E + 17 instead of locking adds 16 more, so the bound is 23 + 16 + 16 = 55 for stretches of any length, and RELOCK_EDGES_MAX follows it (commit 41fe763). The phase run's latest relock at seeds 1 to 12 is edge 51. A scratch model of the search alone (the RTL's distance, count, miss count and seen flags in a short Python script, every sequence of early and late samples after a load) gives the latest lock in cycle 32 after a clean load, in cycle 49 after a load one entry off either way, and in cycle 33 after one further off, whose first distance is outside the window. With the rising limit the same model finds a sequence that never locks after any load.

The phase run grows from 29,984 to 36,048 core cycles at seed 1, and from 2.7 s to 3.2 s alone on this machine. The ten runs took 44 s in sign-off's bench check before the change (145 s in all) and 55 s after it (187 s), with other jobs on the machine during both. Since the workload run, which did not change, went from 26.6 s to 34.6 s between the two, most of the difference is load. Coverage, mutants and gatesim were not run. The mutant draw of the new miss count is therefore unknown, and the partition with this buffer has not been laid out or signed off. No run builds the bound's worst case (a stale search replaced in its 17th cycle, then a last d = 1 in the 15th cycle of the next), and none applies jitter during a rate switch.

Bench-14: survivor 100, the miss count's clear at d = 1
-------------------------------------------------------

The top's mutant check at commit d224400 left a new survivor in the control draw::

    survivor 100 (control): rtl/lane/dmx_lane_elastic_buffer.sv:138: u_lane7.u_elastic_buffer.distance_one
    stuck at 0 in 'locked || distance_one', in the logic of u_lane7.u_elastic_buffer.miss_count

In sign-off's mutated top the term becomes ``(distance == 1) & ~on[100]`` and feeds nothing but the clear of miss_count. With it stuck, miss_count counts every good cycle since the load, not the cycles since the last d = 1, so it reaches 16 in the 17th good cycle whatever came before. A search that has seen d = 1 before its 16th good cycle and then the other sample in its 16th and 17th loads the pointer and locks in the 17th. The documented rule (specification, Elastic buffer) waits for the next d = 1, or for 17 cycles without d = 1 after the last one. The load puts the pointer on the read point of the other sample, so the lock still lands on a read point and only the relock edge moves, always earlier. The phase run held each relock only to the bound of edge 55, which an early lock cannot break. A copy of the buffer with the clear written as ``else if (locked)`` on every lane passed the old phase run at seed 1, with the worst relock after a lane reset in runs of 17 to 31 edges at edge 22 instead of 37.

The phase run now ends at each rate with three rounds of lane clock restarts (6 to 12 edges held) on all eight lanes. From the first edge after the pause each lane sits 12 to 18 ps on one side of core_clk's edge, except for lane edges 14 to 16 up to lane edges 19 to 28, which sit on the other side. The search then sees d = 1 up to its 12th to 15th good cycle and the other sample across its 16th and 17th. The bench records which core_clk edge samples each lane edge (a lane edge earlier in time is sampled on that edge) and applies the documented rule to the resulting d. The load at edge 2 after the restart comes from the integration notes (Reset sequence): the advance at the lane's first rising edge is sampled at edge 1 and shown at edge 2, which loads the pointer, and raw_valid rises at edge 19 without jitter. The lane must lock at the end of the first good cycle with d = 1 from the 16th on, and the raw_valid edge read from out_valid on the released path must be the next one. Every stretch ends at lane edge 19 or later, so a load one edge late (the late sample that the integration notes allow for) would give the same expected edge.

The test was first run on scratch builds of the bench under the build folder: the RTL, the hand-made copy above, and sign-off's own mutated top (rtl27.sv, nets.v and mutated.v from the draw's folder) with the mutant selected by plusarg::

    obj/bench +verilator+seed+1 +test=phase +period_ns=0.8333                       (hand-made copy)
    BENCH FAIL at 26271.657 ns: lane 0: raw_valid first rose at edge 20 after a lane clock restart with the other sample over lane edges 15 to 22, expected edge 26

    obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=phase +period_ns=0.8333 +signoff_mutant=100
    BENCH FAIL at 26398.319 ns: lane 7: raw_valid first rose at edge 20 after a lane clock restart with the other sample over lane edges 15 to 24, expected edge 27

    signoff run signoff/dmx_top.toml --only bench --out build/bench/mut100 -j 6
    PASS  bench        24 of 24 items passed, 177 s
            note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow

.. list-table::
   :header-rows: 1

   * - Build (phase run)
     - Bench of d224400
     - Bench of this change
   * - RTL
     - pass
     - pass, 48 of 48 relocks at the expected edge at each of seeds 1 to 6
   * - hand-made copy, every lane
     - pass
     - fail, 144 of 144 relocks at edge 20 against 22 to 32 at seeds 1 to 3 (errors lifted)
   * - mutated top, survivor 100 (lane 7)
     - survived in the mutant check
     - fail at the first round
   * - mutated top, no mutant and survivors 25, 27, 93, 98, 106 and 109 from all ones
     - pass in the mutant check
     - pass

The other survivors of the draw pass the new check too. The bench reaches no signal inside dut, so the check works on the flattened top as on the RTL. The phase run grows from 36,048 to 36,916 core cycles at seed 1 (3.1 s to 3.3 s alone). In the sign-off run above it took 3.3 s and the workload run 28.6 s.

The documents pin the expected edge for this case. The interface manual's state table says that a search locks at the first d = 1 "once 16 consecutive cycles have had every word good", which could be read as starting with the 17th cycle, where the specification and the integration notes say from the 16th on. Every stretch covers both cycles, so the expected edge does not depend on the reading, and no document was changed. The documents do not say how a simulation without delays orders a lane edge and a core_clk edge in one time step, which is why the lanes keep 12 ps or more from core_clk here. Mutants, coverage and gatesim were not run, and the hand-made copy and the mutated top were run only on the phase run.
