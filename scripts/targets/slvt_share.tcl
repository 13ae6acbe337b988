# =============================================================================
# slvt_share.tcl : share of SLVT cells in one level
# =============================================================================

set level    $::env(LEVEL)
set database [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "build/$level/6_final.odb"}]
set limit    25.0

proc verdict {passed text} {
  global level database
  puts "[expr {$passed ? "PASS" : "FAIL"}] slvt_share $level: $text, from $database"
  exit [expr {$passed ? 0 : 1}]
}

if {![file exists $database]} {
  verdict 0 "cannot run, the database is missing"
}
if {[catch {read_db $database} message]} {
  verdict 0 "cannot run, $message"
}

# Logic cells, without taps, fill, decap and partitions
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  verdict 0 "cannot run, no logic cell found"
}

set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= $limit}] [format "%.2f%% SLVT (%d of %d cells), at most %.0f%%" $share $slvt $cells $limit]
