# forwarded clocks, north and east edges. each leaves through a clock gate that the tree builder
# balances as a leaf of the core_clk tree.
create_generated_clock -name north_clk -source [get_pins u_clock_mux.u_or/Y] -master_clock core_clk -divide_by 1 -combinational [get_ports north_clk]
create_generated_clock -name east_clk -source [get_pins u_clock_mux.u_or/Y] -master_clock core_clk -divide_by 1 -combinational [get_ports east_clk]
set_clock_uncertainty -setup $core_uncertainty [get_clocks {north_clk east_clk}]
set_clock_uncertainty -hold 8 [get_clocks {north_clk east_clk}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# the compensator and the output receiver clock these ports from north_clk and east_clk as they
# leave our pins, so each budget counts from the forwarded clock at its pin.
#
# with several corners in one session the timer gives a generated clock one corner's latency at all
# of them (the fast corner read east_clk's gate at the slow corner's 1,188 ps), so the flow's
# two-corner sessions count these ports from core_clk at the pin that drives each forwarded port,
# which every corner times right. against one-corner sessions on run top-32's tree that read the
# outputs 35 to 77 ps optimistic in setup and 39 to 66 ps in hold, and the inputs 1 to 40 ps
# pessimistic, so the output delays there carry 80 ps (setup) and 70 ps (hold) more.
#
# shift mode holds the gates' test enable at 1, through which the timer passes no rising edge, so
# there the ports count from core_clk's mean.
if {![info exists forwarded_from_mean]} {
  set forwarded_from_mean 0
}
set stand_in [expr {!$forwarded_from_mean && [info exists ::clock_tree_built] && $::clock_tree_built && [sta::multi_scene]}]
proc forwarded_clock {clock} {
  upvar forwarded_from_mean from_mean stand_in stand_in core core
  if {$from_mean} {
    return $core
  }
  if {!$stand_in} {
    return [list -clock $clock]
  }
  set driver [get_pins -quiet -of_objects [get_nets $clock] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "forwarded clock $clock has no single driver pin"
  }
  return [list -clock core_clk -reference_pin $driver]
}
set north [forwarded_clock north_clk]
set east [forwarded_clock east_clk]
set output_setup_margin [expr {$stand_in ? 80 : 0}]
set output_hold_margin [expr {$stand_in ? 70 : 0}]

# compensator, north edge
set_output_delay {*}$north -max [expr {0.5 * $core_period + $output_setup_margin}] [get_ports cmp_blk_*]
set_output_delay {*}$north -min [expr {-$output_hold_margin}] [get_ports cmp_blk_*]
set_input_delay {*}$north -max [expr {0.5 * $core_period}] [get_ports cmp_ret_*]
set_input_delay {*}$north -min 0 [get_ports cmp_ret_*]

# lane outputs, east edge
set_output_delay {*}$east -max [expr {0.45 * $core_period + $output_setup_margin}] [get_ports out_*]
set_output_delay {*}$east -min [expr {-$output_hold_margin}] [get_ports out_*]

# ring host, south edge
set ring_inputs [get_ports {ring_req_valid ring_req_write ring_req_addr* ring_req_wdata*}]
set ring_outputs [get_ports {ring_req_ready ring_rsp_*}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# the register at either end of a scan chain, and the converter's capture registers, may work on
# the falling edge. the outside then uses that edge at the pin, because half the period is already
# given to it.
proc register_edge {pins role} {
  foreach pin $pins {
    set edges [[lindex [$pin vertices] 0] [expr {$role eq "setup" ? "in_edge_iterator" : "out_edge_iterator"}]]
    set falling 0
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne $role} continue
      foreach arc [$edge timing_arcs] {
        if {[$arc from_edge_name] eq "fall"} {
          set falling 1
        }
      }
    }
    $edges finish
    if {$falling} {
      return -clock_fall
    }
  }
  return {}
}

# scan outputs: bits 8N to 8N+7 are chains 0 to 7 of partition N (lane, core, ring), 64 to 78 the
# top's core chains and 79 its ring chain
set chain_arrivals {}
set chain_periods {}
foreach clock $lane_clocks {
  set lane [at_mean_arrival $clock]
  lappend chain_arrivals $lane $lane $lane $lane $core $core $core $ring
  lappend chain_periods {*}[lrepeat 4 $lane_period] {*}[lrepeat 3 $core_period] 10000
}
lappend chain_arrivals {*}[lrepeat 15 $core] $ring
lappend chain_periods {*}[lrepeat 15 $core_period] 10000
for {set bit 0} {$bit < 80} {incr bit} {
  set arrival [lindex $chain_arrivals $bit]
  set period [lindex $chain_periods $bit]
  set port [get_ports "scan_out\[$bit\]"]
  set edge [register_edge [get_fanin -to $port -flat -startpoints_only] "Reg Clk to Q"]
  set_output_delay {*}$arrival {*}$edge -max [expr {0.5 * $period}] $port
  set_output_delay {*}$arrival {*}$edge -min 0 $port
}

# resets are asserted at any time and released through each domain's two-flop synchronizer,
# inside the partitions too, so the path into a synchronizer's clear is bounded instead of timed
# against a clock. every bound here is one pll_a period, the shortest of every mode.
set resets [get_ports {clk_rst_n core_rst_n ring_rst_n lane_rst_n*}]
set_max_delay -ignore_clock_latency 833.3 -from $resets
set_false_path -hold -from $resets

# the clock mux's ring_clk count of clk_rst_n clears every branch asynchronously. it is set at
# least 50 ns after clk_rst_n falls, when each running branch has already cleared itself on its own
# falling edge, and it is cleared with clk_rst_n while the branch's synchronous clear still holds,
# so neither edge meets a branch that is clocked. it is bounded like the resets.
set stop_clear [get_cells u_clock_mux.stop_clear*]
set_max_delay -ignore_clock_latency 833.3 -from $stop_clear
set_false_path -hold -from $stop_clear

# clock mux selects. each branch's request combines the rate select (ring_clk) with the other
# branches' enables and enters its own source's two-flop synchronizer on the falling edge. the
# enables are also read back through a ring_clk synchronizer for CLOCK_STATUS.
set select_sync [get_pins {u_clock_mux.g_branch*.u_sync.stage1*/D u_top_node.u_clock_status_sync.stage1*/D}]
set_max_delay -ignore_clock_latency 833.3 -to $select_sync
set_false_path -hold -to $select_sync

# ring_clk and core_clk. configuration and status cross by a four-phase handshake: request,
# acknowledge and refresh enter two-flop synchronizers, and the held word is captured two edges
# after its request arrives.
set handshake_sync [get_pins {u_top_node.u_config_cdc.u_*_sync.stage1*/D u_top_node.u_status_cdc.u_*_sync.stage1*/D}]
set config_word [get_cells u_top_node.u_config_cdc.hold*]
set status_word [get_cells u_top_node.u_status_cdc.hold*]
set_max_delay -ignore_clock_latency 833.3 -to $handshake_sync
set_false_path -hold -to $handshake_sync
set_max_delay -ignore_clock_latency 833.3 -from $config_word -to [get_clocks core_clk]
set_false_path -hold -from $config_word -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 833.3 -from $status_word -to [get_clocks ring_clk]
set_false_path -hold -from $status_word -to [get_clocks ring_clk]
