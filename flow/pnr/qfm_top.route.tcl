# =============================================================================
# qfm_top.route.tcl : top level clock tree, routing and fill settings
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_buffer        BUFx12f_ASAP7_75t_L
set clock_wire_layer    M5

# Spine along the north band: register groups at most this wide, buffers at
# most this far apart, and the delay of one padding stage at the slow corner.
set spine_group_width   40.0
set spine_step          50.0
set stage_delay         20.0

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

set port_buffer         BUFx4_ASAP7_75t_L
set max_wire_length     150
set slew_margin         50
set long_net_length     100

# Repeaters of the buses that pass a partition. 110 um of M2, the most
# resistive routing layer, gives about 150 ps of slew at SS from a BUFx6f,
# half the limit, since extraction read up to 1.7 times the global route's
# slew on these nets in the first full pass.
set bus_repeater        BUFx6f_ASAP7_75t_R
set bus_repeater_step   110

# Setup is repaired 50 ps clear, because the long scan nets of u_bank3 read
# up to 150 ps slower after detailed routing than at global route.
set setup_margin        50
set hold_margin         5

set hold_cells          {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
                         HB4xp67_ASAP7_75t_R}
set hold_buffer_percent 20

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The finish reads the routed database after the slew repair stage.
set routed_stage        5_3_eco.odb

# M8 and M9 carry only the grid to the bumps.
set signal_layers       {M2 M7}
set clock_layers        {M4 M7}
set layer_adjustment    0.25
set route_iterations    20

# In the bands the first global route put 40% of the long candidate links on
# M2, which has four times the resistance of M6 and carries the cells' own
# wiring. M2 is derated further for the global route, and M4 and M6, which
# no grid strap crosses in the bands, less.
set band_layer_adjustments {M2 0.5 M4 0.1 M6 0.1}

# M7 may pass over a partition but is kept off the column of pins along its
# side edges. Without the keep-out a wire ran down the M7 track 24 nm inside
# u_bank0's edge and dropped onto the M6 pin of another net, a short that 20
# router passes did not remove.
set edge_keepout_layer  M7
set edge_keepout_depth  0.32

# Keep-outs over the pins on the side edges of every partition, made once
# and kept in the database
proc partition_edge_keepouts {layer depth} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer} {
      return
    }
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set inset [dbu $depth]
  set count 0
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set spans {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      foreach side {west east} edge [list [$box xMin] [$box xMax]] \
              pin_edge [list [$pin xMin] [$pin xMax]] {
        if {$pin_edge == $edge} {
          dict lappend spans $side [$pin yMin] [$pin yMax]
        }
      }
    }
    dict for {side ys} $spans {
      set y0 [expr {max([$box yMin], [tcl::mathfunc::min {*}$ys] - $inset)}]
      set y1 [expr {min([$box yMax], [tcl::mathfunc::max {*}$ys] + $inset)}]
      if {$side eq "west"} {
        set x0 [$box xMin]
        set x1 [expr {[$box xMin] + $inset}]
      } else {
        set x0 [expr {[$box xMax] - $inset}]
        set x1 [$box xMax]
      }
      odb::dbObstruction_create $block $tech_layer $x0 $y0 $x1 $y1
      incr count
    }
  }
  utl::info FLW 181 "$count keep-outs on $layer over partition edge pins"
}

# The scan nets of u_bank2 and u_bank3 run up to 500 um along the south band.
# With layers chosen for congestion alone they missed setup by 145 ps after
# the repair at global route. The first global route of the stage is
# therefore made resistance aware, which puts critical nets on the layers of
# least resistance, and it takes the band adjustments above. The keep-outs
# are made first.
proc level_route {} {
  global edge_keepout_layer edge_keepout_depth
  partition_edge_keepouts $edge_keepout_layer $edge_keepout_depth
  rename ::global_route ::congestion_global_route
  proc ::global_route {args} {
    if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
      lappend args -resistance_aware
      foreach {layer adjustment} $::band_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
      }
    }
    ::congestion_global_route {*}$args
  }
}

# -----------------------------------------------------------------------------
# Repair of the routed database
# -----------------------------------------------------------------------------

# Every pin whose extracted slew at SS lies within 10% of the cells' 320 ps
# limit gets a buffer after routing. The slews are extracted, so the margin
# covers no estimate.
set eco_slew_limit      320.0
set eco_slew_margin     10

# -----------------------------------------------------------------------------
# Fill and partition layouts
# -----------------------------------------------------------------------------

set fill_cells          {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                         FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set empty_gds_cells     {fake.*}

set macro_gds {}
foreach partition $partitions {
  lappend macro_gds [file join [file dirname $build] $partition 6_final.gds]
}
