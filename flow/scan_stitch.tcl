# Falling-edge flops come first in each chain, so that no rising-edge flop shifts into a
# falling-edge one within the same cycle.

set block [ord::get_db_block]
set db [ord::get_db]

set domain_clocks [dict create lane {lane_clk} core {core_clk pll_a pll_b} ring {ring_clk}]
set row_band [dbu 5.4]

proc clock_domain {inst domain_clocks} {
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  dict for {domain names} $domain_clocks {
    foreach name $names {
      if {$name in $clocks} {
        return $domain
      }
    }
  }
  return ""
}

# Remove the tie cell that holds a scan output low in the RTL, with any buffers between it and the port.
proc remove_constant_driver {net} {
  set first $net
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
    } elseif {[regexp {^(BUF|HB|INV)} $master] && [llength $inputs] == 1} {
      set upstream [[lindex $inputs 0] getNet]
      odb::dbInst_destroy $driver
    } else {
      error "[$first getName] is driven by $master [$driver getName], not by a constant"
    }
    if {$net ne $first && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    if {[string match TIE* $master]} {
      return
    }
    set net $upstream
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      return
    }
  }
}

# The shift from a chain's last falling-edge flop into its first rising-edge flop has half a cycle,
# and in the functional modes the timer checks it at the core clock, since the scan flops' SI checks
# carry no condition on their scan enable. Where their serpentines left that step long (up to 433 um
# in the top's run top-13), PLACE_SCAN_JOIN = nearest takes the falling-edge part in the direction
# that ends nearer a rising-edge flop and starts the rising-edge part at the nearest one, running its
# serpentine on from there and round to its start. The extra step from the serpentine's end back to
# its start is a whole cycle. The default, serpentine, keeps both parts in the placement's order.
proc distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc nearest_join {falling rising} {
  if {[llength $falling] == 0 || [llength $rising] == 0} {
    return [list $falling $rising]
  }
  set best ""
  foreach order [list $falling [lreverse $falling]] {
    set last [lindex $order end]
    set index 0
    foreach inst $rising {
      set length [distance $last $inst]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $order $index]
      }
      incr index
    }
  }
  lassign $best - order start
  return [list $order [concat [lrange $rising $start end] [lrange $rising 0 [expr {$start - 1}]]]]
}

# scan flops by domain, in a serpentine over bands of the placement
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $inst $domain_clocks]
  if {$domain eq ""} {
    error "scan flop [$inst getName] is in no scan domain"
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $row_band}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $domain [list $inst $band $key]
}

set chain_report [open $::env(LEVEL_DIR)/reports/scan_chains.rpt w]

foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] domain range
  lassign [split $range -] first last
  if {$last eq ""} {
    set last $first
  }
  if {![dict exists $flops $domain]} {
    error "no scan flops in domain $domain"
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 [dict get $flops $domain]]]
  set chains [expr {$last - $first + 1}]
  set total [llength $ordered]
  if {$total > $chains * $::env(SCAN_MAX_LENGTH)} {
    error "$total $domain flops do not fit $chains chains of $::env(SCAN_MAX_LENGTH)"
  }

  for {set chain $first} {$chain <= $last} {incr chain} {
    set start [expr {($chain - $first) * $total / $chains}]
    set end [expr {($chain - $first + 1) * $total / $chains - 1}]
    set members [lrange $ordered $start $end]
    set falling {}
    set rising {}
    foreach member $members {
      set inst [lindex $member 0]
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    if {$::env(PLACE_SCAN_JOIN) eq "nearest"} {
      lassign [nearest_join $falling $rising] falling rising
    } elseif {$::env(PLACE_SCAN_JOIN) ne "serpentine"} {
      error "PLACE_SCAN_JOIN is $::env(PLACE_SCAN_JOIN), not serpentine or nearest"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach inst [concat $falling $rising] {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # the constant on the scan output gives way to a buffer from the chain's last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    remove_constant_driver $port_net
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $::env(BUFFER_CELL) 0]] "scan_out_buffer_$chain"]
    [$buffer findITerm [lindex $::env(BUFFER_CELL) 1]] connect $previous
    [$buffer findITerm [lindex $::env(BUFFER_CELL) 2]] connect $port_net
    set last_inst [lindex [concat $falling $rising] end]
    $buffer setLocation {*}[$last_inst getLocation]
    $buffer setPlacementStatus PLACED

    report_line $chain_report [format "chain %2d %-4s %4d flops (%d falling first), %s to %s" $chain $domain \
      [llength $members] [llength $falling] [[lindex [concat $falling $rising] 0] getName] [$last_inst getName]]
  }
}
close $chain_report
