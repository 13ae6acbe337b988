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

# M8 and M9 carry only the grid to the bumps.
set signal_layers       {M2 M7}
set clock_layers        {M4 M7}
set layer_adjustment    0.25
set route_iterations    20

# The scan nets of u_bank2 and u_bank3 run up to 500 um along the south band.
# With layers chosen for congestion alone they missed setup by 145 ps after
# the repair at global route. The first global route of the stage is
# therefore made resistance aware, which puts critical nets on the layers of
# least resistance.
proc level_route {} {
  rename ::global_route ::congestion_global_route
  proc ::global_route {args} {
    if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
      lappend args -resistance_aware
    }
    ::congestion_global_route {*}$args
  }
}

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
