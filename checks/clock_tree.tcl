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
  foreach kind {session parasitics clock} {
    if {![dict exists $report $kind]} {
      error "$path has no $kind line"
    }
  }
  return $report
}

# limits of the specification, in ps
set limits {
  core_clk {skew 100 insertion 595}
  lane_clk {skew 80 insertion 350}
}

if {$argc == 0} {
  result clock-sessions "no session reports given" 0
  exit 1
}
set reports {}
foreach path $argv {
  if {[catch {read_report $path} report]} {
    result clock-sessions "[file tail $path]: $report" 0
  } else {
    lappend reports $report
  }
}
if {[llength $reports] != $argc} {
  exit 1
}

# The worst skew and insertion of each clock over every session, with the session and the pins.
set worst {}
set sessions {}
set unannotated 0
set partial 0
set top_spef {}
foreach report $reports {
  lassign [lindex [dict get $report session] 0] session figures
  lappend sessions "[dict get $figures mode] [dict get $figures corner]"
  lappend top_spef [dict get $figures top_spef]
  set annotation [lindex [dict get $report parasitics] 0 1]
  set unannotated [expr {max($unannotated, [dict get $annotation unannotated])}]
  set partial [expr {max($partial, [dict get $annotation partial])}]
  foreach entry [dict get $report clock] {
    lassign $entry clock figures
    lassign [dict get $figures earliest] early early_pin
    lassign [dict get $figures latest] late late_pin
    set skew [expr {$late - $early}]
    set where "[dict get $figures sinks] sinks, $session"
    if {![dict exists $worst $clock skew] || $skew > [lindex [dict get $worst $clock skew] 0]} {
      dict set worst $clock skew [list $skew "$where, $early_pin to $late_pin"]
    }
    if {![dict exists $worst $clock insertion] || $late > [lindex [dict get $worst $clock insertion] 0]} {
      dict set worst $clock insertion [list $late "$where, $late_pin"]
    }
    set outside [expr {[dict exists $worst $clock outside] ? [dict get $worst $clock outside] : 0}]
    dict set worst $clock outside [expr {max($outside, [dict get $figures outside])}]
    dict set worst $clock root [dict get $figures root]
  }
}
if {[dict exists $worst core_clk]} {
  puts "core_clk from [dict get $worst core_clk root], lane clocks from their pins, in [join $sessions {, }]"
}

# Without the parasitics of every net the tree's delays are not measured.
result clock-parasitics "$unannotated drivers without and $partial partly without parasitics, top SPEF [lindex $top_spef 0]" \
  [expr {$unannotated == 0 && $partial == 0 && "none" ni $top_spef}]

foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 lane_clk4 lane_clk5 lane_clk6 lane_clk7} {
  set limit [dict get $limits [expr {$clock eq "core_clk" ? "core_clk" : "lane_clk"}]]
  if {![dict exists $worst $clock]} {
    result $clock-skew "not measured in any session" 0
    result $clock-insertion "not measured in any session" 0
    continue
  }
  lassign [dict get $worst $clock skew] value where
  result $clock-skew [format "%.1f ps, limit %d ps (%s)" $value [dict get $limit skew] $where] \
    [expr {$value <= [dict get $limit skew]}]

  # a lane clock must stay inside its own partition
  lassign [dict get $worst $clock insertion] value where
  set outside [dict get $worst $clock outside]
  if {$outside > 0} {
    append where ", $outside registers outside its partition"
  }
  result $clock-insertion [format "%.1f ps, limit %d ps (%s)" $value [dict get $limit insertion] $where] \
    [expr {$value <= [dict get $limit insertion] && $outside == 0}]
}

puts "clock trees: $failures failed"
exit [expr {$failures > 0}]
