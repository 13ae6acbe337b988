# =============================================================================
# top_cts.tcl : top level clock trees and timing repair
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

load_stage 3_4_dplace.odb
set_dont_use $dont_use
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $clock_buffer]

# -----------------------------------------------------------------------------
# Port buffers at partition pins
# -----------------------------------------------------------------------------

# Placement buffers every port that meets logic, but leaves partition pins
# alone, and disp_ then runs from u_merge straight to the die edge. Such a
# port gets its buffer here, which the disp_ budget already counts.
set port_master [[ord::get_db] findMaster $port_buffer]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set partition_pins 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      incr partition_pins
    } elseif {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      incr buffered
    }
  }
  if {$partition_pins == 0 || $buffered > 0} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_master ${name}_port_buffer]
  set inner [odb::dbNet_create $block ${name}_port]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
utl::info FLW 175 "$port_buffers ports at partition pins buffered"

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------

# Mean, earliest and latest arrival in ps at the top's own registers of a
# clock, at one corner. Partition pins are no registers here.
proc register_arrivals {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    lappend times [expr {1e12 * [dict get $corners $corner]}]
  }
  set times [lsort -real $times]
  return [list [expr {1e12 * [dict get $means $corner]}] [lindex $times 0] [lindex $times end]]
}

# Arrival in ps of the clock's rising edge at a pin, midway between early
# and late
proc pin_arrival {pin_name clock corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  return [expr {1e12 * [dict get $arrivals $clock $corner]}]
}

# Internal clock latency of a partition from its timing view: the midpoint
# of the min and max clock tree paths of its clock pin, rising edge.
proc view_latency {partition corner} {
  global build
  set file [open [file join [file dirname $build] $partition ${partition}_$corner.lib]]
  set text [read $file]
  close $file
  set latency {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" \
          $text -> value]} {
      utl::error FLW 171 "${partition}_$corner.lib has no $type on its clock pin"
    }
    lappend latency $value
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
}

# -----------------------------------------------------------------------------
# Stage report
# -----------------------------------------------------------------------------

proc report_stage {stage overflow drc} {
  global build design branches
  set reports [file join $build reports]
  file mkdir $reports
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file join $reports ${stage}_setup.rpt]
  report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 > [file join $reports ${stage}_hold_slow.rpt]
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > [file join $reports ${stage}_hold_fast.rpt]

  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match FILLER* [$master getName]]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set summary [dict create \
    level          $design \
    stage          $stage \
    wns_ps         [format %.1f [expr {min(0.0, [sta::worst_slack -max -corner slow])}]] \
    tns_ps         [format %.1f [sta::total_negative_slack -max -corner slow]] \
    setup_ps       [format %.1f [sta::worst_slack -max -corner slow]] \
    hold_ps        [format %.1f [sta::worst_slack -min -corner slow]] \
    hold_fast_ps   [format %.1f [sta::worst_slack -min -corner fast]] \
    overflow       $overflow \
    drc            $drc \
    area_um2       [format %.1f $area]]

  # Register trees, and each partition pin with the latency inside it
  foreach corner {slow fast} {
    foreach clock {clk ring_clk} {
      lassign [register_arrivals $clock $corner] mean earliest latest
      dict set summary ${clock}_$corner [format "mean %.1f min %.1f max %.1f ps" $mean $earliest $latest]
    }
    dict for {name branch} $branches {
      if {[dict get $branch kind] eq "partition"} {
        set pin [dict get $branch pin]
        set arrival [pin_arrival $pin clk $corner]
        set inside [view_latency [dict get $branch partition] $corner]
        dict set summary [file dirname $pin]_$corner \
          [format "pin %.1f inside %.1f ps" $arrival [expr {$arrival + $inside}]]
      }
    }
  }

  set file [open [file join $reports ${stage}_summary.txt] w]
  dict for {key value} $summary {
    puts $file [format "%-14s %s" $key $value]
    puts [format "%-14s %s" $key $value]
  }
  close $file
}

