# =============================================================================
# routed_repair.tcl : slew and hold repair of a routed level
# =============================================================================

# Both corners, as in cts.tcl
define_corners slow fast
rename read_liberty flow_read_liberty
proc read_liberty {file} {
  flow_read_liberty -corner slow $file
  flow_read_liberty -corner fast [string map {_SS_ _FF_ _slow.lib _fast.lib} $file]
}
source [file join [file dirname [info script]] load.tcl]
rename read_liberty {}
rename flow_read_liberty read_liberty
source [file join $root flow pnr $level.route.tcl]
if {[file exists [file join $root flow pnr $level.eco.tcl]]} {
  source [file join $root flow pnr $level.eco.tcl]
}

set ::clock_tree_built 1
set reports [file join $build reports]
file mkdir $reports
load_stage 5_2_route.odb
set_dont_use $dont_use
set block [ord::get_db_block]

# The kit's 320 ps, which the top's cells and the partition views' pins
# carry in Liberty; set once more here so that the stage's target and
# repair_design's margin count from the same figure.
set_max_transition $eco_slew_limit [current_design]

# -----------------------------------------------------------------------------
# Extracted slews
# -----------------------------------------------------------------------------

# The pins above the target at the slow corner, worst first, from the
# parasitics of the routed database
proc slow_pins {target} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $target} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc read_extracted {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc write_summary {before after drc} {
  global build design
  set summary [dict create \
    level          $design \
    stage          5_3_eco \
    wns_ps         [format %.1f [expr {min(0.0, [sta::worst_slack -max -corner slow])}]] \
    tns_ps         [format %.1f [sta::total_negative_slack -max -corner slow]] \
    setup_ps       [format %.1f [sta::worst_slack -max -corner slow]] \
    hold_ps        [format %.1f [sta::worst_slack -min -corner slow]] \
    hold_fast_ps   [format %.1f [sta::worst_slack -min -corner fast]] \
    slow_pins      "[llength $before] before, [llength $after] after" \
    worst_slew_ps  [format %.1f [lindex [slow_pins 0.0] 0 1]] \
    drc            $drc]
  set file [open [file join $build reports 5_3_eco_summary.txt] w]
  dict for {key value} $summary {
    puts $file [format "%-14s %s" $key $value]
    puts [format "%-14s %s" $key $value]
  }
  close $file
}

# -----------------------------------------------------------------------------
# Router markers left by the detailed route
# -----------------------------------------------------------------------------

# The clean release build of commit cec62a0 ended its detailed route with two
# M3 markers, a short and a spacing miss, each between a signal net and a
# VSS via stack from the M2 rails up to an M7 strap in the north band. The
# signal nets named in the route's marker report lose their wires here and
# are routed again with every other net in place.
proc marker_nets {report} {
  global block
  set nets {}
  if {![file exists $report]} {
    utl::error FLW 196 "no marker report $report from the detailed route"
  }
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:(\S+)} $sources] {
        if {[string match net:* $source]} {
          continue
        }
        set net [$block findNet $source]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
          dict set nets $source $net
        }
      }
    }
  }
  close $stream
  return $nets
}
set marked [marker_nets [file join $reports 5_2_route_drc.rpt]]
utl::info FLW 197 "[dict size $marked] signal nets at router markers: [dict keys $marked]"

