# ----------------------------------------------------------------------------
# check_route_markers.tcl : the flow's route marker check on one report
# ----------------------------------------------------------------------------
# tclsh scripts/check_route_markers.tcl REPORT fails when the detailed
# router's report holds a marker or is missing, as the route stages do.
source [file join [file dirname [info script]] .. flow lib checks.tcl]
check_route_markers [lindex $argv 0]
