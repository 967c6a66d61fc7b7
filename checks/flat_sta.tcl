suppress_msg 1212
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set top_spef [string trim $::env(FLAT_TOP_SPEF)]

# Tool output that a read leaves behind is kept, and any warning in it stops the session, because a
# SPEF or constraint that fits the netlist only in part would leave paths untimed without an error.
proc read_cleanly {what script} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$code} {
    error "$what: $message"
  }
  set warnings [regexp -all -inline -line {^.*(Warning|Error).*$} $log]
  if {[llength $warnings] > 0} {
    error "$what:\n[join [lrange $warnings 0 9] \n]"
  }
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# libraries of one corner; the SRAMs have a typical view only
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# both levels as netlists
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

# Fill, decap and tap cells have no timing view and no pins. Any other cell without one would drop
# its paths, and so would a partition linked as a black box.
set unknown {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$inst pin_iterator]
  if {[$pins has_next]} {
    dict incr unknown [[$inst cell] name]
  }
  $pins finish
}
$iterator finish
if {[dict size $unknown] > 0} {
  error "cells without a timing view: $unknown"
}

set copies {}
foreach inst [get_cells -quiet -filter "ref_name == $partition" *] {
  if {[$inst is_leaf]} {
    error "[get_full_name $inst] is linked as a leaf cell, not as the $partition netlist"
  }
  lappend copies [get_full_name $inst]
}
if {[llength $copies] == 0} {
  error "$top holds no instance of $partition"
}

# parasitics, the top's own and each copy's
if {$top_spef ne ""} {
  read_cleanly "top SPEF" {read_spef $top_spef}
}
foreach copy $copies {
  read_cleanly "$partition SPEF on $copy" {read_spef -path $copy $::env(FLAT_LANE_SPEF)}
}

# Constraints as the flow reads them once the tree is built. The top's port budgets refer to the
# register nearest core_clk's mean arrival over the top's own registers: at the top the partitions
# are blocks, which the constraints' helper leaves out of the mean, and sign-off measures it so. Read
# flat, the partitions' registers would count too, which moved the mean 17.5 ps earlier at FF on
# run top-27 (347.1 ps over 35,314 registers against 364.6 ps over the top's 13,578) and with it
# every input and output budget at the top's ports. While the constraints are read, the registers
# inside the partition's copies are therefore left out of the helper's register list; the mean over
# all registers is reported beside the one used.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found [::sta::all_registers_flat {*}$args]
  return [lmap object $found {
    set name [get_full_name $object]
    if {[lsearch -exact $::copies [lindex [split $name /] 0]] >= 0} continue
    set object
  }]
}
set ::clock_tree_built 1
read_cleanly "$mode constraints" {read_sdc $::env(FLAT_SDC_DIR)/$mode.sdc}
lassign [::clock_arrival::measure core_clk] - top_pins top_means
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
lassign [::clock_arrival::measure core_clk] - all_pins all_means

# the partition's own crossings, in each copy
foreach copy $copies {
  current_instance $copy
  read_cleanly "crossings in $copy" {source $::env(FLAT_CROSSINGS)}
  current_instance
}

set lines {}
lappend lines [list session ${mode}_$corner [dict create mode $mode corner $corner \
  top $::env(FLAT_TOP_NETLIST) top_spef [expr {$top_spef eq "" ? "none" : $top_spef}] \
  partition $::env(FLAT_LANE_NETLIST) partition_spef $::env(FLAT_LANE_SPEF) copies $copies]]

lappend lines [list budget core_clk [dict create top_registers [dict size $top_pins] \
  top_mean [ps [lindex [dict values $top_means] 0]] all_registers [dict size $all_pins] \
  all_mean [ps [lindex [dict values $all_means] 0]]]]

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "parasitic annotation report not understood: $annotation"
}
lappend lines [list parasitics drivers [dict create unannotated $unannotated partial $partial]]

# Setup and hold, with the worst path of each capture clock. Violating endpoints are counted from
# the paths, because sta::endpoint_violation_count stops on an assertion with these constraints.
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  set violating {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -unique_paths_to_endpoint] {
    if {[$end slack] < 0} {
      dict set violating [get_full_name [get_property $end endpoint]] 1
    }
  }
  set levels {}
  foreach pin [dict keys $violating] {
    set level [lindex [split $pin /] 0]
    dict incr levels [expr {$level in $copies ? $level : "top"}]
  }
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no constrained $check path"
  }
  set worst [lindex $ends 0]
  lappend lines [list check $check [dict create wns [ps $wns] tns [ps $tns] violations [dict size $violating] \
    levels $levels start [get_full_name [get_property $worst startpoint]] end [get_full_name [get_property $worst endpoint]]]]
  foreach end $ends {
    set clock [get_property $end endpoint_clock]
    set group [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    if {[$end is_path_delay]} {
      append group " max_delay"
    } elseif {[$end is_gated_clock]} {
      append group " gating"
    } elseif {[$end is_output_delay]} {
      append group " output"
    }
    lappend lines [list group $check [dict create group $group slack [ps [$end slack]] \
      start [get_full_name [get_property $end startpoint]] end [get_full_name [get_property $end endpoint]]]]
  }
}

