set core_period 1111.1
set lane_period 1111.1
set lane_clock lane_clk

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane_clk -period $lane_period [get_ports lane_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 33.4 [get_clocks {core_clk lane_clk}]
set_clock_uncertainty -setup 300 [get_clocks {ring_clk scan_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: the lane clock select passes lane_clk, and no chain shifts
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan inputs are held low outside test, so no path starts at them
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] common.sdc]

# converter, west edge. the top may deliver the words up to 100 ps later against lane_clk than at
# its own pins, because the path from the pins to C0 is short.
set converter [get_ports {cvt_data* cvt_valid}]
set_input_delay -clock lane_clk -max [expr {0.4 * $lane_period + 100}] $converter
set_input_delay -clock lane_clk -min 25 $converter
