# =============================================================================
# report_pin_limits.tcl : slew and capacitance limits at the top's partition pins
# =============================================================================
#
# Loads the routed top as the flow does (flow/pnr/load.tcl: the partitions'
# views of the session's corner, the flow's constraints, which set no slew
# limit of their own) with its extracted wires, and reports:
#   - report_check_types -max_slew -max_capacitance -verbose (worst pins)
#   - the five partition input pins with the least slew slack, each with its
#     slew and the limit that its view gives
# Output goes to stdout; mk/signoff.mk writes it to
# build/qfm_top/reports/pin_limits_CORNER.rpt.

source [file join [file dirname [info script]] .. flow pnr load.tcl]
set ::clock_tree_built 1
load_stage 6_final.odb
read_spef [file join $build 6_final.spef]

report_check_types -max_slew -max_capacitance -verbose

set rows {}
foreach inst [get_cells -filter "ref_name =~ qfm_*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    lappend rows [list [get_full_name $pin] $slew]
  }
}
if {[llength $rows] == 0} {
  puts "PIN LIMITS FAIL: no partition input pin found"
  exit 1
}
puts "\nPartition input pins with the highest slew at $corner (limits from the views):"
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 4] {
  lassign $row name slew
  set master [get_property [get_cells [file dirname $name]] ref_name]
  set limit ""
  set view [open [file join [file dirname $build] $master ${master}_$corner.lib]]
  set text [read $view]
  close $view
  set port [file tail $name]
  set at [string first "pin(\"$port\")" $text]
  if {$at >= 0 && [regexp {^[^\n]*\n\s*direction : input;\s*max_transition : ([0-9.]+);} [string range $text $at [expr {$at + 200}]] -> limit]} {
    puts [format "  %-28s slew %7.2f ps  view limit %s ps" $name $slew $limit]
  } else {
    puts "PIN LIMITS FAIL: $name has no max_transition in ${master}_$corner.lib"
    exit 1
  }
}
puts "PIN LIMITS REPORTED [llength $rows] partition input pins"
