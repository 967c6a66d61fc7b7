source flow/load.tcl
set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/$::env(HOLD_SHIFT_FROM).odb
suppress_message STA 1212
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $::env(DONT_USE_RESIZE)
free_delay_cells
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# Shift mode has its own hold paths (scan inputs, chain links, the converter inputs against
# scan_clk behind the lane clock select), which the functional sessions do not time. They are
# repaired here at both corners, since the slow corner's wider clock spread misses hold first.
set ::clock_tree_built 1
read_constraints shift
set_derates
estimate_parasitics -placement

# Each scan input reaches its first chain register through one input buffer and a short wire, and
# routing took one such path from +9.9 ps here to -4.2 ps at FF (run lane-14), where no flavour swap
# can slow the buffer any more. Their buffers are timed at half their early delay here, so that the
# repair leaves these paths about 10 ps beyond the margin.
set scan_buffers [get_cells -quiet -filter "ref_name =~ BUF*" -of_objects [get_pins -quiet -of_objects [get_nets scan_in*] -filter "direction == input"]]
set_timing_derate -early -cell_delay 0.5 $scan_buffers

set report [open $::env(LEVEL_DIR)/reports/hold_shift.rpt w]
report_line $report "shift hold wns before [sta::format_time [sta::worst_slack_cmd min] 1] ps"
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_line $report "shift hold wns after [sta::format_time [sta::worst_slack_cmd min] 1] ps ([llength $scan_buffers] scan input buffers at half their early delay)"
close $report
report_checks -path_delay min -group_path_count 5 -format end >> $::env(LEVEL_DIR)/reports/hold_shift.rpt

write_checkpoint $::env(HOLD_SHIFT_TO)
