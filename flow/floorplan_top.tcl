source flow/load.tcl
read_checkpoint 2_scan
set block [ord::get_db_block]

set margin $::env(FLOOR_CORE_MARGIN)
set pitch $::env(FLOOR_LANE_PITCH)
set halo $::env(FLOOR_MACRO_HALO)

proc find_macros {pattern} {
  set found [get_cells $pattern]
  if {[llength $found] == 0} {
    error "no instance matches $pattern"
  }
  return [lmap cell $found {[ord::get_db_block] findInst [get_full_name $cell]}]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# sizes of the parts, taken from the masters
set lane_master [[lindex [find_macros u_lane?] 0] getMaster]
set lane_width [micron [$lane_master getWidth]]
set lane_height [micron [$lane_master getHeight]]
set buffer_master [[lindex [find_macros u_buffers*.u_block_buffer.u_bank0.u_ram] 0] getMaster]
set delay_master [[lindex [find_macros u_buffers*.u_delay.u_bank_even.u_ram] 0] getMaster]
set ram_width [micron [$buffer_master getWidth]]
set buffer_height [micron [$buffer_master getHeight]]
set delay_height [micron [$delay_master getHeight]]

# A pair of lanes holds three SRAM columns and two channels: 2P = 3 w + 2 c.
set channel [expr {$pitch - 1.5 * $ram_width}]
set core_width [expr {8 * $pitch}]
set die_width [expr {$core_width + 2 * $margin}]
set core_height [snap [expr {$die_width * 2.0 / 3 - 2 * $margin}] 0.27]
set die_height [expr {$core_height + 2 * $margin}]
set core_top [expr {$margin + $core_height}]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] $core_top]
source $::env(TRACKS_SCRIPT)

# Partitions in one row above the south strip, lane 0 at the west, all R0. They sit on a 0.432 um
# grid, which is common to the sites and to the M1 to M5 tracks, so that their pins stay on track.
set lane_y [snap [expr {$margin + $::env(FLOOR_STRIP)}] 2.16]
foreach inst [find_macros u_lane?] {
  regexp {u_lane([0-9]+)} [$inst getName] -> lane
  set x [snap [expr {$margin + $lane * $pitch + ($pitch - $lane_width) / 2}] 0.432]
  place_at $inst $x $lane_y R0
}

# SRAM field under the north edge. Block buffers at the top, where the compensator reads them,
# delay banks below, nearest the partitions. The field starts on the 0.048 um M4 grid, so
# that the macros' M4 pins lie on track.
# Macros stacked in a column stand one halo apart, on the M4 grid. Abutted, the lowest read data
# pin of the upper macro lay within M4 spacing of the lower macro's obstruction, and the detailed
# router left 20 such violations that it could not mend (scratch detailed route of run top-8).
set stack_gap [expr {ceil($halo / 0.048 - 1e-6) * 0.048}]
set field_y [snap_down [expr {$core_top - 2 * $buffer_height - $delay_height - 2 * $stack_gap}] 0.048]
set field_top [expr {$field_y + 2 * $buffer_height + $delay_height + 2 * $stack_gap}]
foreach inst [find_macros u_buffers*.u_ram] {
  regexp {u_buffers([0-9]+)\.u_(block_buffer|delay)\.u_bank_?([a-z0-9]+)} [$inst getName] -> lane kind bank
  set pair_x [expr {$margin + ($lane / 2) * 2 * $pitch}]
  set first [expr {$lane % 2 == 0}]

  # outer columns X_a (MY, pins east) and X_b (R0, pins west): bb1, bb0, dl0 from the top
  set column_x [expr {$first ? $pair_x : $pair_x + [snap_down [expr {2 * $pitch - $ram_width}] 0.054]}]
  set column_orient [expr {$first ? "MY" : "R0"}]
  switch $bank {
    1 { place_at $inst $column_x [expr {$field_y + $delay_height + $buffer_height + 2 * $stack_gap}] $column_orient }
    0 { place_at $inst $column_x [expr {$field_y + $delay_height + $stack_gap}] $column_orient }
    even { place_at $inst $column_x $field_y $column_orient }
    odd {
      # centre column Y: lane a's dl1 on top facing west, lane b's below facing east
      set centre_x [expr {$pair_x + [snap [expr {$ram_width + $channel}] 0.054]}]
      if {$first} {
        place_at $inst $centre_x [expr {$field_top - $delay_height}] R0
      } else {
        place_at $inst $centre_x [expr {$field_top - 2 * $delay_height - $stack_gap}] MY
      }
    }
  }
}

