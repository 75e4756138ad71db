# ----------------------------------------------------------------------------
# def.tcl : stage database as DEF with its LEFs
# ----------------------------------------------------------------------------

set block     $::env(BLOCK)
set stage     $::env(STAGE)
set build_dir build/$block

source flow/lib/platform.tcl
source flow/$block/setup.tcl

read_db $build_dir/$stage.odb
write_def $build_dir/$stage.def

# LEF list
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
if {[info exists block_lefs]} {
  lappend lefs {*}$block_lefs
}
set lef_list [open $build_dir/$stage.lefs w]
puts $lef_list [join $lefs \n]
close $lef_list
