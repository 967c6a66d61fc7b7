yosys -import

set design $::env(DESIGN)
set out_dir $::env(LEVEL_DIR)

# libraries as black boxes
foreach lib [concat $::env(LIB_FILES_SS) $::env(SRAM_LIBS)] {
  read_liberty -lib $lib
}

# rtl
set slang_args [list -D SYNTHESIS --top $design --keep-hierarchy]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend slang_args -G $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
yosys proc

# Mark the synchronizer, reset and clock mux registers while their modules still exist, so that
# the scan stage can leave them out after flattening.
foreach module $::env(SCAN_EXCLUDE_MODULES) {
  setattr -set dmx_scan_exclude 1 "$module/t:*dff*" "$module\$*/t:*dff*"
}

# Registers of these modules are kept one to an instance. Flat synthesis otherwise merges equal
# registers of different instances: the eight block buffers' SRAM enable registers, which depend on
# the core reset alone, became one falling-edge register driving all 16 block buffer SRAMs across the
# die, the top's worst path after the clock tree (run top-7, -220 ps at SS).
foreach module $::env(SYNTH_UNSHARED_MODULES) {
  setattr -set keep 1 "$module/t:*dff*" "$module\$*/t:*dff*"
}

# generic synthesis
synth -top $design -flatten -noabc
opt -purge

# Keep register names readable for equivalence and scan: one bit per net, each flop named after its output.
splitnets
yosys rename -wire t:*DFF*

# flops from the first vt only
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use
opt

# combinational mapping at the slow corner
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(SYNTH_DRIVER)"
puts $handle "set_load $::env(SYNTH_LOAD_FF)"
close $handle

set map_libs {}
foreach lib $::env(SYNTH_MAP_LIBS) {
  lappend map_libs -liberty $lib
}
abc -D $::env(SYNTH_PERIOD_PS) {*}$map_libs {*}$dont_use -constr $constraints

setundef -zero
splitnets
opt_clean -purge
hilomap -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)

# reports
set stat_libs {}
foreach lib [concat $::env(LIB_FILES_SS) $::env(SRAM_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_libs
tee -o $out_dir/reports/synth_check.txt check -mapped

# Standard cells only: the SRAMs and the partition are left out of the count.
set cells 0
set flops 0
set slvt 0
set area 0.0
set handle [open $out_dir/reports/synth_stat.txt]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s+([0-9]+)\s+([0-9.eE+]+)\s+(\S+_ASAP7_75t_(L|R|SL))$} $line -> count cell_area cell flavour]} {
    continue
  }
  incr cells $count
  set area [expr {$area + $cell_area}]
  if {$flavour eq "SL"} {
    incr slvt $count
  }
  if {[regexp {^(DFF|SDF)} $cell]} {
    incr flops $count
  }
}
close $handle
set handle [open $out_dir/reports/synth.rpt w]
puts $handle "standard cells: $cells"
puts $handle [format "cell area: %.1f um2" $area]
puts $handle "flops: $flops"
puts $handle [format "slvt cells: %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
close $handle

set excluded [split [string trim [tee -q -s result.string select -list a:dmx_scan_exclude]] "\n"]
set handle [open $out_dir/scan_exclude.txt w]
foreach name $excluded {
  puts $handle [string range $name [expr {[string first / $name] + 1}] end]
}
close $handle

# The netlist readers take no parameters on a black box instance. The partition is built with its own.
foreach module $::env(SYNTH_BLACKBOXES) {
  foreach parameter $::env(SYNTH_BLACKBOX_PARAMETERS) {
    setparam -unset $parameter t:$module
  }
}

write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v
