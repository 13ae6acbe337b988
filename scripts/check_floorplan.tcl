# =============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan plan
# =============================================================================

set root     [file normalize [file join [file dirname [info script]] ..]]
set level    $::env(LEVEL)
set build    [file normalize $::env(BUILD_DIR)]
set database [file join $build $::env(CHECK_DB)]
source [file join $root flow pnr $level.tcl]
read_db $database

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set failures 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc item {name passed detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Bounding box of an instance's signal pins whose names match a pattern
proc pin_box {inst pattern} {
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || ![string match $pattern [$mterm getName]]} {
      continue
    }
    lassign [box_of $iterm] a b c d
    set x0 [expr {min($x0, $a)}]; set y0 [expr {min($y0, $b)}]
    set x1 [expr {max($x1, $c)}]; set y1 [expr {max($y1, $d)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Edge of a box that a smaller box inside it touches
proc facing_edge {outer inner} {
  lassign $outer x0 y0 x1 y1
  lassign $inner a b c d
  set gaps [list west [expr {$a - $x0}] east [expr {$x1 - $c}] \
                 south [expr {$b - $y0}] north [expr {$y1 - $d}]]
  set best {}
  foreach {edge gap} $gaps {
    if {$best eq "" || $gap < [dict get $gaps $best]} {
      set best $edge
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Plan targets
# -----------------------------------------------------------------------------

# Pin rules: ports, edge, lowest and highest fraction of the edge (west to
# east, south to north), or the instance that the pins must lie within.
set plans {
  qfm_bank {
    utilization {54 56}
    chains 4
    pins {
      {{in_* ord_* cfg_* stat_* scan_* clk rst} north 0.0 1.0}
      {{cand_*} east 0.0 0.5}
    }
  }
  qfm_merge {
    utilization {51 53}
    chains 4
    pins {
      {{cand0_* cand1_*} west 0.0 1.0}
      {{cand2_* cand3_*} east 0.0 1.0}
      {{own_* cfg_* stat_* clk rst scan_*} north 0.0 1.0}
      {{disp_*} south 0.0 1.0}
    }
  }
  qfm_top {
    utilization {}
    chains 3
    partition_chains 20
    pins {
      {{clk rast_*} north u_merge}
      {{disp_*} south u_merge}
      {{exp_*} east 0.0 1.0}
      {{ring_* scan_* rst_n ring_rst_n scan_en test_mode} west 0.0 1.0}
    }
  }
}
set plan [dict get $plans $level]

lassign [box_of $block] die_x0 die_y0 die_x1 die_y1
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
puts "check $level on [file tail $database]"

# -----------------------------------------------------------------------------
# Utilization: cells, taps and macros over the core
# -----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
lassign $core_box cx0 cy0 cx1 cy1
set utilization [expr {100.0 * $cell_area / (($cx1 - $cx0) * ($cy1 - $cy0))}]
if {[dict get $plan utilization] eq ""} {
  item utilization 1 [format "%.1f%% (no bound in the plan)" $utilization]
} else {
  lassign [dict get $plan utilization] low high
  item utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (plan %s to %s%%)" $utilization $low $high]
}

# -----------------------------------------------------------------------------
# Macros: legal, keep-outs and halos
# -----------------------------------------------------------------------------

set macros [instances_of $macro_masters]
item macro_count [expr {[llength $macros] == $macro_count}] "[llength $macros] of $macro_count"

set illegal {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || $x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_of $other] a b c d
    if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} {
      lappend illegal "[$inst getName]/[$other getName]"
    }
  }
}
item macro_legal [expr {[llength $illegal] == 0}] \
  [expr {[llength $illegal] ? "outside, unfixed or overlapping: $illegal" : "inside the die, fixed, no overlap"}]

lassign $macro_halo halo_x halo_y
set short {}
set crowded {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $halo_x - 1e-3 || [um [$halo yMin]] < $halo_y - 1e-3} {
    lappend short [$inst getName]
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set x0 [expr {$x0 - $halo_x + 0.01}]; set x1 [expr {$x1 + $halo_x - 0.01}]
  set y0 [expr {$y0 - $halo_y + 0.01}]; set y1 [expr {$y1 + $halo_y - 0.01}]
  foreach row [$block getRows] {
    lassign [box_of $row] a b c d
    if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} {
      lappend crowded [$inst getName]
      break
    }
  }
}
item halos [expr {[llength $short] == 0 && [llength $crowded] == 0}] \
  [format "%.2f by %.2f um, short %s, rows inside %s" $halo_x $halo_y \
    [expr {[llength $short] ? $short : "none"}] [expr {[llength $crowded] ? $crowded : "none"}]]

# -----------------------------------------------------------------------------
# Macro arrangement of the level
# -----------------------------------------------------------------------------

if {$level eq "qfm_bank"} {
  set payloads [instances_of $payload_master]
  set tags     [instances_of $tag_master]

  set wrong {}
  foreach inst [concat $payloads $tags] {
    set edge [facing_edge [box_of $inst] [pin_box $inst *]]
    if {$edge ne "east"} {
      lappend wrong "[$inst getName] $edge ([$inst getOrient])"
    }
  }
  item macro_pins_east [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "facing elsewhere: $wrong" : "all [llength [concat $payloads $tags]] face east"}]

  set payload_x0 {}; set payload_x1 {}; set tag_x0 {}; set payload_y {}; set tag_y {}
  foreach inst $payloads {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend payload_x0 $x0; lappend payload_x1 $x1; lappend payload_y [expr {($y0 + $y1) / 2}]
  }
  foreach inst $tags {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend tag_x0 $x0; lappend tag_y [expr {($y0 + $y1) / 2}]
  }
  set stacked [expr {[llength [lsort -unique $payload_x0]] == 1 && [llength [lsort -unique $tag_x0]] == 1}]
  set outer   [expr {abs([lindex $payload_x0 0] - $cx0) < 0.01}]
  set gap     [expr {[tcl::mathfunc::min {*}$tag_x0] - [tcl::mathfunc::max {*}$payload_x1]}]
  set north   [expr {[tcl::mathfunc::min {*}$tag_y] > [tcl::mathfunc::min {*}$payload_y]}]
  item macro_columns [expr {$stacked && $outer && $north}] \
    "payload stacked at the west edge: [expr {$stacked && $outer}], tags toward the north: $north"
  item column_channel [expr {$gap >= 5.0}] [format "%.3f um between the columns (at least 5)" $gap]

  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_of $blockage] a b c d
    if {![$blockage isSoft] && $a <= [tcl::mathfunc::max {*}$payload_x1] + 0.01
        && $c >= [tcl::mathfunc::min {*}$tag_x0] - 0.01} {
      set covered 1
    }
  }
  item channel_keepout $covered "placement blockage across the column channel"
}

