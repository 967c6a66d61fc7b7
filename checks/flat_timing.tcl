set failures 0

proc result {name figure passed} {
  global failures
  puts [format "%-18s %-70s %s" $name $figure [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} {
    incr failures
  }
}

# Each report line is a Tcl list: kind, name and a dictionary of figures.
proc read_report {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set report {}
  foreach line $lines {
    if {[catch {lassign $line kind name figures; dict size $figures}] || [llength $line] != 3 ||
        $kind ni {session parasitics budget check group clock}} {
      error "unparsed line in $path: $line"
    }
    dict lappend report $kind [list $name $figures]
  }
  foreach kind {session parasitics check clock} {
    if {![dict exists $report $kind]} {
      error "$path has no $kind line"
    }
  }
  return $report
}

if {$argc == 0} {
  result flat-sessions "no session reports given" 0
  exit 1
}
set reports {}
foreach path $argv {
  if {[catch {read_report $path} report]} {
    result flat-sessions "[file tail $path]: $report" 0
  } else {
    lappend reports $report
  }
}
if {[llength $reports] != $argc} {
  exit 1
}

set first [lindex [dict get [lindex $reports 0] session] 0 1]
puts "flat timing of [dict get $first top] and [dict get $first partition] on [llength [dict get $first copies]]\
  copies, parasitics [dict get $first top_spef] and [dict get $first partition_spef]"

# parasitics of every driver, inside the partitions and across their pins
set worst_unannotated 0
set worst_partial 0
set tops {}
foreach report $reports {
  set figures [lindex [dict get $report parasitics] 0 1]
  set worst_unannotated [expr {max($worst_unannotated, [dict get $figures unannotated])}]
  set worst_partial [expr {max($worst_partial, [dict get $figures partial])}]
  lappend tops [dict get [lindex [dict get $report session] 0 1] top_spef]
}
result flat-parasitics "$worst_unannotated drivers without and $worst_partial partly without parasitics,\
  top SPEF [lindex $tops 0]" [expr {$worst_unannotated == 0 && $worst_partial == 0 && "none" ni $tops}]

# setup and hold in every session, then the worst path of each failing capture clock
foreach report $reports {
  lassign [lindex [dict get $report session] 0] session figures
  set mode [dict get $figures mode]
  set corner [dict get $figures corner]
  # the port budgets' reference: core_clk's mean arrival over the top's own registers
  foreach entry [expr {[dict exists $report budget] ? [dict get $report budget] : {}}] {
    lassign $entry clock budget
    puts [format "budget %s %s: %s mean %.1f ps over the top's %d registers (%.1f ps over all %d)" $mode $corner \
      $clock [dict get $budget top_mean] [dict get $budget top_registers] [dict get $budget all_mean] \
      [dict get $budget all_registers]]
  }
  foreach check {setup hold} {
    set found [lsearch -all -inline -index 0 [dict get $report check] $check]
    if {[llength $found] != 1} {
      result $check-$mode-$corner "[llength $found] $check lines in the report" 0
      continue
    }
    set figures [lindex $found 0 1]
    set wns [dict get $figures wns]
    result $check-$mode-$corner [format "wns %.1f ps, tns %.1f ps, %d endpoints, worst %s to %s" $wns \
      [dict get $figures tns] [dict get $figures violations] [dict get $figures start] [dict get $figures end]] \
      [expr {$wns >= 0}]
    if {$wns >= 0 || ![dict exists $report group]} {
      continue
    }
    if {[dict exists $figures levels]} {
      set levels [dict get $figures levels]
      set counts [lmap level [lsort [dict keys $levels]] {string cat "$level " [dict get $levels $level]}]
      puts "    $check endpoints in [join $counts {, }]"
    }
    foreach entry [dict get $report group] {
      lassign $entry name group
      if {$name eq $check && [dict get $group slack] < 0} {
        puts [format "    %-24s %9.1f ps  %s to %s" [dict get $group group] [dict get $group slack] \
          [dict get $group start] [dict get $group end]]
      }
    }
  }
}

puts "flat timing: $failures failed"
exit [expr {$failures > 0}]