# -----------------------------------------------------------------------------
# Spine helpers
# -----------------------------------------------------------------------------

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A clock buffer between a load pin and the net that drove it
proc insert_stage {iterm name x y} {
  global block buffer_master
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set branch [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $branch setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffers at most spine_step apart along the band from x0 to the load, the
# last one above the load. Returns the last buffer.
proc build_chain {iterm x0 prefix} {
  global spine_step spine_y
  lassign [pin_centre $iterm] x1
  set stages [expr {max(1, int(ceil(abs($x1 - $x0) / $spine_step)))}]
  set load $iterm
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / $stages}]
    set buffer [insert_stage $load ${prefix}_$stage $x $spine_y]
    if {$stage == $stages} {
      set last $buffer
    }
    set load [$buffer findITerm A]
  }
  return $last
}

# Delay stages in front of a branch's last buffer
proc pad_branch {branch count} {
  global padding
  set last [dict get $branch last]
  lassign [$last getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    incr padding
    insert_stage [$last findITerm A] clkbuf_pad_$padding [um $x] [um $y]
  }
}

# Arrival in ps at the slow corner of every branch: the mean over a
# register group, or a partition pin plus the latency inside the partition
proc branch_arrivals {clock} {
  global branches register_branch
  set sums {}
  lassign [::clock_arrival::measure $clock] clock_name pins means
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $register_branch $inst]} {
      dict lappend sums [dict get $register_branch $inst] [expr {1e12 * [dict get $corners slow]}]
    }
  }
  set arrivals {}
  dict for {name branch} $branches {
    if {[dict get $branch clock] ne $clock} {
      continue
    }
    if {[dict get $branch kind] eq "partition"} {
      set pin [dict get $branch pin]
      set arrival [expr {[pin_arrival $pin $clock slow] + [dict get $branch inside]}]
    } elseif {[dict exists $sums $name]} {
      set times [dict get $sums $name]
      set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    } else {
      continue
    }
    dict set arrivals $name $arrival
  }
  return $arrivals
}

# Every branch of a clock is padded up to the latest one, with whole stages
# that never pass it. The stage delay is taken from each round's result.
proc balance_branches {clock} {
  global branches stage_delay
  set added {}
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set arrivals [branch_arrivals $clock]
    set steps {}
    dict for {name count} $added {
      lappend steps [expr {([dict get $arrivals $name] - [dict get $previous $name]) / $count}]
    }
    if {[llength $steps] > 0} {
      set stage_delay [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    }
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    set added {}
    dict for {name arrival} $arrivals {
      set count [expr {int(floor(($target - $arrival) / $stage_delay))}]
      if {$count > 0} {
        pad_branch [dict get $branches $name] $count
        dict set added $name $count
      }
    }
    set previous $arrivals
    utl::info FLW 173 [format "%s round %d: target %.1f ps, spread %.1f ps, stage %.1f ps, %d stages added" \
      $clock $round $target $spread $stage_delay [tcl::mathop::+ 0 {*}[dict values $added]]]
    if {[dict size $added] == 0} {
      break
    }
  }
}

# -----------------------------------------------------------------------------
# Clock spines
# -----------------------------------------------------------------------------

# The tree builder's H-tree assumes a square sink region. On this strip it
# placed branch points outside the die and left 120 ps between neighbouring
# flops. Each clock therefore gets a spine along the north band: a root
# buffer at its pin, a chain of buffers to a tap for each group of registers
# and to each partition clock pin, and a tree from the tree builder below
# each tap only.
set spine_y [expr {[lindex $die_area 3] - $band_height / 2}]
set core [$block getCoreArea]
set padding 0
set branches {}
set register_branch {}
set tap_nets {}

foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set registers {}
  set partition_pins {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lappend partition_pins $iterm
    } else {
      lappend registers [list [lindex [pin_centre $iterm] 0] $iterm]
    }
  }
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }

  # Root buffer at the pin, and a second one that leads the register side
  set pin_box [$port getBBox]
  set root_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set root_x [expr {min(max($root_x, [um [$core xMin]] + 1.0), [um [$core xMax]] - 2.0)}]
  set root_net [odb::dbNet_create $block clknet_root_$clock]
  set register_net [odb::dbNet_create $block clknet_registers_$clock]
  foreach {name input output} [list clkbuf_root_$clock $port_net $root_net \
                                    clkbuf_registers_$clock $root_net $register_net] {
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $output setSigType CLOCK
    $buffer setLocation [dbu $root_x] [dbu $spine_y]
    $buffer setPlacementStatus PLACED
  }
  dict set register_roots $clock $buffer

  # Register groups along x, each with a tap at its centre
  set groups {}
  set group {}
  foreach register [lsort -real -index 0 $registers] {
    if {[llength $group] > 0 && [lindex $register 0] - [lindex $group 0 0] > $spine_group_width} {
      lappend groups $group
      set group {}
    }
    lappend group $register
  }
  lappend groups $group

  set index 0
  foreach group $groups {
    set name ${clock}_$index
    set tap_net [odb::dbNet_create $block clknet_tap_$name]
    $tap_net setSigType CLOCK
    set x 0.0
    set y 0.0
    foreach register $group {
      set iterm [lindex $register 1]
      lassign [pin_centre $iterm] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      $iterm connect $tap_net
      dict set register_branch [$iterm getInst] $name
    }
    set tap [odb::dbInst_create $block $buffer_master clkbuf_tap_$name]
    [$tap findITerm A] connect $register_net
    [$tap findITerm Y] connect $tap_net
    $tap setLocation [dbu [expr {$x / [llength $group]}]] [dbu [expr {$y / [llength $group]}]]
    $tap setPlacementStatus PLACED
    build_chain [$tap findITerm A] $root_x clkbuf_spine_$name
    dict set branches $name [dict create clock $clock kind registers last $tap]
    lappend tap_nets [$tap_net getName]
    incr index
  }

  foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set name ${clock}_[$inst getName]
    $iterm connect $root_net
    set last [build_chain $iterm $root_x clkbuf_spine_$name]
    set partition [[$inst getMaster] getName]
    dict set branches $name [dict create clock $clock kind partition last $last partition $partition \
      pin [$inst getName]/[[$iterm getMTerm] getName] inside [view_latency $partition slow]]
  }
  utl::info FLW 172 "$clock: [llength $groups] register groups, [llength $partition_pins] partition pins"
}

# -----------------------------------------------------------------------------
# Trees below the taps
# -----------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters
clock_tree_synthesis -clk_nets $tap_nets -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable

# -----------------------------------------------------------------------------
# Branch balance
# -----------------------------------------------------------------------------

# The register side of clk is delayed as a whole first, so that its groups
# reach the partition flops' latency, then every branch is padded.
foreach clock {clk ring_clk} {
  estimate_parasitics -placement
  set arrivals [branch_arrivals $clock]
  set registers {}
  set partitions {}
  dict for {name arrival} $arrivals {
    if {[dict get $branches $name kind] eq "partition"} {
      lappend partitions $arrival
    } else {
      lappend registers $arrival
    }
  }
  if {[llength $partitions] > 0} {
    set lag [expr {[tcl::mathfunc::max {*}$partitions] - [tcl::mathfunc::max {*}$registers]}]
    set count [expr {int(floor($lag / $stage_delay))}]
    if {$count > 0} {
      pad_branch [dict create last [dict get $register_roots $clock]] $count
    }
    utl::info FLW 174 [format "%s: registers %.1f ps ahead of the partitions, %d common stages" \
      $clock $lag $count]
  }
  balance_branches $clock
}

detailed_placement
foreach clock {clk ring_clk} {
  balance_branches $clock
}
detailed_placement

# -----------------------------------------------------------------------------
# Constraints with the tree
# -----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_checked_sdc $sdc_file

estimate_parasitics -placement
report_clock_skew -corner slow
report_clock_skew -corner fast
report_stage 4_0_tree - -

# -----------------------------------------------------------------------------
# Band repeaters
# -----------------------------------------------------------------------------

