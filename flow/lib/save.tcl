# ----------------------------------------------------------------------------
# save.tcl : stage databases
# ----------------------------------------------------------------------------

# Write through a temporary file so that an interrupted run never leaves a
# partial database for make to take as finished.
proc save_stage {name} {
  set database $::build_dir/$name.odb
  write_db $database.partial
  file rename -force $database.partial $database
}

# The tree builder connects the loads of some of its nets in an order that
# varies from run to run at one thread count (35 nets of the top's tree, in
# two runs from the same placed database). The global router follows that
# order, so the routes and all that follows differed. Each signal net's
# instance pins are connected again in the order of their names, so that a
# stage's result depends only on its inputs. Only for unrouted databases.
proc canonical_net_order {} {
  set reordered 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} {
      continue
    }
    set sorted [lmap entry [lsort -index 0 [lmap iterm $iterms {
      list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
    }]] {lindex $entry 1}]
    if {$sorted eq $iterms} {
      continue
    }
    # A dont-touch net or cell refuses a disconnection: lift it for the move.
    set held {}
    foreach object [concat [list $net] [lmap iterm $sorted {$iterm getInst}]] {
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
    foreach iterm $sorted {
      $iterm disconnect
    }
    # A connection goes to the head of the net's list.
    foreach iterm [lreverse $sorted] {
      $iterm connect $net
    }
    foreach object $held {
      $object setDoNotTouch 1
    }
    incr reordered
  }
  puts "canonical net order: $reordered nets connected again"
}
