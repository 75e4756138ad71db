# ----------------------------------------------------------------------------
# scan.tcl : swap every flop for its scan twin
# ----------------------------------------------------------------------------

set db          [ord::get_db]
set design      [ord::get_db_block]
set scan_enable [$design findNet scan_en]

# Until the chains are stitched, SI joins the flop's own D net. The flop then
# captures the same value with scan_en at either level, and no tie cells are
# added.
set swapped 0
foreach inst [$design getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> function flavor]} {
    continue
  }
  if {![dict exists $scan_twins $function]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $function]_ASAP7_75t_$flavor]

  set name [$inst getName]
  set data  [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set out   [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $design $twin $name]
  [$scan_flop findITerm D]   connect $data
  [$scan_flop findITerm SI]  connect $data
  [$scan_flop findITerm SE]  connect $scan_enable
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN]  connect $out
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"