# The rows are cut around each macro, and the same halo is kept on the macro for the later stages.
# Above and below a macro they stop one row short of the halo: a row that met the halo put its outer
# rail on the halo's edge, where the M5 straps do not reach, so that rail was fed only along M2 from
# the channels (VSS drop 10.3% at the first row above partition 1 in the scratch pass top-8s). With
# the extra row both nets' straps reach the outermost rails (scratch power grid of this floorplan).
set row_height [micron [[[lindex [$block getRows] 0] getSite] getHeight]]
cut_rows -halo_width_x $halo -halo_width_y [expr {$halo + $row_height}]
set halo_dbu [dbu $halo]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}

# The top reads the partition's routing view (flow/partition_route_view.py), whose M5 obstruction
# covers only the pin bands along its south and north edges, so that the global router does not
# halve M6 over the partitions. The rest of each partition's M5 is blocked here, around its supply
# pins, which are the top's own VDD and VSS shapes: with the bands this blocks the same area as the
# hand-off LEF. The partitions stand R0, so the master's coordinates only shift.
set open_layer [[ord::get_db_tech] findLayer $::env(FLOOR_PARTITION_OPEN_LAYER)]
set blockages 0
foreach inst [find_macros u_lane?] {
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] stands [$inst getOrient], not R0"
  }
  set master [$inst getMaster]
  set low 0
  set high [$master getHeight]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $open_layer} {
      continue
    }
    if {[$box yMin] == 0} {
      set low [$box yMax]
    } elseif {[$box yMax] == [$master getHeight]} {
      set high [$box yMin]
    } else {
      error "[$master getName] obstruction on [$open_layer getName] is not an edge band"
    }
  }
  if {$low == 0 || $high == [$master getHeight]} {
    error "[$master getName] has no [$open_layer getName] pin bands: the hand-off LEF is read in place of the routing view"
  }
  # supply pins on the open layer, which must cross the blocked part whole
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $open_layer} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set pins [lsort -integer -index 0 $pins]
  set x0 [$inst getLocation]
  set y0 [lindex $x0 1]
  set x0 [lindex $x0 0]
  set pieces {}
  set left 0
  foreach pin $pins {
    lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
    if {$pin_x0 < $left} {
      error "[$master getName] supply pins overlap on [$open_layer getName]"
    }
    lappend pieces [list $left $low $pin_x0 $high]
    if {$pin_y0 > $low} {
      lappend pieces [list $pin_x0 $low $pin_x1 $pin_y0]
    }
    if {$pin_y1 < $high} {
      lappend pieces [list $pin_x0 $pin_y1 $pin_x1 $high]
    }
    set left $pin_x1
  }
  lappend pieces [list $left $low [$master getWidth] $high]
  foreach piece $pieces {
    lassign $piece px0 py0 px1 py1
    if {$px1 > $px0 && $py1 > $py0} {
      odb::dbObstruction_create $block $open_layer [expr {$x0 + $px0}] [expr {$y0 + $py0}] \
        [expr {$x0 + $px1}] [expr {$y0 + $py1}]
      incr blockages
    }
  }
}

# The clock mux stands in the south strip at the die's centre, below the channel between partitions
# 3 and 4 and beside its pll_a, pll_b and scan_clk pins, where the core_clk trunk starts. Left free,
# the placer put its 19 cells 25 um up in that channel, and the routed root net ran 771 um for a
# half-perimeter of 303 um through the congested channel mouth (scratch route of run top-8). The
# fence is 12 um wide over the strip's height and holds no other cell.
set mux_cells {}
foreach inst [$block getInsts] {
  if {[string match u_clock_mux.* [$inst getName]]} {
    lappend mux_cells $inst
  }
}
if {[llength $mux_cells] == 0} {
  error "no clock mux cell u_clock_mux.*"
}
set mux_centre [expr {$margin + 4 * $pitch}]
set mux_fence [odb::dbRegion_create $block clock_mux]
$mux_fence setRegionType EXCLUSIVE
odb::dbBox_create $mux_fence [dbu [expr {$mux_centre - 6}]] [dbu $margin] [dbu [expr {$mux_centre + 6}]] [dbu $lane_y]
set mux_group [odb::dbGroup_create $mux_fence clock_mux]
foreach inst $mux_cells {
  $mux_group addInst $inst
}

