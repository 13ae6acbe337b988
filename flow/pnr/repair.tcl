# =============================================================================
# repair.tcl : slew, capacitance and fanout repair
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
load_stage 3_2_scan.odb

set_dont_use $dont_use

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# Loads of a net split into groups of at most size, by halving the longer side
proc load_groups {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 $half-1] $size] \
                 [load_groups [lrange $sorted $half end] $size]]
}

# Balanced tree over the loads of a net, with a buffer master and a group
# size for each level, the last pair repeated up to the root
proc buffer_tree {net_name masters sizes} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock]} {
      lappend loads $iterm
    }
  }
  set level 0
  set count 0
  while {[llength $loads] > [lindex $sizes end]} {
    set size [lindex $sizes [expr {min($level, [llength $sizes] - 1)}]]
    set points {}
    foreach iterm $loads {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set loads {}
    set index 0
    foreach group [load_groups $points $size] {
      set name ${net_name}_tree_${level}_$index
      set branch [odb::dbNet_create $block $name]
      set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
      set x 0; set y 0
      foreach point $group {
        lassign $point px py iterm
        $iterm disconnect
        $iterm connect $branch
        set x [expr {$x + $px}]; set y [expr {$y + $py}]
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend loads [$buffer findITerm A]
      incr index
      incr count
    }
    incr level
  }
  return $count
}

# Buffers below a net are removed and their loads joined to the net again
proc flatten_buffers {net_name} {
  set block [ord::get_db_block]
  set root [$block findNet $net_name]
  set queue [list $root]
  set leaves {}
  set removed 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        lappend queue $output
        odb::dbInst_destroy $inst
        incr removed
      } else {
        lappend leaves $iterm
      }
    }
    if {$net ne $root} {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $leaves {
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  return $removed
}

# repair_design buffers a net of several thousand loads as a chain along its
# Steiner tree, about 50 buffers deep on scan_en, which misses the port budget
# by 1.5 ns. The chain left by global placement is removed and a tree is
# built instead, groups of 24 nearby loads at the flops and of 4 above them,
# so that the root drives a few buffers near the middle of their quarters.
# Partition pins stay on the root, which repair_design buffers along the row.
set removed [flatten_buffers scan_en]
set added [buffer_tree scan_en {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {24 4}]
utl::info FLW 131 "scan_en: $removed placement buffers removed, $added tree buffers added"

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every port meets only buffers, inverters or partitions, so a port that
# meets a flop or a gate gets a buffer at its pin. Hold repair buffers most
# input ports later, but not those with hold slack to spare, such as
# disp_ready into the skid buffer control. The logic moves behind the new
# buffer, and repair_design then sizes the new net.
proc port_buffer {bterm master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set port [string map {[ _ ] {}} [$bterm getName]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_port_buffer]
  set inner [odb::dbNet_create $block ${port}_port]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc buffer_logic_ports {master} {
  set block [ord::get_db_block]
  set clock_ports {clk ring_clk}
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[$inst isBlock] || [regexp {^(BUF|INV)} $cell]} {
        continue
      }
      if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) ||
          ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
        set logic 1
      }
    }
    if {$logic} {
      port_buffer $bterm $master
      incr count
    }
  }
  return $count
}

set port_buffers [buffer_logic_ports BUFx4_ASAP7_75t_L]
utl::info FLW 132 "$port_buffers port buffers added"

# -----------------------------------------------------------------------------
# Slew, capacitance and fanout
# -----------------------------------------------------------------------------

global_connect
estimate_parasitics -placement

# Extracted wires after routing read up to 100 ps slower in slew than the
# placement and global route estimates, on nets of about 100 loads, so the
# repairs keep a margin on the Liberty limit and split such nets. The
# fanout limit is the flow's own, and the constraints set none.
set_max_fanout 24 [current_design]

# Nets into partition pins stay out of this repair (partition_nets in the
# top's settings); the repair at global route holds them.
set links [expr {[llength [info procs partition_nets]] ? [partition_nets] : {}}]
foreach net $links {
  $net setDoNotTouch 1
}
utl::info FLW 133 "[llength $links] nets at partition pins kept out of repair_design"
repair_design -slew_margin 25 -cap_margin 10
foreach net $links {
  $net setDoNotTouch 0
}

# repair_design strings buffers along the die-long scan_en net of the top,
# 350 ps past the partitions' pin budget; repair_timing rebuffers it.
estimate_parasitics -placement
repair_timing -setup
global_connect
check_supply_pins
report_design_area

save_stage 3_3_repair.odb
