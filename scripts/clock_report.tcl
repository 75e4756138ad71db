# ----------------------------------------------------------------------------
# clock_report.tcl : gate latency, insertion and skew of built trees
# ----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design [setting DESIGN flat]
set report [setting REPORT build/clock_report/clock.rpt]
file mkdir [file dirname $report]

# ============================================================================
# Targets
# ============================================================================

set trunk_limit      220.0
set gate_spread      15.0
set insertion_limit  595.0
set level_skew       80.0
set cross_skew       100.0
set regional_gates   10

set failures 0
set lines {}
proc record {passed item detail} {
  global failures lines
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  puts "$verdict $item $detail"
  lappend lines "$verdict $item $detail"
}

proc note {text} {
  puts $text
  lappend ::lines $text
}

proc halt {item detail} {
  record 0 $item $detail
  puts "clock report: FAIL"
  exit 1
}

# ============================================================================
# Design
# ============================================================================

# The flat load is the one of the flat timing check, at the slow corner in
# functional mode. A database or a DEF is one level on its own.
if {$design eq "flat"} {
  set ::env(MODE)   func
  set ::env(CORNER) ss
  set flat_load_only 1
  source scripts/flat_timing.tcl
  set level      flat
  set home_scope top
  note "clock report of the flat load: $top_netlist and $lane_netlist, SS, func"
  if {$failures > 0} {
    note "the flat load failed $failures of its checks"
  }
} else {
  if {![file exists $design]} {
    halt design "$design is missing"
  }
  set block [setting BLOCK ""]
  if {$block eq "" && ![regexp {(mrx_lane|mrx_top)} $design -> block]} {
    halt design "set BLOCK for $design"
  }
  set level      $block
  set home_scope [expr {$block eq "mrx_lane" ? "mrx_lane" : "top"}]

  # Every flavour's views, as in the flat load
  set flavors [setting VT R]
  foreach flavor {R L SL} {
    if {$flavor ni $flavors} {
      lappend flavors $flavor
    }
  }
  set ::env(VT)        $flavors
  set ::env(REPAIR_VT) ""
  source flow/lib/platform.tcl
  source flow/lib/checks.tcl
  source flow/$block/setup.tcl
  set corners {ss}
  source flow/lib/corners.tcl

  if {[file extension $design] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_def $design
  } else {
    read_db $design
  }

  # Extracted parasitics where the stage has them, else placement estimates
  set spef [setting SPEF [file rootname $design].spef]
  if {[file exists $spef]} {
    read_spef $spef
    set parasitics $spef
  } else {
    source flow/lib/rc.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  set ::clock_tree_built 1
  if {[catch {read_constraints [setting SDC $sdc_files]} message]} {
    halt constraints $message
  }
  note "clock report of $design ($block), SS, parasitics: $parasitics"
}

# ============================================================================
# Tree walk
# ============================================================================

# Buffers and inverters pass a tree on, clock gates pass it on into their
# region, and any other cell is a sink. A walk returns one entry a sink:
# pin, kind, scope, region, buffers passed and the late arrival of the
# sink's active edge.
proc walk {clock} {
  set sinks {}
  set queue {}
  foreach source [get_property [get_clocks $clock] sources] {
    lappend queue [list $source "" 0 0]
  }
  set seen {}
  while {$queue ne {}} {
    set queue [lassign $queue item]
    lassign $item driver region depth inversions
    set loads [$driver connected_pin_iterator]
    while {[$loads has_next]} {
      set load [$loads next]
      if {$load eq $driver || ![$load is_leaf] || ![$load is_load] || [dict exists $seen $load]} {
        continue
      }
      dict set seen $load 1
      set inst   [$load instance]
      set name   [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [sta::find_pin $name/Y] $region [expr {$depth + 1}] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [sta::find_pin $name/Y] $region [expr {$depth + 1}] [expr {$inversions + 1}]]
      } elseif {[regexp {^ICG} $master]} {
        set gated $region
        regexp {^u_gate_(\w+)\.u_icg$} $name -> gated
        lappend queue [list [sta::find_pin $name/GCLK] $gated $depth $inversions]
      } else {
        set scope $::home_scope
        regexp {^(u_lane\d+)/} $name -> scope
        if {[string match fakeram* $master]} {
          set kind macro
        } elseif {$master eq "mrx_lane"} {
          set kind block
        } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
          set kind register
        } else {
          set kind other
        }
        set edge [expr {$inversions % 2 ? "fall" : "rise"}]
        set arrival [get_property $load arrival_max_$edge]
        if {[string match -nocase *inf $arrival]} {
          set arrival none
        }
        lappend sinks [list [get_full_name $load] $kind $scope $region $depth $arrival]
      }
    }
    $loads finish
  }
  return $sinks
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc column {entries index} {
  return [lmap entry $entries {lindex $entry $index}]
}

