source flow/load.tcl
read_checkpoint 3_floorplan

# Taps and end caps. Rows in the SRAM channels are short, so each gets a tap at both ends.
set halo $::env(PDN_MACRO_HALO)
tapcell -distance $::env(PDN_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails, M5 straps for the top's own cells, and the mesh on M6 and M7, whose M7 straps are the
# block's supply pins for the chip grid above.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_STRAP_WIDTH) -spacing $::env(PDN_STRAP_SPACING) \
  -pitch $::env(PDN_TOP_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)

# one more M5 strap of each net between the SRAM columns, halfway between two core straps
set block [ord::get_db_block]
set core_left [micron [[$block getCoreArea] xMin]]
set columns {}
foreach inst [$block getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend columns [list [micron [$box xMin]] [micron [$box xMax]]]
  }
}
set columns [lsort -unique -real -index 0 $columns]
set field_pitch $::env(PDN_FIELD_STRAP_PITCH)
set field_offset [expr {$::env(PDN_STRAP_OFFSET) + $::env(PDN_TOP_STRAP_PITCH) / 2.0}]
set pair_width [expr {2 * $::env(PDN_STRAP_WIDTH) + $::env(PDN_STRAP_SPACING)}]
set half_width [expr {$::env(PDN_STRAP_WIDTH) / 2.0}]
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  set low [expr {[lindex $left 1] + $halo + $half_width - $core_left - $field_offset}]
  set high [expr {[lindex $right 0] - $halo - $pair_width + $half_width - $core_left - $field_offset}]
  if {$high - $low < $field_pitch} {
    continue
  }
  set first [expr {ceil($low / $field_pitch)}]
  set count [expr {int(floor($high / $field_pitch) - $first) + 1}]
  add_pdn_stripe -grid core -layer M5 -width $::env(PDN_STRAP_WIDTH) -spacing $::env(PDN_STRAP_SPACING) \
    -pitch $field_pitch -offset [expr {$field_offset + $first * $field_pitch}] -number_of_straps $count
}

# The compensator's pins and lane 7's converter band leave the die through its top rows. With the
# last M6 pair 2.1 um under the core's north edge the global route overflowed there and read -378.9 ps
# (run top-33), and with that pair moved to 4.25 um a route of the same tree had no overflow and read
# -132.5 ps. A pair that would come nearer the edge than PDN_M6_NORTH_CLEARANCE stands there instead.
set core_height [micron [expr {[[$block getCoreArea] yMax] - [[$block getCoreArea] yMin]}]]
set m6_pitch $::env(PDN_M6_PITCH)
set pair_top [expr {1.5 * $::env(PDN_M6_WIDTH) + $::env(PDN_M6_SPACING)}]
set m6_limit [expr {$core_height - $::env(PDN_M6_NORTH_CLEARANCE) - $pair_top}]
set m6_pairs [expr {int(floor(($m6_limit - $::env(PDN_M6_OFFSET)) / $m6_pitch)) + 1}]
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $m6_pitch -offset $::env(PDN_M6_OFFSET) -number_of_straps $m6_pairs
set last_offset [expr {$::env(PDN_M6_OFFSET) + ($m6_pairs - 1) * $m6_pitch}]
set north_pair none
if {$last_offset + $m6_pitch + $pair_top <= $core_height} {
  set north_pair [format "%.3f um" $m6_limit]
  add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
    -pitch $m6_pitch -offset $m6_limit -number_of_straps 1
}
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_SPACING) \
  -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts V6 cuts 34 nm apart, and the deck wants 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_V6_CUT_PITCH)

# SRAM supply pins run on M4 across each macro, crossed by the macro's own M5 straps. The core
# straps stop at the halo, so the denser core pitch takes no more M5 tracks over the SRAMs.
define_pdn_grid -name srams -macro -cells {fakeram7_64x256 fakeram7_256x256} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid srams -layer M5 -width $::env(PDN_STRAP_WIDTH) -spacing $::env(PDN_STRAP_SPACING) \
  -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# partitions offer their supply on M5 straps, reached from the M6 mesh
define_pdn_grid -name partitions -macro -cells $::env(PDN_PARTITION) -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

set failures {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}
set missing [unconnected_supplies]
if {[llength $missing] > 0} {
  lappend failures "unconnected supply pins: [lrange $missing 0 9]"
}
set tap_gap [worst_tap_distance]

# The drop analysis draws each partition's current at the middle of its M5 supply pins, so the M6
# pair nearest that point must be centred on it: with the pair 2.2 um off after the partition grew
# 4.3 um, run top-31's sign-off read 2.86% of drop at every partition, against 1.71% on top-29.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PDN_PARTITION)} {
    set partition $inst
    break
  }
}
set pin_low 1e9
set pin_high -1e9
foreach mterm [[$partition getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_low [expr {min($pin_low, [$box yMin])}]
      set pin_high [expr {max($pin_high, [$box yMax])}]
    }
  }
}
set pin_middle [micron [expr {[lindex [$partition getLocation] 1] + ($pin_low + $pin_high) / 2}]]
foreach net {VDD VSS} {
  set nearest 1e9
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set centre [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {abs($centre - $pin_middle) < abs($nearest - $pin_middle)} {
        set nearest $centre
      }
    }
  }
  dict set pair_strap $net $nearest
}
set pair_offset [expr {([dict get $pair_strap VDD] + [dict get $pair_strap VSS]) / 2 - $pin_middle}]
if {abs($pair_offset) > 0.05} {
  lappend failures [format "M6 pair centred %.3f um from the partitions' supply pin middle at %.3f um" $pair_offset $pin_middle]
}

set report [open $::env(LEVEL_DIR)/reports/pdn.rpt w]
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
report_line $report "taps and end caps: $taps"
report_line $report [format "largest distance to a tap along a row: %.2f um" $tap_gap]
report_line $report "straps: M5 $::env(PDN_STRAP_WIDTH) um at $::env(PDN_TOP_STRAP_PITCH) um (over the SRAMs $::env(PDN_STRAP_PITCH) um, between them one more every $::env(PDN_FIELD_STRAP_PITCH) um), M6 $::env(PDN_M6_WIDTH) um at $::env(PDN_M6_PITCH) um, M7 $::env(PDN_M7_WIDTH) um at $::env(PDN_M7_PITCH) um"
report_line $report [format "M6 pairs: %d at the pitch, the last at %.3f um above the core's south edge, the north pair at %s (clearance %.2f um)" $m6_pairs $last_offset $north_pair $::env(PDN_M6_NORTH_CLEARANCE)]
report_line $report "unconnected supply pins: [llength $missing]"
report_line $report [format "M6 pair at %.3f and %.3f um around the partitions' supply pin middle at %.3f um" \
  [dict get $pair_strap VDD] [dict get $pair_strap VSS] $pin_middle]
foreach failure $failures {
  report_line $report "FAIL $failure"
}
close $report

write_checkpoint 4_pdn
if {[llength $failures] > 0} {
  error "power grid checks failed"
}
