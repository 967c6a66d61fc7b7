source flow/load.tcl

# The top's routed repair (stage reroute). Hold, slew and the compensator port registers' clock
# arrivals are judged on the extraction of the routed database, which the repairs before detailed
# routing only estimate. An incremental detailed route after such a repair stopped on pins without an
# access point (DRT-1231) on top-18's and top-23's databases, so this stage repairs in two sessions
# on the routed extraction, updates the global route's guides of the changed nets, and then routes
# every net again from the guides in a third session.
#   REROUTE_STEP shift     hold in shift mode (scan inputs and chain links against scan_clk)
#   REROUTE_STEP ports     clock moves of the compensator port registers, planned on the routed
#                          arrivals, with the new clock nets routed globally
#   REROUTE_STEP fullrate  slew and capacitance, then hold with the scan enable free
#   REROUTE_STEP route     every wire destroyed, detailed route from the guides

set step $::env(REROUTE_STEP)
set block ""

proc load_design {threads} {
  set_thread_count $threads
  read_db $::env(LEVEL_DIR)/$::env(REROUTE_FROM).odb
  set ::block [ord::get_db_block]
  set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
}

if {$step eq "route"} {
  load_design $::env(REROUTE_THREADS)
  set report [open $::env(LEVEL_DIR)/reports/reroute.rpt a]
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  report_line $report "wires of $destroyed nets destroyed, routing every net from the guides"
  set drc_file $::env(LEVEL_DIR)/reports/reroute_drc.rpt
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
  save_image -width 400 $::env(LEVEL_DIR)/reroute.png
  write_checkpoint $::env(REROUTE_TO)
  exit
}

load_design $::env(THREADS)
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

# The changed nets of each repair move are estimated from placement; every other net keeps its
# extraction, which is read after the estimate. (Estimated from the global route, repair_design
# stopped on a net whose route, loaded from the routed database's guides, missed one of its pins:
# RSZ-0074, first test of this stage on top-28.) The global router still follows every move, so that
# the changed nets get guides. Congestion is allowed in every incremental route, as in the stage's
# full route (a route of the port registers' new clock nets stopped on GRT-0116 without it, on
# top-28); the overflow after the last one is held to the level's limit. The parasitics are read
# ahead of the constraints, so that the port budgets' reference register is picked from the routed
# clock arrivals.
# The port moves edit the database directly, outside the repairs' bookkeeping, which then refuses to
# start in that session (EST-0104, first test of this stage on top-28), so they have a session of
# their own, which estimates nothing.
global_route -start_incremental -allow_congestion
if {$step ne "ports"} {
  estimate_parasitics -placement
}
foreach corner {SS FF} {
  read_spef -corner $corner $::env(LEVEL_DIR)/$::env(REROUTE_SPEF).spef
}
set ::clock_tree_built 1
read_constraints [expr {$step eq "ports" ? "fullrate" : $step}]
set_derates
# In fullrate the scan enable stays free, so that the chain links are repaired for hold as well.
if {$step eq "fullrate"} {
  unset_case_analysis [get_ports scan_en]
}

proc report_slack {report label} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    report_line $report "$label $::step $corner setup wns [sta::format_time [sta::worst_slack_scene $scene max] 1]\
      tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]\
      hold wns [sta::format_time [sta::worst_slack_scene $scene min] 1] ps"
  }
  report_line $report "$label $::step: [sta::max_slew_violation_count] slew,\
    [sta::max_capacitance_violation_count] capacitance violations"
}

set report [open $::env(LEVEL_DIR)/reports/reroute.rpt [expr {$step eq "shift" ? "w" : "a"}]]
report_slack $report "routed"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set rewired {}

# Compensator port registers outside sign-off's window around core_clk's mean arrival. Once routed,
# the pair trees leave whole leaves early or late (top-27: 118 of 4,128 port registers outside
# 41.7 ps, the earliest 66 ps before the mean). A leaf net of registers whose port registers lie on
# average more than the window's first figure from the mean is moved: an early one gets buffer
# stages ahead of its leaf buffer, and a late one is fed from the net above its parent, with stages
# again where that overshoots. An early port register on a net that also feeds buffers gets a chain
# of its own, since a delay of the whole net would move every leaf below it.
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc rising_arrival {pin_name} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $arrival core_clk SS]} {
    return ""
  }
  return [expr {[dict get $arrival core_clk SS] * 1e12}]
}