# Sinks that the clock reaches in the timing graph
proc timed {entries} {
  return [lsearch -all -inline -not -index 5 $entries none]
}

proc pick {entries args} {
  set picked {}
  foreach entry $entries {
    lassign $entry pin kind scope region depth arrival
    set keep 1
    foreach {field pattern} $args {
      if {![string match $pattern [set $field]]} {
        set keep 0
      }
    }
    if {$keep} {
      lappend picked $entry
    }
  }
  return $picked
}

# ============================================================================
# Built trees
# ============================================================================

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
note ""
note "Latency is the late arrival of the active clock edge at a pin, with the"
note "SDC's derates. Skew is the latest minus the earliest latency over the"
note "register clock pins of one clock in one scope."

foreach clock $clocks {
  if {![get_property [get_clocks $clock] is_propagated]} {
    record 0 tree "$clock is ideal, so no tree is timed"
    set sinks($clock) {}
    continue
  }
  set sinks($clock) [walk $clock]
  set placed  [pick $sinks($clock) kind {[rm]*}]
  set bare    [pick $placed depth 0]
  set untimed [pick $placed arrival none]
  set others  [pick $sinks($clock) kind other]
  if {$placed eq {} && [pick $sinks($clock) kind block] ne {}} {
    record 0 tree "$clock reaches only lane timing views in this design"
  } elseif {$placed eq {}} {
    record 0 tree "$clock reaches no register or macro in this design"
  } elseif {$untimed ne {}} {
    record 0 tree "$clock: [llength $untimed] of [llength $placed] sinks have no clock arrival ([lindex $untimed 0 0])"
  } elseif {$bare ne {}} {
    record 0 tree "$clock: no built tree, [llength $bare] of [llength $placed] sinks hang on the root net ([lindex $bare 0 0])"
  } else {
    record 1 tree "$clock: [llength $placed] sinks, [tcl::mathfunc::min {*}[column $placed 4]] to [tcl::mathfunc::max {*}[column $placed 4]] buffers deep"
  }
  if {$others ne {}} {
    note "note: $clock reaches [llength $others] pins that are neither register nor macro clock pins ([lindex $others 0 0])"
  }
}

set blocks [pick [concat {*}[lmap clock $clocks {set sinks($clock)}]] kind block]
if {$blocks ne {}} {
  record 0 lanes "the lanes are timing views in this design, so their registers are not counted; use the flat load"
}

# ============================================================================
# Regional gates
# ============================================================================

set gates [lsort [lmap cell [get_cells -quiet u_gate_*.u_icg] {get_full_name $cell}]]
if {$level ne "mrx_lane"} {
  note ""
  note [format "%-22s %10s %10s" "regional gate" "CLK ps" "GCLK ps"]
  set outputs {}
  foreach gate $gates {
    set in  [get_property [get_pins $gate/CLK] arrival_max_rise]
    set out [get_property [get_pins $gate/GCLK] arrival_max_rise]
    lappend outputs $out
    note [format "%-22s %10.1f %10.1f" $gate $in $out]
  }
  if {[llength $gates] != $regional_gates} {
    record 0 gates "[llength $gates] regional gates found, $regional_gates expected"
  }
  if {$outputs ne {}} {
    set trunk [tcl::mathfunc::max {*}$outputs]
    record [expr {$trunk <= $trunk_limit}] trunk_insertion \
      [format "%.1f ps at the latest gate output (limit %.0f)" $trunk $trunk_limit]
    record [expr {[spread $outputs] <= $gate_spread}] gate_spread \
      [format "%.1f ps over the gate outputs, %.1f to %.1f (limit %.0f)" [spread $outputs] \
        [tcl::mathfunc::min {*}$outputs] $trunk $gate_spread]
  }
}

# ============================================================================
# Insertion
# ============================================================================

