source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
read_db $::env(LEVEL_DIR)/7_grt.odb
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# Detailed routing takes most of the run, so it starts only on timing near closure, as the global
# route stage measured it on its own parasitics.
set handle [open $::env(LEVEL_DIR)/reports/grt_wns.txt]
set worst [string trim [read $handle]]
close $handle
if {![string is double -strict $worst]} {
  error "no setup slack from the global route stage: '$worst'"
}
set report [open $::env(LEVEL_DIR)/reports/route.rpt a]
if {$worst < -$::env(ROUTE_WNS_LIMIT)} {
  close $report
  error "setup misses by [format %.1f [expr {-$worst}]] ps at global route, over $::env(ROUTE_WNS_LIMIT) ps"
}

# The router follows the global route's guides, which the checkpoint carries.
set drc_file $::env(LEVEL_DIR)/reports/route_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1
set markers 0
if {[file exists $drc_file]} {
  set handle [open $drc_file]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
report_line $report "detailed route violations: $markers"
close $report
report_design_area

save_image -width 400 $::env(LEVEL_DIR)/route.png
write_checkpoint 7_route