# north: each lane's compensator ports spread over its own lane pitch, drain and return interleaved.
# north_clk takes the slot over the SRAM channel in lane 3's span, so that its clock gate can stand
# under the pin.
set channel_x0 [micron [[[$block findInst u_buffers3.u_delay.u_bank_odd.u_ram] getBBox] xMax]]
set channel_x1 [micron [[[$block findInst u_buffers3.u_block_buffer.u_bank0.u_ram] getBBox] xMin]]
set channel_centre [expr {($channel_x0 + $channel_x1) / 2}]
for {set lane 0} {$lane < 8} {incr lane} {
  set pins {}
  foreach drain [ports cmp_blk_data$lane*] return [ports cmp_ret_data$lane*] {
    lappend pins $drain $return
  }
  set middle [expr {[llength $pins] / 2}]
  set pins [concat [lrange $pins 0 $middle-1] [ports cmp_blk_valid$lane] [ports cmp_blk_sob$lane] \
    [ports cmp_ret_valid$lane] [ports cmp_ret_sob$lane] [lrange $pins $middle end]]
  set x [expr {$margin + $lane * $pitch}]
  if {$lane == 3} {
    set slot [expr {round(($channel_centre - $x) / $pitch * ([llength $pins] + 1) - 0.5)}]
    set pins [linsert $pins $slot north_clk]
  }
  spread_pins $pins north {M5 M7} $x [expr {$x + $pitch}]
}

# West and east pins. Lane 0's converter pins face partition 0's own pin column, so its input bus is
# a few microns long. Its output runs east in the lower part of the partition row, and lane 7's output
# pins face the part of partition 7's column above it. Every other bus owns one band above the row, a
# lane's input and output sharing it, so no band carries two buses. Bands in the band between the row
# and the SRAM field have M2, M4 and M6 for horizontal wires and are about half as tall as those over
# the field, which have M6 alone. Lanes 4, 2 and 3 take the bands there, lowest first. With 4 and 3
# in the two lowest, both lanes came down beside partition 4 together and global route overflowed
# there; 4, 2, 3 overflowed by 2,579 units against 3,600 on the same placement inputs (scratch
# global routes of run top-7's pin plans, before the clock tree).
proc pin_span {inst pattern} {
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set low [expr {min($low, [micron [$box yMin]])}]
      set high [expr {max($high, [micron [$box yMax]])}]
    }
  }
  if {$low > $high} {
    error "no pin of [$inst getName] matches $pattern"
  }
  return [list $low $high]
}
set row_top [expr {$lane_y + $lane_height}]
set row_band_top [expr {$lane_y + $::env(FLOOR_ROW_BAND) * $lane_height}]
set gap_bands {4 2 3}
set field_bands {5 1 6 7}
set gap_band [expr {($field_y - $row_top) / [llength $gap_bands]}]
set field_band [expr {($core_top - $field_y) / [llength $field_bands]}]
for {set lane 0} {$lane < 8} {incr lane} {
  set index [lsearch $gap_bands $lane]
  if {$index >= 0} {
    set band [list [expr {$row_top + $index * $gap_band}] [expr {$row_top + ($index + 1) * $gap_band}]]
    set layers {M6 M4}
  } else {
    set index [lsearch $field_bands $lane]
    set band [list [expr {$field_y + $index * $field_band}] [expr {$field_y + ($index + 1) * $field_band}]]
    set layers M6
  }
  set west_span $band
  set east_span $band
  set west_layers $layers
  set east_layers $layers
  if {$lane == 0} {
    set west_span [pin_span [[ord::get_db_block] findInst u_lane0] cvt_data*]
    set east_span [list $lane_y $row_band_top]
    set west_layers M6
    set east_layers M6
  }
  if {$lane == 7} {
    set east_span [list [expr {$row_band_top + 1.0}] [lindex [pin_span [[ord::get_db_block] findInst u_lane7] out_data*] 1]]
    set east_layers M6
  }

  set data [ports cvt_data$lane*]
  set west [concat [lrange $data 0 127] [ports cvt_valid$lane] [ports lane_clk$lane] [ports lane_rst_n$lane] \
    [lrange $data 128 end]]
  spread_pins $west west $west_layers {*}$west_span

  set data [ports out_data$lane*]
  set east [concat [lrange $data 0 127] [ports out_valid$lane] [ports out_sob$lane] [lrange $data 128 end]]
  if {$lane == 3} {
    lappend east east_clk
  }
  spread_pins $east east $east_layers {*}$east_span
}