proc insert_stages {input count master name} {
  for {set stage 1} {$stage <= $count} {incr stage} {
    set feed [$input getNet]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_port_delay$stage]
    set delayed [odb::dbNet_create $::block ${name}_port_delayed$stage]
    $delayed setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $delayed
    $input connect $delayed
    $buffer setLocation {*}[[$input getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
}

if {$step eq "ports"} {
  lassign $::env(REROUTE_PORT_WINDOW) window stage_delay stage_master
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [dict get $means SS]
  set offsets [dict create]
  set port_loads [dict create]
  dict for {pin corners} $pins {
    set register [get_full_name [$pin instance]]
    foreach pattern $::env(REROUTE_PORT_REGISTERS) {
      if {[string match $pattern $register]} {
        set net_name [get_full_name [get_nets -of_objects $pin]]
        dict lappend offsets $net_name [expr {([dict get $corners SS] - $mean) * 1e12}]
        dict lappend port_loads $net_name [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
        break
      }
    }
  }
  # The moves are planned before the first edit, since the arrivals inside the tree are no longer
  # found once the netlist changes.
  set port_plan {}
  dict for {net_name values} $offsets {
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {abs($offset) <= $window} {
      continue
    }
    set net [$block findNet $net_name]
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
        set registers_only 0
      }
    }
    if {!$registers_only} {
      if {$offset < 0} {
        lappend port_plan [list split $net_name $offset [expr {max(1, round(-$offset / $stage_delay))}] \
          [dict get $port_loads $net_name]]
      }
      continue
    }
    set leaf [[$net getFirstOutput] getInst]
    set input [input_iterm $leaf]
    if {$offset < 0} {
      lappend port_plan [list delay $net_name $offset [expr {max(1, round(-$offset / $stage_delay))}] $input]
      continue
    }
    set parent [[[$input getNet] getFirstOutput] getInst]
    set above [input_iterm $parent]
    if {[$above getNet] eq "NULL" || [[$above getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set leaf_arrival [rising_arrival [$leaf getName]/[[$input getMTerm] getName]]
    set parent_arrival [rising_arrival [$parent getName]/[[$above getMTerm] getName]]
    if {$leaf_arrival eq "" || $parent_arrival eq ""} {
      continue
    }
    set lifted [expr {$offset - $leaf_arrival + $parent_arrival}]
    set stages [expr {$lifted < -$window / 2.0 ? round(-$lifted / $stage_delay) : 0}]
    lappend port_plan [list lift $net_name $offset $stages $input [$above getNet] $lifted]
  }

  foreach move $port_plan {
    lassign $move kind net_name offset stages
    switch $kind {
      split {
        set loads [lindex $move 4]
        set feed [$block findNet $net_name]
        for {set stage 1} {$stage <= $stages} {incr stage} {
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $stage_master] ${net_name}_port_delay$stage]
          set delayed [odb::dbNet_create $block ${net_name}_port_delayed$stage]
          $delayed setSigType CLOCK
          [$buffer findITerm A] connect $feed
          [$buffer findITerm Y] connect $delayed
          $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
          $buffer setPlacementStatus PLACED
          set feed $delayed
        }
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $feed
        }
        lappend rewired [$block findNet $net_name]
        report_line $report "port registers of $net_name [format %+.1f $offset] ps: [llength $loads] moved behind $stages stages"
      }
      delay {
        set input [lindex $move 4]
        insert_stages $input $stages $stage_master [[$input getInst] getName]
        report_line $report "port registers of $net_name [format %+.1f $offset] ps: $stages stages ahead of [[$input getInst] getName]"
      }
      lift {
        lassign [lrange $move 4 end] input above_net lifted
        set old [$input getNet]
        $input disconnect
        $input connect $above_net
        lappend rewired $old $above_net
        insert_stages $input $stages $stage_master [[$input getInst] getName]
        report_line $report "port registers of $net_name [format %+.1f $offset] ps: [[$input getInst] getName] fed from\
          [$above_net getName] ([format %+.1f $lifted] ps) with $stages stages"
      }
    }
  }
  report_line $report "port register moves: [llength $port_plan]"
} else {
  # No setup repair here: each resized cell's nets lose their extraction to a placement estimate,
  # and a setup repair with a 10 ps margin (857 resizes, 4 buffers) took top-28's worst setup on
  # this mixture from -75.2 to -89.1 ps at SS and from -48.3 to -81.0 ps at FF (scratch session on
  # the stage's port-move database). The ECO stage's flavour swaps, which keep the extraction, repair
  # setup after the route.
  if {$step eq "fullrate"} {
    repair_design -slew_margin $::env(REROUTE_SLEW_MARGIN) -cap_margin $::env(REROUTE_SLEW_MARGIN)
  }
  repair_timing -hold -hold_margin $::env(REROUTE_HOLD_MARGIN) -max_buffer_percent 5
}

# Only new and resized cells are legalized: the rest are locked in place around the placer. Every
# net is routed again afterwards, so pin access is found anew for all cells, as in the first detailed
# route. (Padding the new cells by a site, as the incremental attempts on top-18 and top-23 did, crashed
# the detailed placer in its padding check on top-28's database.)
set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend moved $inst
  }
}
if {[llength $moved] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_line $report "$step: [llength $moved] new or resized cells legalized"

# The guides of every net whose pins changed or moved are updated; every other net keeps its guides.
set congestion $::env(LEVEL_DIR)/reports/reroute_congestion.rpt
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  foreach {- units} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
    incr overflow $units
  }
  close $handle
}
report_line $report "$step: overflow after the incremental route $overflow units (limit $::env(ROUTE_OVERFLOW_LIMIT))"
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  close $report
  error "incremental global route overflows, see $congestion"
}
if {$step ne "ports"} {
  report_slack $report "repaired"
}
close $report
report_checks -path_delay max -group_path_count 5 -format end > $::env(LEVEL_DIR)/reports/reroute_$step.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(LEVEL_DIR)/reports/reroute_$step.rpt
write_checkpoint $::env(REROUTE_TO)
