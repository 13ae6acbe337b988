# =============================================================================
# mend.tcl : one ordinary detailed route over the routed ECO database
# =============================================================================

# route.tcl routes the touched nets with every other routed net held as
# special wires, and the router checks corner spacing and end-of-line
# keep-outs only between wires that it routes. On the closure pass's first
# ECO run that left six corner-spacing markers between the new nets and
# their held neighbours, which the router had not seen. This stage runs the
# detailed router once more on the written database with every net an
# ordinary one: the existing wires are its starting point, and its repair
# passes rework only where a marker lies. The nets whose wire changed are
# listed, since the frozen check counts them.
source [file join [file dirname [info script]] .. pnr load.tcl]
source [file join $root flow pnr $level.route.tcl]

set ::clock_tree_built 1
load_stage eco_4_repair.odb
set block [ord::get_db_block]
set reports [file join $build reports]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Shapes of each routed wire, to find the nets that the router changed. The
# router writes every wire again in its own encoding, so the shapes are
# compared, not the encoded data.
set path_iterator [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
proc wire_digest {net} {
  global path_iterator wire_path path_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set shapes {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
      lappend shapes "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return [lsort $shapes]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [wire_digest $net]
  }
}

# The touched nets lose the wires that route.tcl gave them and are routed
# again here with every other net an ordinary one, as a plain incremental
# route does: they get their guides from the global router, and the
# detailed router starts from the other nets' wires.
set names {}
foreach file {eco_1_patch.nets eco_4_repair.nets} {
  if {[file exists [file join $build $file]]} {
    set stream [open [file join $build $file]]
    lappend names {*}[split [string trim [read $stream]] \n]
    close $stream
  }
}
set touched 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  grt::add_net_to_route $net
  incr touched
}
if {$touched == 0} {
  utl::error FLW 243 "no touched net found for the mending route"
}
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_route -verbose
utl::info FLW 244 "$touched touched nets routed again"

set_thread_count 4
detailed_route -output_drc [file join $reports eco_5_mend_drc.rpt] \
  -droute_end_iter $route_iterations -verbose 1
set drc [drt::detailed_route_num_drvs]
if {$drc != 0} {
  utl::error FLW 240 "$drc router markers remain after the mending route"
}
if {![design_is_routed]} {
  utl::error FLW 241 "the design has unrouted nets after the mending route"
}

set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [wire_digest $net]} {
    lappend changed $name
  }
}
set stream [open [file join $reports eco_5_mend_rerouted.txt] w]
puts $stream [join [lsort $changed] \n]
close $stream
utl::info FLW 242 "mending route: 0 markers, [llength $changed] nets with a changed wire"

global_connect
save_stage eco_5_mend.odb
