# =============================================================================
# route.tcl : incremental route of the touched nets
# =============================================================================

source [file join [file dirname [info script]] .. pnr load.tcl]
source [file join $root flow pnr $level.route.tcl]

set stage $::env(STAGE)
set input_db [dict get {eco_3_route eco_2_place.odb eco_4_repair eco_4_repair_place.odb} $stage]
set ::clock_tree_built 1
load_stage $input_db
set block [ord::get_db_block]
set reports [file join $build reports]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment

# -----------------------------------------------------------------------------
# Touched nets
# -----------------------------------------------------------------------------

set stream [open [file join $build [dict get {eco_3_route eco_1_patch.nets eco_4_repair eco_4_repair.nets} $stage]]]
set names [split [string trim [read $stream]] \n]
close $stream
if {$stage eq "eco_4_repair" && [llength $names] == 0} {
  utl::info FLW 220 "the repair changed no net, nothing to route"
  save_stage $stage.odb
  exit
}
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
if {[llength $nets] == 0} {
  utl::error FLW 221 "no touched net to route"
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The patch was made in an earlier session, so the incremental mode, which
# follows only changes made while it runs, sees none of it. The touched nets
# are named to the router instead, lose their old wires, and are routed
# alone, around the frozen wires.
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  grt::add_net_to_route $net
}
global_route -verbose

set unguided [lmap net $nets {expr {[llength [$net getGuides]] == 0 ? [$net getName] : [continue]}}]
if {[llength $unguided] > 0} {
  utl::error FLW 222 "[llength $unguided] touched nets have no global route: [lrange $unguided 0 4]"
}
utl::info FLW 223 "[llength $nets] touched nets routed globally"

# -----------------------------------------------------------------------------
# Frozen wires held as fixed shapes
# -----------------------------------------------------------------------------

# On a routed database the detailed router reworks the neighbours of every
# change and needs about 13 GB here. In this session every other routed
# net is made special, with its wire copied to special wires, so that the
# router keeps it as a fixed shape and routes the touched nets alone. The
# session's database is only a scratch copy: its routes are written to the
# stage database below, which keeps the frozen wires as they were.
#
# The router checks end-of-line and corner rules only between wires that it
# routes, so signal nets with a shape on a layer and in a box of a touched
# net's global route stay ordinary nets that it may mend. Clock nets are
# always held.
set regions {}
foreach net $nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend regions [list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set bound [list [tcl::mathfunc::min {*}[lmap r $regions {lindex $r 1}]] [tcl::mathfunc::min {*}[lmap r $regions {lindex $r 2}]] \
                [tcl::mathfunc::max {*}[lmap r $regions {lindex $r 3}]] [tcl::mathfunc::max {*}[lmap r $regions {lindex $r 4}]]]

proc overlaps {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  return [expr {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}]
}

set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]

