# =============================================================================
# patch_fault.tcl : patch stage run with one added cell inverted
# =============================================================================

# The patch stage is sourced as it stands. Once cones.tcl is loaded, the
# final proof of the patch (folder proof/check) is wrapped so that the first
# added cell takes the complementary function just before it, which must
# then stop the stage with FLW-0205.
set complements {
  AND2 OR2  OR2 AND2  NAND2 NOR2  NOR2 NAND2  AND3 OR3  OR3 AND3
  NAND3 NOR3  NOR3 NAND3  XOR2 XNOR2  XNOR2 XOR2  BUF INV  INV BUF
  HB1 INV
}

proc swap_to_complement {inst} {
  global complements
  set master [[$inst getMaster] getName]
  set db [ord::get_db]
  foreach {from to} $complements {
    if {![string match ${from}x* $master]} {
      continue
    }
    set candidate [ $db findMaster [regsub "^$from" $master $to]]
    if {$candidate ne "NULL"} {
      $inst swapMaster $candidate
      puts "FAULT [$inst getName] $master -> [$candidate getName]"
      return
    }
  }
  error "no complementary master for [$inst getName] ($master)"
}

rename source flow_source
proc source {args} {
  set result [uplevel 1 [list flow_source {*}$args]]
  if {[file tail [lindex $args end]] eq "cones.tcl" && [llength [info procs flow_cone_prove]] == 0} {
    rename cone_prove flow_cone_prove
    proc cone_prove {folder pairs liberty} {
      global added
      if {[file tail $folder] eq "check"} {
        if {[llength $added] == 0} {
          error "the patch added no cell to invert"
        }
        swap_to_complement [lindex $added 0]
      }
      return [flow_cone_prove $folder $pairs $liberty]
    }
  }
  return $result
}

source [file join [file dirname [info script]] patch.tcl]
