set core_period 10000
set lane_clock scan_clk

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift: the lane clock select passes scan_clk, and every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# converter, west edge. The top feeds the scan_clk pin four trunk stages ahead of the core_clk pin,
# so the lane registers clock about 50 ps before the top's registers, which launch no earlier than
# their mean arrival (run cts-4). 40 ps of that is taken here, so that no delay cell lands on the
# converter's functional path to C0.
set converter [get_ports {cvt_data* cvt_valid}]
set edge [register_edge [get_fanout -from $converter -flat -endpoints_only] setup]
set_input_delay {*}$lane {*}$edge -max 5500 $converter
set_input_delay {*}$lane {*}$edge -min 40 $converter

# scan inputs
foreach chain {0 1 2 3 4 5 6 7} arrival $chain_arrivals {
  set port [get_ports "scan_in\[$chain\]"]
  set edge [register_edge [get_fanout -from $port -flat -endpoints_only] setup]
  set_input_delay {*}$arrival {*}$edge -max 5500 $port
  set_input_delay {*}$arrival {*}$edge -min 0 $port
}