# Shapes of a wire as boxes, with the via or layer of each
proc wire_shapes {wire} {
  global path_iterator path path_shape
  set shapes {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lappend shapes [list via $via {*}[$shape getViaXY] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

set held 0
set neighbours {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || $net in $nets} {
    continue
  }
  set shapes [wire_shapes $wire]
  if {[$net getSigType] ne "CLOCK"} {
    set near 0
    foreach shape $shapes {
      set box [lrange $shape end-3 end]
      if {[overlaps $box $bound]} {
        foreach region $regions {
          if {([lindex $shape 0] eq "via" || [lindex $shape 1] eq [lindex $region 0])
              && [overlaps $box [lrange $region 1 end]]} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      lappend neighbours $net
      set frozen_shapes($net) $shapes
      continue
    }
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $shape kind layer x0 y0 x1 y1
      odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  $net clearGuides
  $net setSpecial
  incr held
}
utl::info FLW 227 "$held routed nets held as fixed shapes, [llength $neighbours] neighbours left to the router"

# The frozen pin access points and those of the new cells (none yet) do not
# form one catalog, and the router crashes writing them back. The catalog is
# cleared, so the router builds it afresh for every cell.
set masters [dict create]
set last_index -1
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
  set last_index [expr {max($last_index, [$inst getPinAccessIdx])}]
  $inst setPinAccessIdx -1
}
foreach master [dict keys $masters] {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index <= $last_index} {incr index} {
        $mpin clearPinAccess $index
      }
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set_thread_count 4
detailed_route -output_drc [file join $reports ${stage}_drc.rpt] \
  -droute_end_iter $route_iterations -drc_report_iter_step 5 -verbose 1
set drc [drt::detailed_route_num_drvs]
utl::info FLW 224 "detailed route violations: $drc"
if {$drc > 0} {
  utl::error FLW 226 "$drc routing violations remain, see [file join $reports ${stage}_drc.rpt]"
}
set unrouted [lmap net $nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted] > 0} {
  utl::error FLW 225 "[llength $unrouted] touched nets have no wire: [lrange $unrouted 0 4]"
}

# Neighbours whose wire the router changed are written back with the
# touched nets, and count as rerouted.
set rerouted {}
foreach net $neighbours {
  if {[$net getWire] eq "NULL" || [wire_shapes [$net getWire]] ne $frozen_shapes($net)} {
    lappend rerouted [$net getName]
  }
}
utl::info FLW 233 "[llength $rerouted] neighbours rerouted: [lrange $rerouted 0 9]"
lappend names {*}$rerouted
set stream [open [file join $reports ${stage}_rerouted.txt] w]
puts $stream [join [lsort $names] \n]
close $stream

# -----------------------------------------------------------------------------
# Routes into the stage database
# -----------------------------------------------------------------------------

# The touched nets' routes are read back from this session's DEF and
# written with the wire encoder into a fresh copy of the input database.
set def [file join $build ${stage}_scratch.def]
write_def $def
set stream [open $def]
set routes [dict create]
set name ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*- (\S+) } $line -> current]} {
    set current [string map {\\ {}} $current]
    set name [expr {$current in $names ? $current : ""}]
  }
  if {$name ne "" && [regexp {^\s*(\+ ROUTED|NEW) (.*?)\s*;?\s*$} $line -> keyword element]} {
    dict lappend routes $name $element
  }
}
close $stream
file delete $def

set target [odb::dbDatabase_create]
odb::read_db $target [file join $build $input_db]
set target_block [[$target getChip] getBlock]
set target_tech [$target getTech]
set encoder [odb::new_dbWireEncoder]
foreach name $names {
  set net [$target_block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![dict exists $routes $name]} {
    utl::error FLW 228 "the route of $name is missing from the router's DEF"
  }
  $encoder begin [odb::dbWire_create $net]
  foreach element [dict get $routes $name] {
    set tokens [regexp -all -inline {\(|\)|[^\s()]+} $element]
    set layer [$target_tech findLayer [lindex $tokens 0]]
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    set position 1
    while {$position < [llength $tokens]} {
      set token [lindex $tokens $position]
      if {$token eq "("} {
        set point [lrange $tokens $position+1 [lsearch -start $position $tokens ")"]-1]
        lassign $point px py extension
        set x [expr {$px eq "*" ? $x : $px}]
        set y [expr {$py eq "*" ? $y : $py}]
        if {[llength $point] == 3} {
          $encoder addPoint $x $y $extension
        } else {
          $encoder addPoint $x $y
        }
        set position [expr {[lsearch -start $position $tokens ")"] + 1}]
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens $position+2 $position+5] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        set position [expr {$position + 7}]
      } elseif {[$target_tech findVia $token] ne "NULL"} {
        $encoder addTechVia [$target_tech findVia $token]
        incr position
      } elseif {[$target_block findVia $token] ne "NULL"} {
        $encoder addVia [$target_block findVia $token]
        incr position
      } else {
        utl::error FLW 229 "cannot read '$token' in the route of $name: $element"
      }
    }
  }
  $encoder end
}
odb::write_db $target [file join $build $stage.odb.tmp]
file rename -force [file join $build $stage.odb.tmp] [file join $build $stage.odb]
utl::info FLW 230 "[llength $names] touched nets written to $stage.odb"
