set core_period 10000
set core_uncertainty 300
set lane_period 10000
# each partition's lane registers shift on core_clk, through its lane clock select
set lane_clocks [lrepeat 8 core_clk]

create_clock -name pll_a -period 833.3 [get_ports pll_a]
create_clock -name pll_b -period 1111.1 [get_ports pll_b]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# core_clk is scan_clk through the glitch-free mux
create_generated_clock -name core_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 -combinational [get_pins u_clock_mux.u_or/Y]
# both PLL branches stay off while test_mode selects scan_clk, so their enables are held low at the
# mux's AND gates.
set_case_analysis 0 [get_pins u_clock_mux.u_and_a/B]
set_case_analysis 0 [get_pins u_clock_mux.u_and_b/B]
# their restart flags stay low with them, so no PLL path reaches core_restart
set_case_analysis 0 [get_pins u_clock_mux.u_restart_or/A]
set_case_analysis 0 [get_pins u_clock_mux.u_restart_or/B]

set_clock_uncertainty -setup 25.0 [get_clocks pll_a]
set_clock_uncertainty -setup 33.4 [get_clocks pll_b]
set_clock_uncertainty -setup $core_uncertainty [get_clocks {core_clk ring_clk scan_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift: test_mode gives every lane and core register scan_clk, and every scan flop takes its
# scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# the lane clock selects take scan_clk, so the converter clocks reach no register and are held still
set_case_analysis 0 [get_ports lane_clk*]

# test_mode holds the forwarded clock gates' test enable at 1, through which the timer passes no
# rising edge, so the compensator and receiver ports count from core_clk's mean in this mode
set forwarded_from_mean 1

source [file join [file dirname [info script]] common.sdc]

# converter, west edge
foreach lane {0 1 2 3 4 5 6 7} {
  set converter [get_ports "cvt_data$lane* cvt_valid$lane"]
  set edge [register_edge [get_fanout -from $converter -flat -endpoints_only] setup]
  set_input_delay {*}$core {*}$edge -max 5000 $converter
  set_input_delay {*}$core {*}$edge -min 0 $converter
}

# scan inputs
for {set bit 0} {$bit < 80} {incr bit} {
  set arrival [lindex $chain_arrivals $bit]
  set period [lindex $chain_periods $bit]
  set port [get_ports "scan_in\[$bit\]"]
  set edge [register_edge [get_fanout -from $port -flat -endpoints_only] setup]
  set_input_delay {*}$arrival {*}$edge -max [expr {0.5 * $period}] $port
  set_input_delay {*}$arrival {*}$edge -min 0 $port
}
