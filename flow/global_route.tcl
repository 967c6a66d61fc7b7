source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
read_db $::env(LEVEL_DIR)/6_cts.odb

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
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# the scan enable stays free so that shift paths keep their hold repair
set ::clock_tree_built 1
read_constraints fullrate
set_derates
unset_case_analysis [get_ports scan_en]

proc report_slack {report label} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    report_line $report "$label fullrate $corner setup wns [sta::format_time [sta::worst_slack_scene $scene max] 1]\
      tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]\
      hold wns [sta::format_time [sta::worst_slack_scene $scene min] 1] ps"
  }
}
set report [open $::env(LEVEL_DIR)/reports/route.rpt w]

# The shift session's hold buffers and the tree's own repairs can leave slew and fanout misses,
# which are mended on placement parasitics, because repair_design can't rebuild the routes of some
# port nets after global routing (RSZ-0074). Routed slews came out up to 16% above these estimates
# on wide placement buffers (run lane-5), hence the margin.
estimate_parasitics -placement
set_max_fanout $::env(DESIGN_MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
detailed_placement

# global route
# When congested, the router drops a clock net's non-default rule and restarts its iterations, one net
# at a time, which did not end at the top. There the clock nets route at default width instead.
if {!$::env(ROUTE_CLOCK_NDR)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $::env(LEVEL_DIR)/reports/congestion.rpt
file delete -force $congestion
# Where the level sets ROUTE_RESISTANCE_AWARE, the router weighs each layer's resistance, which moves
# long nets up to M6 and M7.
set resistance {}
if {[info exists ::env(ROUTE_RESISTANCE_AWARE)]} {
  set resistance -resistance_aware
}
set failed [catch {global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $congestion -allow_congestion -verbose {*}$resistance} message]
# The overflow is the sum over the congestion report's gcell edges, which the level's limit bounds.
# A level whose limit is above zero hands the rest to the detailed router (see flow/backend.mk).
proc congestion_overflow {congestion} {
  set overflow 0
  if {[file exists $congestion]} {
    set handle [open $congestion]
    foreach {- units} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
      incr overflow $units
    }
    close $handle
  }
  return $overflow
}
set overflow [congestion_overflow $congestion]
if {$failed || $overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  report_line $report "global route overflows by $overflow units after $::env(ROUTE_CONGESTION_ITERATIONS)\
    congestion iterations, over the limit of $::env(ROUTE_OVERFLOW_LIMIT) $message"
  close $report
  write_checkpoint 7_grt_failed
  error "global route overflows, see $congestion"
}
report_line $report "global route overflow: $overflow units after $::env(ROUTE_CONGESTION_ITERATIONS)\
  congestion iterations (limit $::env(ROUTE_OVERFLOW_LIMIT))"
estimate_parasitics -global_routing
report_slack $report "global route"

# slew and capacitance misses on the global route's parasitics, counted into the stage's report
proc report_electrical {report label} {
  set file $::env(LEVEL_DIR)/reports/route_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set handle [open $file]
  set pins [regexp -all -line {VIOLATED} [read $handle]]
  close $handle
  report_line $report "$label slew and capacitance: $pins pins over their limits"
}
report_electrical $report "global route"

# worst setup paths of each corner, with slews and loads, one file for the stage
set paths $::env(LEVEL_DIR)/reports/route_paths.rpt
file delete -force $paths
proc report_worst_paths {label} {
  set handle [open $::env(LEVEL_DIR)/reports/route_paths.rpt a]
  puts $handle "\n$label"
  close $handle
  foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -endpoint_path_count 1 \
      -sort_by_slack -fields {capacitance slew fanout} -digits 1 >> $::env(LEVEL_DIR)/reports/route_paths.rpt
  }
}
report_worst_paths "before repair"

# Repair on global route parasitics. Legalizing the repaired cells and rerouting them moved the
# partition's output paths by up to 45 ps (run lane-7), so the repair is repeated on the new routes.
# Where the level sets ROUTE_REPAIR_DESIGN, each round mends slew and capacitance first, since the
# buffers that it inserts change setup and hold.
# Every move of a repair reroutes the changed nets at once, with the router's settings of the last
# global_route command, which sets all of them anew on each call. After the full route (resistance-
# aware, congestion allowed) run top-25's first hold repair took 50 minutes for 98 resizes; after the
# first round's incremental route (the router's defaults) its second round took 14 minutes in all.
# Where the level sets ROUTE_REPAIR_PLAIN_UPDATES, an empty incremental route before the first round
# gives the repairs those defaults too.
if {[info exists ::env(ROUTE_REPAIR_PLAIN_UPDATES)]} {
  global_route -start_incremental
  global_route -end_incremental
}
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  if {[info exists ::env(ROUTE_REPAIR_DESIGN)]} {
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
  }
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent 20
  global_route -start_incremental
  detailed_placement
  file delete -force $congestion
  global_route -end_incremental -congestion_report_file $congestion
  set overflow [congestion_overflow $congestion]
  report_line $report "after repair round $round overflow: $overflow units"
  if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
    close $report
    write_checkpoint 7_grt_failed
    error "global route overflows after repair round $round, see $congestion"
  }
  estimate_parasitics -global_routing
  report_slack $report "after repair round $round"
  report_electrical $report "after repair round $round"
  report_worst_paths "round $round"
  write_checkpoint 7_grt_round$round
  if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]] >= 0} {
    break
  }
}

# closing slew repair
# The last round's setup and hold repairs, legalization and new routes change nets after its slew
# repair, and nothing repaired slew after them. On top-35's final estimate two wires behind buffers
# of the rounds reached their first repeater with 300 ps of slew at FF, past the slew margin but
# under the library limit, and they were the worst paths at both corners.
if {[info exists ::env(ROUTE_REPAIR_DESIGN)]} {
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
  global_route -start_incremental
  detailed_placement
  file delete -force $congestion
  global_route -end_incremental -congestion_report_file $congestion
  set overflow [congestion_overflow $congestion]
  report_line $report "after the closing slew repair overflow: $overflow units"
  if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
    close $report
    write_checkpoint 7_grt_failed
    error "global route overflows after the closing slew repair, see $congestion"
  }
  estimate_parasitics -global_routing
  report_slack $report "after the closing slew repair"
  report_electrical $report "after the closing slew repair"
  report_worst_paths "closing slew repair"
}
write_checkpoint 7_grt

# Detailed routing takes most of the run and starts only on timing near closure: the worst setup
# slack at global route is left for the next stage, which checks it before it starts.
set handle [open $::env(LEVEL_DIR)/reports/grt_wns.txt w]
puts $handle [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
close $handle
close $report