if {$level eq "qfm_merge"} {
  set owner [lindex [instances_of $owner_master] 0]
  lassign [box_of $owner] x0 y0 x1 y1
  set north_east [expr {($x0 + $x1) / 2 > ($cx0 + $cx1) / 2 && ($y0 + $y1) / 2 > ($cy0 + $cy1) / 2}]
  set edge [facing_edge [box_of $owner] [pin_box $owner *]]
  item owner_macro [expr {$north_east && $edge eq "west"}] \
    "north-east: $north_east, pins facing $edge ([$owner getOrient])"
}

if {$level eq "qfm_top"} {
  set placed {}
  foreach name $partition_row {
    set inst [$block findInst $name]
    lappend placed [list $name {*}[box_of $inst]]
  }
  set order [lmap entry [lsort -real -index 1 $placed] {lindex $entry 0}]
  set heights [lsort -unique [lmap entry $placed {format %.3f [expr {[lindex $entry 4] - [lindex $entry 2]}]}]]
  set rows [lsort -unique [lmap entry $placed {format %.3f [lindex $entry 2]}]]
  item partition_row [expr {$order eq $partition_row && [llength $heights] == 1 && [llength $rows] == 1}] \
    "west to east: $order, heights $heights, bottoms $rows"

  set widths {}
  set sorted [lsort -real -index 1 $placed]
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    lappend widths [format %.3f [expr {[lindex $sorted $index 1] - [lindex $sorted $index-1 3]}]]
  }
  item channels [expr {[tcl::mathfunc::max {*}$widths] <= 12.0 && [tcl::mathfunc::min {*}$widths] > 0}] \
    "$widths um (at most 12)"

  set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  item aspect [expr {abs($aspect - 4.0) <= 0.01}] [format "%.4f (4.00 within 0.01)" $aspect]

  set merge_box [box_of [$block findInst u_merge]]
  set merge_x [expr {([lindex $merge_box 0] + [lindex $merge_box 2]) / 2}]
  set wrong {}
  foreach name $partition_row {
    if {$name eq "u_merge"} {
      continue
    }
    set inst [$block findInst $name]
    set edge [facing_edge [box_of $inst] [pin_box $inst cand_*]]
    set inst_x [expr {([lindex [box_of $inst] 0] + [lindex [box_of $inst] 2]) / 2}]
    set toward [expr {$inst_x < $merge_x ? "east" : "west"}]
    set mirror [expr {[lsearch -exact $mirrored $name] >= 0 ? "MY" : "R0"}]
    if {$edge ne $toward || [$inst getOrient] ne $mirror} {
      lappend wrong "$name faces $edge ([$inst getOrient])"
    }
  }
  item candidates_face_merge [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? $wrong : "every bank's cand_ pins face u_merge, east pair MY"}]
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

