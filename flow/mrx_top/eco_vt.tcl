# ----------------------------------------------------------------------------
# eco_vt.tcl : setup by faster flavours on the trim stage's routed database
# ----------------------------------------------------------------------------

# The trim stage's route may fall back to a full reroute, whose result that
# stage does not time again. In run 031 it did, and the final database read
# -6.9 ps of setup at SS: u_chan_store.read_select[3]_reg into a channel
# macro's wd_in[27], with every cell on the path already LVT and the
# launching register on a leaf that the leaf balance had delayed. This
# stage times the trim stage's routed result on its own extraction and
# moves each combinational cell on a path within the margin one flavour
# faster (RVT to LVT, LVT to SLVT). A twin keeps the footprint and the
# pins, so no wire changes and nothing is routed again. A swap that brings
# an endpoint's hold at FF within the hold margin, or further below it, is
# undone.

set block      mrx_top
set build_dir  build/$block
set report_dir $build_dir/reports

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/save.tcl
source flow/$block/setup.tcl
source flow/lib/eco_procs.tcl

set_thread_count $::env(THREADS)

set corners {ss ff}
source flow/lib/corners.tcl

read_db $build_dir/5_5_trim.odb
set ::clock_tree_built 1
source flow/lib/rc.tcl

# The database holds the cell libraries of the flavours read at the
# floorplan; a later flavour's cells come from its LEF.
foreach vt $vt_flavors {
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$vt] eq "NULL"} {
    read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# ============================================================================
# Settings
# ============================================================================

# Sign-off's extraction read run 029's worst setup path 0.4 ps above zero
# where the flow's read about the same; the margin covers a few ps of
# difference between the two extractions.
set vt_setup_margin 5.0
set vt_rounds       3
# As in the trim stage
set vt_hold_margin      3.0
set vt_port_hold_margin 8.0
# The faster twin of each flavour
set vt_faster {R L L SL}

# ============================================================================
# Parasitics of the routed wires
# ============================================================================

eco_extract $build_dir/5_5_trim.odb $build_dir/5_6_vt.input.spef
eco_read_parasitics $build_dir/5_6_vt.input.spef $corners
# Port delays count from the register that the SDC picks on the extracted
# wires, as in the trim stage.
read_constraints $sdc_files
eco_read_parasitics $build_dir/5_6_vt.input.spef $corners
report_eco "routed"

# ============================================================================
# Swaps
# ============================================================================

# Hold endpoints within the margin, by name, with their slack in ps
proc vt_hold_endpoints {} {
  global vt_hold_margin vt_port_hold_margin
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max [expr {max($vt_hold_margin, $vt_port_hold_margin)}] \
                      -sort_by_slack] {
    # The timer's own unit is the second.
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack > $vt_hold_margin && ![get_property [get_property $path_end startpoint] is_port]} {
      continue
    }
    dict set ends [get_full_name [$path_end pin]] [list $path_end $slack]
  }
  return $ends
}

set hold_before [vt_hold_endpoints]
dict for {name entry} $hold_before {
  puts [format "vt: %s reads %.1f ps of hold before the swaps" $name [lindex $entry 1]]
}

# Every swap made, by cell name, with its master before
set swapped {}
for {set round 1} {$round <= $vt_rounds} {incr round} {
  lassign [setup_path_drivers $vt_setup_margin 100000] ends drivers
  set cells {}
  foreach driver $drivers {
    lassign $driver cell master
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
      continue
    }
    set twin ${base}_ASAP7_75t_[dict get $vt_faster $flavour]
    if {[lsearch -exact $vt_flavors [dict get $vt_faster $flavour]] < 0} {
      continue
    }
    dict set cells [get_full_name $cell] [list $cell $master $twin]
  }
  set count 0
  dict for {name swap} $cells {
    lassign $swap cell master twin
    set lib_cell [lindex [get_lib_cells -quiet */$twin] 0]
    if {$lib_cell eq ""} {
      continue
    }
    puts "vt $round: $name $master to $twin"
    replace_cell $cell $lib_cell
    if {![dict exists $swapped $name]} {
      dict set swapped $name $master
    }
    incr count
  }
  puts "vt round $round: $ends endpoints within $vt_setup_margin ps, $count cells swapped"
  report_eco "after swap round $round"
  if {$count == 0} {
    break
  }
}

# ============================================================================
# Hold
# ============================================================================

# A swapped cell on the worst hold path of an endpoint that the swaps
# brought within the margin, or lower than it stood, goes back.
for {set round 1} {$round <= 5} {incr round} {
  set undone 0
  dict for {name entry} [vt_hold_endpoints] {
    lassign $entry path_end slack
    if {[dict exists $hold_before $name] && $slack >= [lindex [dict get $hold_before $name] 1] - 0.05} {
      continue
    }
    foreach pin [[$path_end path] pins] {
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      set cell_name [get_full_name $cell]
      if {[dict exists $swapped $cell_name]} {
        set master [dict get $swapped $cell_name]
        puts [format "vt hold %d: %s reads %.1f ps, %s back to %s" $round $name $slack $cell_name $master]
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        dict unset swapped $cell_name
        incr undone
      }
    }
  }
  if {$undone == 0} {
    break
  }
}
foreach name [dict keys [vt_hold_endpoints]] {
  if {![dict exists $hold_before $name]} {
    error "vt: hold at $name fell within the margin with no swapped cell on its path"
  }
}

puts "vt: [dict size $swapped] cells swapped"
foreach flavour {R L SL} {
  set number 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_$flavour [[$inst getMaster] getName]]} {
      incr number
    }
  }
  puts "vt: $number cells of flavour $flavour"
}
report_eco "after swaps"

file delete $build_dir/5_6_vt.input.spef
save_stage 5_6_vt