note ""
note [format "%-10s %-9s %7s %10s %10s %10s" clock scope sinks "min ps" "mean ps" "max ps"]
foreach clock $clocks {
  set placed [timed [pick $sinks($clock) kind {[rm]*}]]
  foreach scope [lsort -unique [column $placed 2]] {
    set arrivals [column [pick $placed scope $scope] 5]
    note [format "%-10s %-9s %7d %10.1f %10.1f %10.1f" $clock $scope [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  if {$placed eq {}} {
    record 0 insertion "$clock: no register or macro clock pin to measure"
    continue
  }
  set latest [lindex [lsort -real -index 5 $placed] end]
  record [expr {[lindex $latest 5] <= $insertion_limit}] insertion \
    [format "%s: %.1f ps at %s (limit %.0f)" $clock [lindex $latest 5] [lindex $latest 0] $insertion_limit]
}

# ============================================================================
# Skew
# ============================================================================

note ""
foreach clock $clocks {
  set registers [timed [pick $sinks($clock) kind register]]
  foreach scope [lsort -unique [column $registers 2]] {
    set arrivals [column [pick $registers scope $scope] 5]
    if {[llength $arrivals] < 2} {
      continue
    }
    record [expr {[spread $arrivals] <= $level_skew}] skew \
      [format "%s in %s: %.1f ps over %d registers (limit %.0f)" $clock $scope [spread $arrivals] \
        [llength $arrivals] $level_skew]
  }
  set macros [column [timed [pick $sinks($clock) kind macro]] 5]
  if {$macros ne {}} {
    note [format "note: %s reaches %d macros at %.1f to %.1f ps, left out of skew" $clock \
      [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
}

# Across levels: the latest register of one level against the earliest of
# the other, both ways
if {[info exists sinks(clk_core)]} {
  set registers     [timed [pick $sinks(clk_core) kind register]]
  set top_arrivals  [column [pick $registers scope top] 5]
  set lane_arrivals [column [pick $registers scope u_lane*] 5]
  if {$top_arrivals ne {} && $lane_arrivals ne {}} {
    set across [expr {max([tcl::mathfunc::max {*}$lane_arrivals] - [tcl::mathfunc::min {*}$top_arrivals],
                          [tcl::mathfunc::max {*}$top_arrivals] - [tcl::mathfunc::min {*}$lane_arrivals])}]
    record [expr {$across <= $cross_skew}] skew \
      [format "clk_core across levels: %.1f ps between lane and top registers (limit %.0f)" $across $cross_skew]
  } elseif {$level ne "mrx_lane"} {
    record 0 skew "clk_core across levels: lane and top registers are not both in this design"
  }
}

# report_clock_skew takes the worst pair of registers with a path between
# them, with OCV and reconvergence credit, and counts clock gate checks. It
# adds the setup uncertainty, which is taken out again here.
note ""
sta::redirect_string_begin
report_clock_skew -setup -digits 1
set skew_text [sta::redirect_string_end]
foreach block [lrange [split [string map [list "\nClock " \x01] "\n$skew_text"] \x01] 1 end] {
  set clock [lindex [split $block] 0]
  if {[regexp {([-0-9.]+)\s+setup skew} $block -> figure]} {
    regexp {([-0-9.]+) source latency (\S+)} $block -> - source
    regexp {([-0-9.]+) target latency (\S+)} $block -> - target
    set uncertainty 0.0
    regexp {([-0-9.]+)\s+clock uncertainty} $block -> uncertainty
    note [format "path skew %s: %.1f ps without the %.1f ps uncertainty, %s to %s" $clock \
      [expr {$figure - $uncertainty}] $uncertainty $source $target]
  } else {
    note "path skew $clock: no register pair with a path"
  }
}

# ============================================================================
# Always-on branch
# ============================================================================

if {$gates ne {} && [info exists sinks(clk_core)]} {
  note ""
  set registers [timed [pick $sinks(clk_core) kind register]]
  set always_on [column [pick $registers region {}] 5]
  set region_means {}
  foreach gate $gates {
    regexp {^u_gate_(\w+)\.u_icg$} $gate -> region
    set arrivals [column [pick $registers region $region] 5]
    if {$arrivals ne {}} {
      lappend region_means [mean $arrivals]
      note [format "region %-8s %6d registers, mean %6.1f ps" $region [llength $arrivals] [mean $arrivals]]
    }
  }
  if {$always_on eq {} || $region_means eq {}} {
    record 0 always_on "no always-on or region registers found on clk_core"
  } else {
    note [format "region %-8s %6d registers, mean %6.1f ps" always-on [llength $always_on] [mean $always_on]]
    note [format "always-on mean %.1f ps against %.1f ps over the region means (%+.1f ps)" \
      [mean $always_on] [mean $region_means] [expr {[mean $always_on] - [mean $region_means]}]]
  }
}

# ============================================================================
# Verdict
# ============================================================================

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts "report $report"
if {$failures > 0} {
  puts "clock report: FAIL ($failures failed)"
  exit 1
}
puts "clock report: PASS"