# South strip: each partition's chains under it, clocks, resets, test and the ring host in the middle.
for {set lane 0} {$lane < 8} {incr lane} {
  set pins {}
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
    lappend pins "scan_in\[$bit\]"
  }
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
    lappend pins "scan_out\[$bit\]"
  }
  set x [expr {$margin + $lane * $pitch}]
  spread_pins $pins south {M5 M7} [expr {$x + 12}] [expr {$x + $pitch - 20}]
}
set centre {}
foreach pattern {ring_req_* ring_rsp_* ring_clk ring_rst_n} {
  lappend centre {*}[ports $pattern]
}
lappend centre pll_a pll_b clk_rst_n core_rst_n scan_clk test_mode scan_en
for {set bit 64} {$bit < 80} {incr bit} {
  lappend centre "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set x [expr {$margin + 4 * $pitch}]
spread_pins $centre south {M5 M7} [expr {$x - $pitch + 48}] [expr {$x + 12}]

# Each forwarded clock gate is fenced beside its pin, so that north_clk and east_clk leave the tree
# at a leaf next to the port. Left free, north_clk's gate stood at the die's centre, 182 um from its
# pin, and the clock reached the port 246 ps (SS) after core_clk's mean (scratch session on run
# top-31's tree, the gate's enable freed). The north fence lies in the channel under the pin, the
# east one in the rows below the SRAM field's halo next to the pin.
proc pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set north_pin [pin_centre north_clk]
set east_pin [pin_centre east_clk]
if {[lindex $north_pin 0] < $channel_x0 + $halo + 3 || [lindex $north_pin 0] > $channel_x1 - $halo - 3} {
  error "north_clk pin at x [lindex $north_pin 0] um is not over the channel $channel_x0 to $channel_x1 um"
}
set core_right [expr {$margin + $core_width}]
set east_top [expr {$field_y - $halo - $row_height}]
set gate_fences [list \
  u_north_clock_gate.u_icg [list [expr {[lindex $north_pin 0] - 3}] [expr {$core_top - 1.62}] [expr {[lindex $north_pin 0] + 3}] $core_top] \
  u_east_clock_gate.u_icg [list [expr {$core_right - 6}] [expr {$east_top - 1.62}] $core_right $east_top]]
foreach {name box} $gate_fences {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no forwarded clock gate $name"
  }
  set fence [odb::dbRegion_create $block $name]
  $fence setRegionType EXCLUSIVE
  odb::dbBox_create $fence {*}[lmap value $box {dbu $value}]
  [odb::dbGroup_create $fence $name] addInst $gate
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

set report [open $::env(LEVEL_DIR)/reports/floorplan.rpt w]
report_line $report [format "lane pitch P %.3f um, SRAM channel c %.3f um, partition %.3f x %.3f um" \
  $pitch $channel $lane_width $lane_height]
report_line $report [format "die %.3f x %.3f um (ratio %.4f), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
report_line $report "partition [$open_layer getName] routing blockages: $blockages, beside the routing view's pin bands"
report_line $report [format "north_clk pin at x %.3f um over the channel %.3f to %.3f um, east_clk pin at y %.3f um; gates fenced inside them" \
  [lindex $north_pin 0] $channel_x0 $channel_x1 [lindex $east_pin 1]]
report_line $report [format "strip %.2f um, partitions %.2f to %.2f um, band %.2f um, SRAM field %.2f to %.2f um" \
  [expr {$lane_y - $margin}] $lane_y [expr {$lane_y + $lane_height}] [expr {$field_y - $lane_y - $lane_height}] \
  $field_y $field_top]
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set std_area [expr {$std_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [micron [$box dx]] * [micron [$box dy]]}]
}
report_line $report [format "top cells %.1f um2 in %.1f um2 of rows (%.1f%%)" $std_area $free_area \
  [expr {100 * $std_area / $free_area}]]
close $report

write_checkpoint 3_floorplan
