# ----------------------------------------------------------------------------
# rc.tcl : wire parasitics before extraction
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# Clock nets are routed on M4 and above, so they take M5's 19 ohm/um in
# place of the platform's 51 ohm/um estimate.
set_wire_rc -clock -layer M5
