# ----------------------------------------------------------------------------
# synth.tcl : RTL to ASAP7 cells at the slow corner
# ----------------------------------------------------------------------------

yosys -import

set block      $::env(BLOCK)
set build_dir  build/$block
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/lib/platform.tcl

# ============================================================================
# Sources by level
# ============================================================================

# The top reads the lane RTL for its ports only and keeps mrx_lane as a black
# box, since the lane is hardened once and placed four times.
set rtl_dirs(mrx_lane)    {rtl/common rtl/lane}
set rtl_dirs(mrx_top)     {rtl/common rtl/lane rtl/top}
set black_boxes(mrx_lane) {}
set black_boxes(mrx_top)  {mrx_lane}

# ============================================================================
# Cell views
# ============================================================================

foreach liberty [concat $liberty_files(ss) $macro_liberty_files] {
  read_liberty -lib $liberty
}

# Mapping arguments
set liberty_args {}
foreach liberty $liberty_files(ss) {
  lappend liberty_args -liberty $liberty
}

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# ============================================================================
# Elaboration
# ============================================================================

set sources {}
foreach dir $rtl_dirs($block) {
  lappend sources {*}[lsort [glob -directory $dir *.sv]]
}

set slang_args [list --top $block --keep-hierarchy --ignore-assertions]
foreach module $black_boxes($block) {
  lappend slang_args --blackboxed-module $module
}
if {$block eq "mrx_top" && [info exists ::env(INV_MACS)] && $::env(INV_MACS) ne ""} {
  lappend slang_args -G INV_MACS=$::env(INV_MACS)
}

read_slang {*}$slang_args {*}$sources
hierarchy -check -top $block

# ============================================================================
# Generic synthesis
# ============================================================================

# No full-adder map and no internal ABC pass: the kit's FAx1 and HAxp5 chains
# are too slow for 941 ps at SS, so carries go through Kogge-Stone trees and
# the one ABC run below maps for delay. The hierarchy stays until the cells
# are counted by unit, so -hieropt carries constants across module ports as
# flat synthesis would.
synth -top $block -hieropt -booth -noabc -extra-map +/choices/kogge-stone.v

# Register names follow the wires the flops drive, so equivalence can pair
# them before dfflibmap gives the cells library names.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ============================================================================
# Technology mapping
# ============================================================================

# Flops
dfflibmap -liberty $sequential_liberty_ss {*}$dont_use_args
opt

# Logic for delay
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell [lindex $buffer_cell 0]"
puts $constraint "set_load 3.9"
close $constraint

# The target leaves clock-to-output, setup and uncertainty out of 941 ps.
abc -D 800 -constr $constraint_file {*}$liberty_args {*}$dont_use_args
setundef -zero
opt_clean -purge

# ============================================================================
# Cell counts by module
# ============================================================================

tee -q -o $report_dir/1_synth_modules.rpt stat -top $block {*}$liberty_args

# ============================================================================
# Netlist
# ============================================================================

flatten
splitnets
opt_clean -purge

# Ties and pass-through buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

# ============================================================================
# Cell counts by unit
# ============================================================================

# Flattened cells keep their instance path as a name prefix, public names
# plainly and private names after $flatten, so each cell is counted under
# the unit at the top of its path.
set counts {}
foreach cell [split [string trim [tee -q -s result.string select -list t:*]] \n] {
  set name [string range $cell [expr {[string first / $cell] + 1}] end]
  if {[string match {$flatten\\*} $name]} {
    set name [string range $name 9 end]
  } elseif {[string match {$*} $name]} {
    set name {}
  }
  set dot [string first . $name]
  set unit [expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : "(own logic)"}]
  dict incr counts $unit
}

# Unit table
set report [open $report_dir/1_synth_units.rpt w]
puts $report [format "%-24s %8s" unit cells]
set total 0
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-24s %8d" $unit [dict get $counts $unit]]
  incr total [dict get $counts $unit]
}
puts $report [format "%-24s %8d" total $total]
close $report

# Cell types and netlist
tee -q -o $report_dir/1_synth_cells.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