set target [expr {$eco_slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
set routed_spef [file join $build 5_2_route.spef]
read_extracted $routed_spef
set before [slow_pins $target]
utl::info FLW 191 [format "%d pins above %.0f ps at SS before the repair" [llength $before] $target]
foreach entry [lrange $before 0 9] {
  puts [format "  %-40s %6.1f ps" {*}$entry]
}

# A partition repairs hold here as well, since its repair at global route
# reads estimated wires. After the bank's detailed route two scan hops behind
# a late leaf of a gated clock read 4 ps short at FF.
set hold_repair 0
if {[info exists eco_hold_margin]} {
  set hold_worst [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
  set hold_repair [expr {$hold_worst < $eco_hold_margin}]
  utl::info FLW 329 [format "worst hold %.1f ps against a margin of %.1f ps before the repair" \
    $hold_worst $eco_hold_margin]
}

# Nothing to repair: the routed database passes on unchanged.
if {[llength $before] == 0 && [dict size $marked] == 0 && !$hold_repair} {
  save_stage 5_3_eco.odb
  file copy -force $routed_spef [file join $build 5_3_eco.spef]
  write_summary $before $before -
  exit
}

# -----------------------------------------------------------------------------
# Buffers on the slow nets
# -----------------------------------------------------------------------------

# repair_design finds the slow pins on the extracted wires and sizes its
# buffering by the placement estimate, at the resistance of M2, the most
# resistive layer that such a net may take. A wire model set after the SPEF
# replaces it, so the SPEF is read last.
set_wire_rc -signal -layer M2
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_extracted $routed_spef

set instances_before {}
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [$inst getLocation]
}
if {[llength $before] > 0} {
  repair_design -slew_margin $eco_slew_margin -cap_margin 10
}
if {$hold_repair} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_cells
}
if {[llength $before] > 0 || $hold_repair} {
  detailed_placement
}

# A net keeps its old wire through a buffer insertion, so every net at a new
# or moved cell loses its wire and is routed again.
set touched {}
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} {
    incr added
  } elseif {[dict get $instances_before $name] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
set touched [dict merge $touched $marked]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 192 "$added cells added, $moved moved, [dict size $touched] nets routed again"
check_placement -verbose

# The detailed router goes over the whole die even for a few nets, and in
# the test on an unchanged database it added a marker, so it runs only when
# a net changed.
if {[dict size $touched] == 0} {
  utl::warn FLW 195 "the repair changed nothing, [llength $before] pins stay above the target"
  save_stage 5_3_eco.odb
  file copy -force $routed_spef [file join $build 5_3_eco.spef]
  write_summary $before $before -
  exit
}

# The changed nets alone get new guides from the global router, and the
# other nets keep their detailed wires and guides.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
foreach {layer adjustment} $band_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
dict for {name net} $touched {
  grt::add_net_to_route $net
}
global_route -congestion_iterations 50

# -----------------------------------------------------------------------------
# Detailed route of the changed nets
# -----------------------------------------------------------------------------

# On a routed die the router can stop with DRT-1231 at a pin without an
# access point on a net that was not touched, whose pin the old wires of
# its neighbours now close. Each such pin's net loses its wire too, gets new
# guides, and the route runs again, at most four times.
proc pin_iterm {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set mterm [string range $name [expr {$slash + 1}] end]
  foreach candidate [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm $mterm]
    }
  }
  return NULL
}

set_thread_count 4
for {set round 1} {1} {incr round} {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc [file join $reports 5_3_eco_drc.rpt] \
    -droute_end_iter $route_iterations -verbose 1} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {[llength $pins] == 0 || $round >= 4} {
    utl::error FLW 199 "repair route failed in round $round: $message"
  }
  foreach {- pin} $pins {
    set iterm [pin_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 200 "pin $pin of DRT-1231 not found"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
    grt::add_net_to_route $net
    utl::warn FLW 201 "round $round: $pin has no access point; net [$net getName] is routed again"
  }
  global_route -congestion_iterations 50
}
set drc [drt::detailed_route_num_drvs]
if {$drc > 0} {
  utl::warn FLW 198 "$drc router markers remain after the repair route"
}
check_antennas -report_file [file join $reports 5_3_antennas.rpt]
if {![design_is_routed]} {
  utl::error FLW 193 "the design has unrouted nets after the repair"
}
global_connect
check_supply_pins
save_stage 5_3_eco.odb

# -----------------------------------------------------------------------------
# Extracted timing after the repair
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $build 5_3_eco.spef]
write_spef $spef
read_extracted $spef

set after [slow_pins $target]
utl::info FLW 194 [format "%d pins above %.0f ps at SS after the repair" [llength $after] $target]
foreach entry [lrange $after 0 9] {
  puts [format "  %-40s %6.1f ps" {*}$entry]
}
report_check_types -max_slew -max_capacitance -violators
if {[info exists eco_hold_margin]} {
  utl::info FLW 330 [format "worst hold %.1f ps at SS and %.1f ps at FF after the repair" \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}
write_summary $before $after $drc