# Clock latency at a pin for each clock edge that arrives there as the given transition, midway
# between early and late, so that the 5% derates do not count as skew.
proc latencies {pin transition} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
        continue
      }
      if {$kind eq "ideal"} {
        error "$clock reaches [get_full_name $pin] as an ideal clock"
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      dict lappend times [list $clock $edge] [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    }
    $paths finish
  }
  return [dict map {key values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

# The edge on which a register or macro captures; none for a clock gate, whose output stays a clock.
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

proc record_sink {clock pin time} {
  global sinks roots
  set edge [lindex $time 0]
  if {![dict exists $roots $clock $edge]} {
    error "$clock has no $edge latency at its root"
  }
  dict lappend sinks $clock [list [expr {[lindex $time 1] - [dict get $roots $clock $edge]}] $pin]
}

# roots: core_clk at the clock mux output, each lane clock at its pin
set measured {}
set roots {}
foreach clock [get_clocks -quiet {core_clk lane_clk*}] {
  set name [get_name $clock]
  if {![$clock is_propagated]} {
    error "$name is not propagated"
  }
  set root [lindex [$clock sources] 0]
  foreach edge {rise fall} {
    dict for {key time} [latencies $root $edge] {
      if {$key eq [list $name $edge]} {
        dict set roots $name $edge $time
      }
    }
  }
  dict set measured $name [get_full_name $root]
}
if {![dict exists $measured core_clk]} {
  error "no core_clk in $mode"
}

# sinks: every register and macro clock pin
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    continue
  }
  dict for {key time} [latencies $pin $edge] {
    lassign $key clock edge
    if {[dict exists $measured $clock]} {
      record_sink $clock [get_full_name $pin] [list $edge $time]
    }
  }
}

# The forwarded clocks leave through a gate that the tree balances as one of its leaves. The gate is
# found by walking back from the port through any buffers.
set forwarded {}
foreach clock [get_clocks -quiet *] {
  set port [lindex [$clock sources] 0]
  if {![$clock is_generated] || ![$port is_top_level_port]} {
    continue
  }
  set pin $port
  while {1} {
    set drivers {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_driver] && ![$other is_top_level_port]} {
        lappend drivers $other
      }
    }
    $connected finish
    if {[llength $drivers] != 1} {
      error "[get_full_name $port] has [llength $drivers] drivers"
    }
    set gate [[lindex $drivers 0] instance]
    set inputs {}
    set pins [$gate pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_load]} {
        lappend inputs $other
      }
    }
    $pins finish
    set cell [$gate liberty_cell]
    if {![$cell is_buffer] && ![$cell is_inverter]} {
      break
    }
    set pin [lindex $inputs 0]
  }
  foreach input $inputs {
    dict for {key time} [latencies $input rise] {
      lassign $key name edge
      if {[dict exists $measured $name]} {
        record_sink $name "[get_name $clock] at [get_full_name $input]" [list $edge $time]
        dict lappend forwarded $name [get_name $clock]
      }
    }
  }
}

dict for {clock root} $measured {
  if {![dict exists $sinks $clock]} {
    error "$clock reaches no register"
  }
  set times [lsort -real -index 0 [dict get $sinks $clock]]
  set outside 0
  if {[regexp {^lane_clk([0-9]+)$} $clock -> lane]} {
    foreach sink $times {
      if {![string match "u_lane$lane/*" [lindex $sink 1]]} {
        incr outside
      }
    }
  }
  lassign [lindex $times 0] early early_pin
  lassign [lindex $times end] late late_pin
  lappend lines [list clock $clock [dict create root $root sinks [llength $times] \
    earliest [list [ps $early] $early_pin] latest [list [ps $late] $late_pin] outside $outside \
    forwarded [expr {[dict exists $forwarded $clock] ? [dict get $forwarded $clock] : {}}]]]
}

# written whole at the end, so that a report exists only for a session that finished
set file [open $::env(FLAT_REPORT).tmp w]
puts $file [join $lines \n]
close $file
file rename -force $::env(FLAT_REPORT).tmp $::env(FLAT_REPORT)
puts "[llength $lines] lines written to $::env(FLAT_REPORT)"