set checked {}
foreach rule [dict get $plan pins] {
  set patterns [lindex $rule 0]
  set edge     [lindex $rule 1]
  if {[llength $rule] == 3} {
    lassign [box_of [$block findInst [lindex $rule 2]]] a b c d
    set span [expr {$edge in {north south} ? [list $a $c] : [list $b $d]}]
    set where "within [lindex $rule 2]"
  } else {
    lassign [lrange $rule 2 3] low high
    set length [expr {$edge in {north south} ? $die_x1 - $die_x0 : $die_y1 - $die_y0}]
    set origin [expr {$edge in {north south} ? $die_x0 : $die_y0}]
    set span [list [expr {$origin + $low * $length}] [expr {$origin + $high * $length}]]
    set where [format "%.2f to %.2f of the edge" $low $high]
  }
  set count 0
  set stray {}
  foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND} || [lsearch -exact $checked $name] >= 0} {
      continue
    }
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} {
      continue
    }
    lappend checked $name
    incr count
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend stray "$name unplaced"
      continue
    }
    lassign [box_of [lindex $pins 0]] a b c d
    set on_edge [dict get [list north [expr {abs($d - $die_y1) < 0.01}] south [expr {abs($b - $die_y0) < 0.01}] \
                               east [expr {abs($c - $die_x1) < 0.01}] west [expr {abs($a - $die_x0) < 0.01}]] $edge]
    set along [expr {$edge in {north south} ? ($a + $c) / 2 : ($b + $d) / 2}]
    if {!$on_edge || $along < [lindex $span 0] - 0.05 || $along > [lindex $span 1] + 0.05} {
      lappend stray $name
    }
  }
  item "pins $edge" [expr {$count > 0 && [llength $stray] == 0}] \
    "$count of $patterns, $where[expr {[llength $stray] ? ", misplaced: [lrange $stray 0 5]" : ""}]"
}

set unplanned {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $checked $name] < 0} {
    lappend unplanned $name
  }
}
item pins_planned [expr {[llength $unplanned] == 0}] \
  [expr {[llength $unplanned] ? "ports outside the plan: [lrange $unplanned 0 5]" : "every port has a planned edge"}]

# -----------------------------------------------------------------------------
# Routing layers against the locked limits
# -----------------------------------------------------------------------------

set limits [open [file join $root signoff $level.limits.toml]]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer
set top_level    [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]

set setting_level [[$tech findLayer [lindex $routing_layers 1]] getRoutingLevel]
item routing_layers [expr {$setting_level <= $top_level && [$block getMaxRoutingLayer] <= $top_level}] \
  "settings [join $routing_layers -], database to level [$block getMaxRoutingLayer], limit $top_layer"

set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set high_straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        lappend high_straps [$layer getName]
      }
    }
  }
}
item pin_layers [expr {[llength $high_pins] == 0 && $supply_layers eq $top_supply_layer}] \
  "signal pins above $top_layer: [llength $high_pins], supply pins on $supply_layers"
item supply_layers [expr {[llength $high_straps] == 0}] \
  "grid shapes above $top_supply_layer: [llength [lsort -unique $high_straps]] layers"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The test mode gates on the chain ends and partition links
proc from_test_mode {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "test_mode"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc test_mode_gate {iterm} {
  set inst [$iterm getInst]
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
  return [from_test_mode [[$inst findITerm $other] getNet]]
}

# Loads reached from a net through buffers, inverters, lockup latches and
# test mode gates
proc scan_hops {net} {
  set hops {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend hops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[$inst isBlock] && [string match scan_in* $pin]} {
        lappend hops [list block [$inst getName]/$pin]
      } elseif {[string match SDF* $master] && $pin eq "SI"} {
        lappend hops [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB|DLL)} $master] || [test_mode_gate $iterm]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $hops
}

set chains 0
set empty 0
set broken {}
set exported 0
set flops_on_chains 0
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} {
    lappend scan_inputs [$bterm getName]
  }
}
foreach name [lsort -dictionary $scan_inputs] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set length 0
  set state walking
  while {$state eq "walking"} {
    set hops [scan_hops $net]
    set flops [lsearch -all -inline -index 0 $hops flop]
    if {[llength [lsearch -all -inline -index 0 $hops block]] > 0 && $length == 0} {
      set state block
    } elseif {[llength $flops] == 1} {
      incr length
      set flop [lindex $flops 0 1]
      set net "NULL"
      foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$length > 100000} {
        set state loop
      }
    } elseif {[llength [lsearch -all -inline -index 0 $hops port]] > 0} {
      set state done
    } else {
      set state broken
    }
  }
  switch $state {
    block  { incr exported }
    done   { incr chains; incr flops_on_chains $length; if {$length == 0} { incr empty } }
    default { lappend broken "[$bterm getName] after $length flops" }
  }
}

set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDF*]]
set expected [dict get $plan chains]
item scan_chains [expr {$chains == $expected && $empty == 0 && [llength $broken] == 0}] \
  "$chains of $expected stitched, $empty empty[expr {[llength $broken] ? ", broken: $broken" : ""}]"
item scan_flops [expr {$flops_on_chains == $scan_flops && $scan_flops > 0}] \
  "$flops_on_chains of $scan_flops scan flops on the chains"
if {[dict exists $plan partition_chains]} {
  set wanted [dict get $plan partition_chains]
  item partition_chains [expr {$exported == $wanted}] "$exported of $wanted scan_in ports reach a partition"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
  puts "CHECK FAIL ($failures items)"
  exit 1
}
puts "CHECK PASS"
