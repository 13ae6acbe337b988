# =============================================================================
# global_place.tcl : timing-driven global placement
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
load_stage 2_3_pdn.odb

set_dont_use $dont_use
# Nets into partition pins stay out of the placer's own repair
# (partition_nets in the top's settings); the repair at global route holds
# them.
set links [expr {[llength [info procs partition_nets]] ? [partition_nets] : {}}]
foreach net $links {
  $net setDoNotTouch 1
}
utl::info FLW 134 "[llength $links] nets at partition pins kept out of the placer's repair"
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach net $links {
  $net setDoNotTouch 0
}
estimate_parasitics -placement

# Timing-driven placement keeps the buffers of its own repair.
global_connect
check_supply_pins

report_tns
report_wns
save_stage 3_1_gplace.odb
