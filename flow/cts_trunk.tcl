set trunk_block [ord::get_db_block]
set trunk_name $::env(CTS_TRUNK_NET)
set root_net [$trunk_block findNet $trunk_name]
if {$root_net eq "NULL"} {
  error "no net $trunk_name for the clock trunk"
}

# The partition pin that a sink feeds: its own, or the one that the gate it clocks drives alone
# (the partitions' test clock gates). Empty for every other sink.
proc trunk_partition_pin {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::env(CTS_TRUNK_PARTITION)} {
    return [list $inst [[$iterm getMTerm] getName]]
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $::env(CTS_TRUNK_PARTITION)} {
      set load [lindex $loads 0]
      return [list [$load getInst] [[$load getMTerm] getName]]
    }
  }
  return {}
}

# sinks of the root, which is the clock mux's output gate
set trunk_sinks {}
set partition_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set target [trunk_partition_pin $iterm]
  $iterm disconnect
  if {[llength $target] > 0} {
    lassign $target partition pin_name
    dict lappend partition_sinks $partition [list $iterm $pin_name]
  } else {
    lappend trunk_sinks $iterm
  }
}

# An instance and a net of one name make SPEF node names ambiguous, so the buffer takes a suffix.
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Each pair of lanes is fed through the channel between its two partitions. The risers stand at
# the bottom of the band over the partitions, under the middle of the pair's SRAM columns.
set lane_boxes {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend lane_boxes [[$trunk_block findInst u_lane$lane] getBBox]
}
set strip_y [expr {([[$trunk_block getCoreArea] yMin] + [[lindex $lane_boxes 0] yMin]) / 2.0}]
set riser_y [expr {[[lindex $lane_boxes 0] yMax] + [dbu 1.0]}]
set riser_x {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [lindex $lane_boxes [expr {2 * $pair}]]
  set east [lindex $lane_boxes [expr {2 * $pair + 1}]]
  lappend riser_x [expr {([$west xMax] + [$east xMin]) / 2.0}]
}

# two stages in the strip half way to the outer risers, one under each riser, then two up the riser:
# with inverter stages an even number to every tap
set tap_nets {}
set strip_nets {}
foreach side {west east} first {0 2} {
  set x [expr {([lindex $riser_x $first] + [lindex $riser_x [expr {$first + 1}]]) / 2.0}]
  set side_net [trunk_buffer ${trunk_name}_trunk_$side $x $strip_y $root_net]
  foreach pair [list $first [expr {$first + 1}]] {
    set x [lindex $riser_x $pair]
    set strip_net [trunk_buffer ${trunk_name}_strip$pair $x $strip_y $side_net]
    lappend strip_nets $strip_net
    set riser_net [trunk_buffer ${trunk_name}_riser$pair $x [expr {($strip_y + $riser_y) / 2.0}] $strip_net]
    lappend tap_nets [trunk_buffer ${trunk_name}_pair$pair $x $riser_y $riser_net]
  }
}

# The partitions' clock pins lie on their south edges, over the strip. Each partition is fed from
# its pair's strip buffer through a chain of its own, so that its core_clk pin leads the top's
# registers by about the partition's own insertion. A pin with a lead is taken that many stages
# before the end of the chain; for a pin behind a gate of its own, the gate is.
set chain_master [[ord::get_db] findMaster $::env(CTS_TRUNK_CHAIN_BUFFER)]
set chain_step [expr {2 * [$chain_master getWidth]}]
dict for {partition pins} $partition_sinks {
  regexp {([0-9]+)$} [$partition getName] -> lane
  set source [lindex $strip_nets [expr {$lane / 2}]]
  # the chain stands under the partition's own pins
  set x ""
  foreach entry $pins {
    set iterm [lindex $entry 0]
    if {[$iterm getInst] eq $partition} {
      set x [[$iterm getBBox] xMin]
      break
    }
  }
  if {$x eq ""} {
    error "[$partition getName] takes no trunk pin of its own"
  }
  set stages [list $source]
  for {set stage 0} {$stage < $::env(CTS_TRUNK_CHAIN_LENGTH)} {incr stage} {
    set inst [odb::dbInst_create $trunk_block $chain_master ${trunk_name}_lane${lane}_stage${stage}_buffer]
    set net [odb::dbNet_create $trunk_block ${trunk_name}_lane${lane}_stage$stage]
    $net setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x + ($stage - $::env(CTS_TRUNK_CHAIN_LENGTH) / 2) * $chain_step)}] [expr {round($strip_y)}]
    $inst setPlacementStatus PLACED
    set source $net
    lappend stages $net
  }
  foreach entry $pins {
    lassign $entry iterm pin_name
    set lead 0
    if {[dict exists $::env(CTS_TRUNK_PIN_LEADS) $pin_name]} {
      set lead [dict get $::env(CTS_TRUNK_PIN_LEADS) $pin_name]
    }
    $iterm connect [lindex $stages end-$lead]
  }
}

# every other sink joins the riser nearest to it in x
set sink_counts {0 0 0 0}
foreach iterm $trunk_sinks {
  set x [lindex [[$iterm getInst] getLocation] 0]
  set nearest 0
  for {set pair 1} {$pair < 4} {incr pair} {
    if {abs($x - [lindex $riser_x $pair]) < abs($x - [lindex $riser_x $nearest])} {
      set nearest $pair
    }
  }
  $iterm connect [lindex $tap_nets $nearest]
  lset sink_counts $nearest [expr {[lindex $sink_counts $nearest] + 1}]
}
puts "clock trunk $trunk_name: [llength $trunk_sinks] sinks, by pair $sink_counts"

# the builder makes one tree above each riser
set tap_names [lmap net $tap_nets {$net getName}]
set clock_nets [concat $tap_names [lsearch -all -inline -not -exact $clock_nets $trunk_name]]
