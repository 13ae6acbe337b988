# =============================================================================
# selftest.tcl : doctored databases that the target checks must fail
# =============================================================================

set kind   $::env(SELFTEST_KIND)
set base   $::env(SELFTEST_BASE)
set output $::env(SELFTEST_OUT)

read_db $base
set block [ord::get_db_block]

switch $kind {
  slvt {
    # Every logic cell that has an SLVT twin is swapped to it
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} {
        continue
      }
      set master [[ord::get_db] findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
    puts "swapped $swapped cells to SLVT"
  }
  utilization {
    # The core loses the upper half of its height
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] \
      [expr {[$core yMin] + [$core dy] / 2}]]
    puts "core cut to [ord::dbu_to_microns [[$block getCoreArea] dy]] um high"
  }
  utilization_band {
    # The core grows by 4% in height, which leaves the cells about two
    # points under the target
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] \
      [expr {[$core yMax] + [$core dy] / 25}]]
    puts "core grown to [ord::dbu_to_microns [[$block getCoreArea] dy]] um high"
  }
  channels {
    # u_bank2 moves 3 um east, which widens the channel that it leaves
    set inst [$block findInst u_bank2]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu 3.0]}] $y
    $inst setPlacementStatus FIRM
    puts "u_bank2 moved to [ord::dbu_to_microns [lindex [$inst getLocation] 0]] um"
  }
  default {
    error "unknown kind $kind"
  }
}

file mkdir [file dirname $output]
write_db $output
