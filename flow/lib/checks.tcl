# ----------------------------------------------------------------------------
# checks.tcl : constraint, supply and macro checks for every stage
# ----------------------------------------------------------------------------

# A pattern that matches nothing is only a warning in OpenSTA. Capture the
# warnings while the SDC is read and stop on any, so that a renamed port or
# register never drops a constraint silently.
proc read_constraints {sdc_files} {
  utl::teeStringBegin
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*(not found|no valid objects).*$} $messages]
  if {[llength $unmatched] > 0} {
    error "[llength $unmatched] constraint patterns match nothing"
  }
}

proc check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops]} {
    error "timing check_setup is not clean"
  }
}

# A floorplan passes -floorplanning, since its cells are not placed yet.
proc check_supplies {args} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are unconnected"
  }
  check_power_grid -net VDD {*}$args
  check_power_grid -net VSS {*}$args
}

proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set illegal 0
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
      puts "macro $name is not fixed"
      incr illegal
    }
    if {[$macro getOrient] ni $orientations} {
      puts "macro $name has orientation [$macro getOrient]"
      incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr illegal
    }
  }

  foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macro [$first getName] overlaps [$second getName]"
        incr illegal
      }
    }
  }

  if {$illegal > 0} {
    error "$illegal illegal macro placements"
  }
}

# The detailed router ends after its last pass whatever is left, and the
# flow would carry the markers on to the final stage (run 017: 847 markers
# after an ECO stage's route). Stop on any marker in its report, and on a
# report that is missing.
proc check_route_markers {report} {
  if {![file exists $report]} {
    error "route markers: $report is missing"
  }
  set channel [open $report]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$markers > 0} {
    error "route markers: $markers left in $report"
  }
  puts "route markers: 0 in $report"
}
