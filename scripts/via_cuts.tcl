# =============================================================================
# via_cuts.tcl : via arrays of the VDD grid of a database, with their cuts
# =============================================================================
#
# usage: ODB=FILE openroad -exit -no_splash scripts/via_cuts.tcl
# Prints each via of the VDD special wiring with the number of cuts in one
# instance and how many instances the grid holds.

read_db $::env(ODB)
set block [ord::get_db_block]
set net [$block findNet VDD]
set counts [dict create]
foreach sw [$net getSWires] {
  foreach box [$sw getWires] {
    if {![$box isVia]} continue
    set v [$box getBlockVia]
    if {$v eq "NULL"} { set name [[$box getTechVia] getName]; set cuts 1 } else {
      set name [$v getName]
      set cuts 0
      foreach b [$v getBoxes] { if {[[$b getTechLayer] getType] eq "CUT"} {incr cuts} }
    }
    dict incr counts "$name cuts=$cuts"
  }
}
dict for {k v} $counts { puts "$k : $v" }