# A net between two partitions that are not neighbours, such as a candidate
# bus of u_bank0 or u_bank3, climbs its channel to a band, passes the
# partitions between along the band and leaves it up or down the far channel.
# The straight line that repair_design estimates is half that path, so in the
# first full pass it left the buffers in the channels and the nets between
# them at 200 um. Each such net gets a repeater where its path meets the band
# at both channels, in the band that makes the path shorter, one in front of
# the driving pin, and more along any piece longer than bus_repeater_step.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend partition_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set partition_boxes [lsort -real -index 0 $partition_boxes]
set row_y0 [tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 1}]]
set row_y1 [tcl::mathfunc::min {*}[lmap box $partition_boxes {lindex $box 3}]]
set bands [dict create \
  south [list [um [$core yMin]] [tcl::mathfunc::min {*}[lmap box $partition_boxes {lindex $box 1}]]] \
  north [list [tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 3}]] [um [$core yMax]]]]
set band_y {}
dict for {band span} $bands {
  dict set band_y $band [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
}

# The grid's M7 straps as x spans. Their via stacks down to the M2 rails
# fill the lower layers at every row, so the repeaters stand clear of them.
set strap_spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend strap_spans [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
  }
}

# Column of the channel that a side-edge pin at x faces, at least a micron
# inside it and as far as it can be from every M7 strap
proc channel_column {x} {
  global partition_boxes strap_spans channel_columns
  foreach west [lrange $partition_boxes 0 end-1] east [lrange $partition_boxes 1 end] {
    set x0 [lindex $west 2]
    set x1 [lindex $east 0]
    if {$x <= $x0 - 0.5 || $x >= $x1 + 0.5} {
      continue
    }
    if {[dict exists $channel_columns $x0]} {
      return [dict get $channel_columns $x0]
    }
    set best [expr {($x0 + $x1) / 2}]
    set best_clearance -1.0
    for {set column [expr {$x0 + 1.0}]} {$column <= $x1 - 1.0} {set column [expr {$column + 0.1}]} {
      set clearance 1e9
      foreach span $strap_spans {
        lassign $span low high
        set clearance [expr {min($clearance, max(0.0, $low - $column, $column - $high))}]
      }
      if {$clearance > $best_clearance + 1e-6} {
        set best $column
        set best_clearance $clearance
      }
    }
    dict set channel_columns $x0 $best
    return $best
  }
  return {}
}
set channel_columns {}

