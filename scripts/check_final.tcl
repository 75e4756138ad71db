# ----------------------------------------------------------------------------
# check_final.tcl : final layout against utilization, channel and VT targets
# ----------------------------------------------------------------------------

# ============================================================================
# Targets by level
# ============================================================================

set target_utilization(mrx_lane) 0.58
set target_utilization(mrx_top)  0.52
set target_lanes(mrx_lane)       0
set target_lanes(mrx_top)        4
set tolerance                    0.02
set lane_channel                 12.0
set slvt_share                   0.25
set sram_pattern                 fakeram_*

# ============================================================================
# Design
# ============================================================================

set failures 0
proc result {check passed detail} {
  global failures
  if {$passed} {
    puts "PASS $check $detail"
  } else {
    puts "FAIL $check $detail"
    incr failures
  }
}

set block  $::env(BLOCK)
set design $::env(DESIGN)

source flow/lib/platform.tcl
if {[catch {source flow/$block/setup.tcl} message]} {
  result settings 0 "flow/$block/setup.tcl: $message"
  exit 1
}

if {![file exists $design]} {
  result design 0 "$design is missing"
  exit 1
}

# A DEF may hold cells of every flavour. BLOCK_LEFS replaces the lane
# abstract of the settings, so that a test case can bring its own.
if {[file extension $design] eq ".def"} {
  if {[info exists ::env(BLOCK_LEFS)]} {
    set block_lefs $::env(BLOCK_LEFS)
  }
  set lefs [list $tech_lef]
  foreach vt {R L SL} {
    lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs {*}$macro_lefs
  if {[info exists block_lefs]} {
    lappend lefs {*}$block_lefs
  }
  foreach lef $lefs {
    if {![file exists $lef]} {
      result design 0 "$lef is missing"
      exit 1
    }
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}

set chip [ord::get_db_block]
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$chip getCoreArea]
proc square_microns {area} {
  global dbu
  return [expr {double($area) / $dbu / $dbu}]
}

# ============================================================================
# Instances by kind
# ============================================================================

# Fill, taps and decaps are spacers or well taps in the kit's LEF, and are
# left out of every figure below.
set lanes      {}
set cell_area  0.0
set sram_area  0.0
set flavours   {R 0 L 0 SL 0}
set cells      0
set unknown    {}
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set type   [$master getType]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    if {$name eq "mrx_lane"} {
      lappend lanes $inst
    } elseif {[string match $sram_pattern $name]} {
      set sram_area [expr {$sram_area + $area}]
    } else {
      dict incr unknown $name
    }
  } elseif {$type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  } elseif {[string match CORE* $type] && [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    set cell_area [expr {$cell_area + $area}]
    dict incr flavours $flavour
    incr cells
  } else {
    dict incr unknown $name
  }
}
result masters [expr {[dict size $unknown] == 0}] [expr {[dict size $unknown] == 0 ? \
  "$cells standard cells, [llength $lanes] lanes" : "unknown [join [dict keys $unknown] {, }]"}]

# ============================================================================
# Lanes and channels
# ============================================================================

# A channel is the region between two vertically adjacent lanes, over the
# x-span that the two share.
set channel_area 0.0
set lane_area    0.0
set lane_faults  {}
if {[llength $lanes] != $target_lanes($block)} {
  lappend lane_faults "[llength $lanes] lanes, wanted $target_lanes($block)"
}
set boxes {}
foreach lane $lanes {
  set box [$lane getBBox]
  lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$lane getName]]
  set lane_area [expr {$lane_area + double([$box getDX]) * [$box getDY]}]
}
set boxes [lsort -integer -index 0 $boxes]
for {set i 0} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes $i] y0 y1 x0 x1 name
  for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $j] v0 v1 u0 u1 other
    if {$v0 < $y1 && $u0 < $x1 && $u1 > $x0} {
      lappend lane_faults "$name overlaps $other"
    }
  }
}
set gaps {}
for {set i 1} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes [expr {$i - 1}]] y0 y1 x0 x1 below
  lassign [lindex $boxes $i] v0 v1 u0 u1 above
  set shared [expr {min($x1, $u1) - max($x0, $u0)}]
  set gap    [expr {$v0 - $y1}]
  if {$shared <= 0} {
    lappend lane_faults "$above is not above $below"
    continue
  }
  if {$gap > 0} {
    set channel_area [expr {$channel_area + double($gap) * $shared}]
  }
  set microns [expr {double($gap) / $dbu}]
  lappend gaps [format "%s-%s %.2f" $below $above $microns]
  if {$microns > $lane_channel} {
    lappend lane_faults [format "%s to %s %.2f um" $below $above $microns]
  }
}
if {$target_lanes($block) > 0 || [llength $lanes] > 0} {
  result lane_channels [expr {[llength $lane_faults] == 0}] [expr {[llength $lane_faults] == 0 ? \
    "[join $gaps {, }] um against $lane_channel um" : [join $lane_faults ", "]}]
}

# ============================================================================
# Utilization
# ============================================================================

# Without rows the core area reads as the die, so rows are required.
set core_area [expr {double([$core dx]) * [$core dy]}]
set free_area [expr {$core_area - $lane_area - $channel_area}]
set used_area [expr {$cell_area + $sram_area}]
if {[llength [$chip getRows]] == 0 || $core_area <= 0 || $free_area <= 0} {
  result utilization 0 "no core area"
} else {
  set measured [expr {$used_area / $free_area}]
  result utilization [expr {abs($measured - $target_utilization($block)) <= $tolerance}] \
    [format "%.3f against %.2f within %.2f (cells %.1f, SRAMs %.1f over core %.1f less lanes %.1f\
and channels %.1f um2)" $measured $target_utilization($block) $tolerance \
    [square_microns $cell_area] [square_microns $sram_area] [square_microns $core_area] \
    [square_microns $lane_area] [square_microns $channel_area]]
}

# ============================================================================
# Threshold flavours
# ============================================================================

if {$cells == 0} {
  result slvt_share 0 "no standard cells"
} else {
  set shares {}
  foreach flavour {R L SL} {
    lappend shares [format "%s %d (%.1f%%)" $flavour [dict get $flavours $flavour] \
      [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
  }
  set measured [expr {double([dict get $flavours SL]) / $cells}]
  result slvt_share [expr {$measured <= $slvt_share}] \
    [format "%.3f against %.2f, %s of %d cells" $measured $slvt_share [join $shares ", "] $cells]
}

exit [expr {$failures > 0}]
