# ----------------------------------------------------------------------------
# report.tcl : timing, design rule and area reports of a stage
# ----------------------------------------------------------------------------

proc report_stage {name} {
  set prefix $::report_dir/$name

  # Worst paths by group
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt

  # Design rules
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt

  # Cells without taps
  set cells 0
  set taps  0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      incr taps
    } else {
      incr cells
    }
  }

  # Summary
  report_wns -digits 1                          > $prefix.summary.rpt
  report_tns -digits 1                         >> $prefix.summary.rpt
  report_worst_slack -min -digits 1            >> $prefix.summary.rpt
  report_design_area                           >> $prefix.summary.rpt
  set summary [open $prefix.summary.rpt a]
  puts $summary "cells $cells and $taps taps"
  close $summary
  puts [exec cat $prefix.summary.rpt]
}