# Point at a distance along a path of corner points
proc path_point {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $to eq [lindex $points end]} {
      set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# Partition scan output that drives a pin through a run of top buffers, or
# nothing. The run is followed back from the driving pin.
proc scan_output_source {driver} {
  for {set step 0} {$step < 64} {incr step} {
    set inst [$driver getInst]
    if {[$inst isBlock]} {
      return [expr {[string match scan_out* [[$driver getMTerm] getName]] ? $driver : ""}]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
  }
  return ""
}

# Every two-pin net with a partition between its pins: the partition-to-
# partition buses, and the links of a partition's scan output that
# placement buffered in the channels on both sides of another partition,
# such as u_bank2's on their way west past u_merge. In the closure pass
# those links were left alone for their 500 ps func budget; routed at
# 212.9 um against 134.3 um of half perimeter, two of them broke the slew
# limit (350.1 ps at SS). The top holds scan_out at 0 outside test mode,
# which takes these links out of func timing, so they get band repeaters
# too. The scan input links keep their func budget and are left alone.
set bus_nets {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[$net getSigType] ne "SIGNAL" || [llength $iterms] != 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  lassign $iterms first second
  if {![$first isOutputSignal] && ![$second isOutputSignal]} {
    continue
  }
  set driver [expr {[$first isOutputSignal] ? $first : $second}]
  if {!([[$first getInst] isBlock] && [[$second getInst] isBlock]) &&
      [scan_output_source $driver] eq ""} {
    continue
  }
  set load   [expr {$driver eq $first ? $second : $first}]
  lassign [pin_centre $driver] x0 y0
  lassign [pin_centre $load] x1 y1
  set between 0
  foreach box $partition_boxes {
    if {[lindex $box 0] > min($x0, $x1) && [lindex $box 2] < max($x0, $x1)} {
      incr between
    }
  }
  set channel0 [channel_column $x0]
  set channel1 [channel_column $x1]
  if {$between == 0 || $channel0 eq "" || $channel1 eq "" ||
      min($y0, $y1) < $row_y0 || max($y0, $y1) > $row_y1} {
    continue
  }
  set climb_north [expr {2 * [dict get $band_y north] - $y0 - $y1}]
  set climb_south [expr {$y0 + $y1 - 2 * [dict get $band_y south]}]
  set band [expr {$climb_north < $climb_south ? "north" : "south"}]
  lappend bus_nets [list $net $driver $load $band $x0 $y0 $channel0 $x1 $y1 $channel1]
}

# The repeaters at one corner are spread over the rows of the band in the
# order of their pins, a row apart, and the legalizer places them from there.
set row_height 0.27
set bus_master [[ord::get_db] findMaster $bus_repeater]
set repeaters 0
set corner_rank {}
foreach entry [lsort -real -index 5 $bus_nets] {
  lassign $entry net driver load band x0 y0 channel0 x1 y1 channel1
  dict incr corner_rank $band,$channel0
  set rank [dict get $corner_rank $band,$channel0]
  lassign [dict get $bands $band] band_y0 band_y1
  set rows [expr {int(($band_y1 - $band_y0) / $row_height) - 4}]
  set offset [expr {($rank % $rows - $rows / 2.0) * $row_height}]
  set corner_y [expr {[dict get $band_y $band] + ($band eq "north" ? -$offset : $offset)}]
  set path [list [list $x0 $y0] [list $channel0 $y0] [list $channel0 $corner_y] \
                 [list $channel1 $corner_y] [list $channel1 $y1] [list $x1 $y1]]

  # Distances along the path of the repeater in front of the driving pin,
  # which drives 10 fF at most within the limit, of the two corners, and of
  # the pieces between
  set launch  [expr {abs($channel0 - $x0)}]
  set length0 [expr {$launch + abs($corner_y - $y0)}]
  set length1 [expr {$length0 + abs($channel1 - $channel0)}]
  set total   [expr {$length1 + abs($y1 - $corner_y) + abs($x1 - $channel1)}]
  # A top cell in a channel drives the band path itself; a partition's
  # output pin gets a repeater at the channel first.
  if {[[$driver getInst] isBlock]} {
    set stops [list $launch]
    set start $launch
  } else {
    set stops {}
    set start 0.0
  }
  foreach stop [list $length0 $length1 $total] {
    set pieces [expr {max(1, int(ceil(($stop - $start) / $bus_repeater_step)))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
      lappend stops [expr {$start + ($stop - $start) * $piece / $pieces}]
    }
    set start $stop
  }
  set stops [lrange $stops 0 end-1]

  # The chain is built from the load back to the driver. A net must not be
  # named as a cell, or a SPEF reader takes its nodes for the cell's pins.
  set prefix [string map {[ _ ] {} / _} [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set sink $load
  set index [llength $stops]
  foreach stop [lreverse $stops] {
    lassign [path_point $path $stop] x y
    set upstream [$sink getNet]
    set buffer [odb::dbInst_create $block $bus_master ${prefix}_repeater_$index]
    set downstream [odb::dbNet_create $block ${prefix}_band_$index]
    $sink disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $downstream
    $sink connect $downstream
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    set sink [$buffer findITerm A]
    incr index -1
    incr repeaters
  }
}
utl::info FLW 177 "[llength $bus_nets] nets pass a partition, $repeaters band repeaters added"
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The scan nets of u_bank2 and u_bank3 and the candidate buses cross up to
# 500 um of band, on buffers from placement 100 to 130 um apart that timing
# repair did not replace. Without the split the scan ports of u_bank3 missed
# setup by 85 ps at global route, with it by 4 ps. A buffer that lands in a
# channel drives a net that must climb to a band to pass the next partition,
# about twice the length estimated here, so the slew margin is wide.
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin 10

# Routed, the long scan nets came out up to twice the global route's length
# and slew, and their buffers from placement were still x3 to x6. Every
# buffer that drives a net longer than long_net_length gets the x12 drive.
set long_nets 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavor] ||
      $drive >= 12} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$length > $long_net_length} {
    $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavor]
    incr long_nets
  }
}
utl::info FLW 176 "$long_nets drivers of long nets set to x12"
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins
estimate_parasitics -placement
report_stage 4_1_cts - -

save_stage 4_1_cts.odb
