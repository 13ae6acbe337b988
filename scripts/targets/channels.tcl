# =============================================================================
# channels.tcl : channel widths between the partitions of the top
# =============================================================================

set level    [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "qfm_top"}]
set database [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "build/$level/6_final.odb"}]
set row      {u_bank0 u_bank1 u_merge u_bank2 u_bank3}
set limit    12.0

proc verdict {passed text} {
  global level database
  puts "[expr {$passed ? "PASS" : "FAIL"}] channels $level: $text, from $database"
  exit [expr {$passed ? 0 : 1}]
}

if {![file exists $database]} {
  verdict 0 "cannot run, the database is missing"
}
if {[catch {read_db $database} message]} {
  verdict 0 "cannot run, $message"
}

# Partition boxes from west to east
set boxes {}
foreach name $row {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    verdict 0 "cannot run, $name is not a placed partition"
  }
  set box [$inst getBBox]
  lappend boxes [list $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set boxes [lsort -real -index 1 $boxes]

# A channel is the gap between neighbours, and an overlap shows as a negative width
set widths {}
set names {}
for {set index 1} {$index < [llength $boxes]} {incr index} {
  lassign [lindex $boxes $index-1] west west_x0 west_x1
  lassign [lindex $boxes $index] east east_x0 east_x1
  lappend widths [expr {$east_x0 - $west_x1}]
  lappend names $west/$east
}
set widest [tcl::mathfunc::max {*}$widths]
set narrowest [tcl::mathfunc::min {*}$widths]
set listed [join [lmap name $names width $widths {format "%s %.3f" $name $width}] ", "]
verdict [expr {$widest <= $limit && $narrowest > 0.0}] \
  [format "widest %.3f um (at most %.0f, no overlap): %s" $widest $limit $listed]
