source flow/load.tcl
set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/$::env(ECO_FROM).odb
set block [ord::get_db_block]

suppress_message STA 1212
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $lib
  }
}
source $::env(RC_SCRIPT)
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
read_constraints $mode
set_derates

# The three threshold flavours of a cell share one layout, so a swap changes no wire and the
# extraction of the routed database stays valid through every round.
set spef $::env(LEVEL_DIR)/$::env(ECO_SPEF).spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

proc report_slack {report label} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    report_line $report "$label $::mode $corner setup wns [sta::format_time [sta::worst_slack_scene $scene max] 1]\
      tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]\
      hold wns [sta::format_time [sta::worst_slack_scene $scene min] 1] ps"
  }
}

# cells on the data part of each failing path, launch register included, clock network left out
proc failing_cells {delay margin} {
  set names [dict create]
  set ends [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 2000 -endpoint_path_count 1]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      # A propagated path runs on up the launch clock's tree to its source, so the walk stops at the
      # first clock pin: CLK on a flop, but clk on an SRAM and core_clk or lane_clk on a partition.
      if {[sta::is_clock $pin]} {
        break
      }
      if {[get_property $pin direction] eq "output"} {
        dict set names [get_full_name $inst] $inst
      }
    }
  }
  return [dict values $names]
}

proc flavour_of {inst} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} {
    return [list $master ""]
  }
  return [list $base $flavour]
}

set report [open $::env(LEVEL_DIR)/reports/$::env(ECO_TO).rpt w]
report_slack $report "routed"

# setup: each cell on a failing path moves one step towards SLVT
set setup_swaps 0
if {$::env(ECO_SETUP)} {
  for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set swapped 0
    foreach inst [failing_cells max $::env(ECO_SETUP_MARGIN)] {
      lassign [flavour_of $inst] base flavour
      set faster [dict get {R L L SL SL "" "" ""} $flavour]
      if {$faster ne "" && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_$faster]] > 0} {
        replace_cell $inst ${base}_ASAP7_75t_$faster
        incr swapped
      }
    }
    report_line $report "setup round $round: $swapped cells swapped"
    incr setup_swaps $swapped
    if {$swapped == 0} {
      break
    }
  }
}

# Hold: each cell on a failing path with setup slack to spare moves one step towards RVT. The
# guard is taken at the slow corner, since these are the cells that also carry the setup paths.
set hold_swaps 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set swapped 0
  foreach inst [failing_cells min $::env(ECO_HOLD_MARGIN)] {
    lassign [flavour_of $inst] base flavour
    set slower [dict get {SL L L R R "" "" ""} $flavour]
    if {$slower eq "" || [llength [get_lib_cells -quiet */${base}_ASAP7_75t_$slower]] == 0} {
      continue
    }
    set spare 1e9
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[get_property $pin direction] eq "output"} {
        set spare [expr {min($spare, [get_property $pin slack_max])}]
      }
    }
    $pins finish
    if {$spare > $::env(ECO_SETUP_GUARD)} {
      replace_cell $inst ${base}_ASAP7_75t_$slower
      incr swapped
    }
  }
  report_line $report "hold round $round: $swapped cells swapped"
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

report_line $report "flavour swaps: $setup_swaps for setup, $hold_swaps for hold"

# The closing figures come from a full timing update, because the incremental worst and total
# negative slack go stale over thousands of swaps while path and pin slacks stay right.
sta::delays_invalid
report_slack $report "after eco"
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(LEVEL_DIR)/reports/$::env(ECO_TO).rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(LEVEL_DIR)/reports/$::env(ECO_TO).rpt
write_checkpoint $::env(ECO_TO)
