# =============================================================================
# utilization.tcl : core utilization of one partition
# =============================================================================

set level    $::env(LEVEL)
set database [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "build/$level/3_2_scan.odb"}]

# The outline is sized at these targets from the netlist with scan, so the
# figure is taken once the chains are stitched and before any repair buffer,
# hold buffer or clock tree is added. The tolerance covers the rounding of
# the outline to rows and tracks.
set targets   {qfm_bank 55.0 qfm_merge 52.0}
set tolerance 1.0

proc verdict {passed text} {
  global level database
  puts "[expr {$passed ? "PASS" : "FAIL"}] utilization $level: $text, from $database"
  exit [expr {$passed ? 0 : 1}]
}

if {![dict exists $targets $level]} {
  verdict 0 "cannot run, no target for this level"
}
if {![file exists $database]} {
  verdict 0 "cannot run, the database is missing"
}
if {[catch {read_db $database} message]} {
  verdict 0 "cannot run, $message"
}

# Cells with scan, taps and macros over the core, without fill and decap
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$area == 0.0 || $core_area == 0.0} {
  verdict 0 "cannot run, no cells or no core"
}

set utilization [expr {100.0 * $area / $core_area}]
set target [dict get $targets $level]
verdict [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.2f%% of %.1f um2 (target %.0f%%, within %.0f points)" $utilization $core_area $target $tolerance]
