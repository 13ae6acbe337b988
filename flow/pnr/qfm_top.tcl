# =============================================================================
# qfm_top.tcl : top level place-and-route settings
# =============================================================================

set design          qfm_top

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Height: two bands of 14.04 um (52 rows) around the 104.49 um partitions.
# Width: four times the height, which the row of partitions with 10 um
# channels just fills.
set band_height     14.04
set die_area        {0 0 530.28 132.57}
set core_margin     {0.54 0.54}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

set partitions      {qfm_bank qfm_merge}
set partition_row   {u_bank0 u_bank1 u_merge u_bank2 u_bank3}
set mirrored        {u_bank2 u_bank3}
set channel         10.0

# Partition origins are multiples of the M5 pitch, so that the partitions'
# north-edge pins land on top tracks.
set partition_grid  0.048
set macro_halo      {1.08 1.08}
set macro_masters   $partitions
set macro_count     5

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Spans are fractions of the edge, or the instance that the pins line up with.
set north_band      [expr {1.0 - $band_height / [lindex $die_area 3]}]
set pin_groups [list \
  [list north u_merge     {clk rast_*}] \
  [list south u_merge     {disp_*}] \
  [list east  $north_band 0.99 {exp_*}] \
  [list west  $north_band 0.99 {ring_* rst_n ring_rst_n scan_en test_mode}] \
  [list west  0.01 [expr {1.0 - $north_band}] {scan_*}] \
]
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# M8 and M9 carry only the grid, so their straps fill two thirds of each layer
# at the 1.0 um spacing of wide metal. M7 keeps a 10.8 um pitch in the bands
# and channels, where the top routes its signals, and takes the partitions'
# 5.4 um M6 pitch over them. M8 offsets and partition M7 offsets are derived
# from the partitions in top_grid.
set pdn_strap_m7           {width 0.544 spacing 0.32  pitch 10.8 offset 2.7}
set pdn_strap_m7_partition {width 0.544 spacing 0.072 pitch 5.4}
set pdn_strap_m8           {width 1.7   spacing 1.0   pitch 5.4}
set pdn_strap_m9           {width 2.0   spacing 1.0   pitch 6.0  offset 1.0}

# The partition grids keep one row clear at their north and south edges,
# rather than the placement halo, so that the band rows next to a partition
# still get their vias to M7.
set pdn_partition_halo     [list [lindex $macro_halo 0] 0.27 [lindex $macro_halo 0] 0.27]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set routing_layers  {M2 M7}
set place_density   0.60

# Cut pitches keep every via array of the grid at the deck's cut spacing,
# which is wider than the technology LEF's.
proc top_grid {} {
  global pdn_strap_m7 pdn_strap_m7_partition pdn_strap_m8 pdn_strap_m9
  global pdn_partition_halo macro_masters
  set block  [ord::get_db_block]
  set core_y [um [[$block getCoreArea] yMin]]

  # M8 straps leave their 1.0 um gap over the lowest VSS and VDD pin pair of
  # each partition, so that both rails reach the pins through short M7 runs.
  set m8_width   [dict get $pdn_strap_m8 width]
  set m8_spacing [dict get $pdn_strap_m8 spacing]
  set m8_pitch   [dict get $pdn_strap_m8 pitch]
  set m8_offsets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $macro_masters} {
      continue
    }
    set edges {}
    foreach {pin edge} {VSS yMin VDD yMax} {
      set ys {}
      foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            lappend ys [$box $edge]
          }
        }
      }
      lappend edges [tcl::mathfunc::min {*}$ys]
    }
    set pair_centre [expr {[um [[$inst getBBox] yMin]] + [um [tcl::mathop::+ {*}$edges]] / 2.0}]
    set offset [expr {$pair_centre - ($m8_width + $m8_spacing) / 2.0 - $core_y}]
    set offset [expr {$offset - floor($offset / $m8_pitch) * $m8_pitch}]
    lappend m8_offsets [format %.3f $offset]
  }
  if {[llength [lsort -unique $m8_offsets]] != 1} {
    utl::error FLW 125 "partition supply pins do not share one M8 pitch: $m8_offsets"
  }
  dict set pdn_strap_m8 offset [lindex $m8_offsets 0]

  # Bands and channels
  define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  stripe core M7 $pdn_strap_m7
  stripe core M8 $pdn_strap_m8
  stripe core M9 $pdn_strap_m9
  add_pdn_connect -grid core -layers {M1 M2}

  # The stacks from the rails to M7 take one cut on each layer. An array
  # across the strap left a 0.51 um M3 pad on every rail, which closed 16 M3
  # tracks over the band cells under each strap and left the router shorts
  # and spacing misses there.
  add_pdn_connect -grid core -layers {M2 M7} -max_columns 1
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The IR analysis draws a partition's current through the point of each
  # supply pin nearest the partition's centre. One VSS and VDD pair of M7
  # straps therefore straddles the centre of every partition.
  set m7_width   [dict get $pdn_strap_m7_partition width]
  set m7_spacing [dict get $pdn_strap_m7_partition spacing]
  set m7_pitch   [dict get $pdn_strap_m7_partition pitch]
  foreach master $macro_masters {
    set half_width [expr {[um [[[ord::get_db] findMaster $master] getWidth]] / 2.0}]
    set offset [expr {$half_width - ($m7_width + $m7_spacing) / 2.0}]
    set offset [expr {$offset - floor($offset / $m7_pitch) * $m7_pitch}]
    set settings $pdn_strap_m7_partition
    dict set settings offset [format %.3f $offset]

    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master \
      -halo $pdn_partition_halo -grid_over_boundary -starts_with GROUND
    stripe $master M7 $settings
    add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $master -layers {M7 M8} -cut_pitch 0.078
  }
}

# -----------------------------------------------------------------------------
# Nets into partition pins
# -----------------------------------------------------------------------------

# The partitions' views carry the limits of their pins, so the placer's
# timing-driven repair and repair_design see a slew limit on every net into
# a partition. Before the tree they judge those nets by the straight line
# between their pins, about half the path through a channel and a band
# (top_cts.tcl). In a first try (work run top-5) they kept 1,188 more
# placement buffers and 910 repair buffers on that estimate, which put 4.4%
# on the routed wire length, took the flow's setup at global route from
# +21.7 to -3.9 ps, and left 59 pins over the routed repair stage's target.
# global_place.tcl and repair.tcl therefore keep the nets whose loads are
# all partition pins out of their repairs, as in release 1.1, where no limit
# lay on them (a net with a cell load among them had that cell's limit in
# release 1.1 too and is repaired as before): the band repeaters
# go on the links between partitions, and the repair at global route and the
# routed repair stage hold every partition pin to its view's limit. Nets at
# a port, such as the root of scan_en, which repair_design buffers along the
# row, are repaired as before.
proc partition_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set partition_loads 0
    set cell_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getInst] isBlock]} {
        incr partition_loads
      } else {
        incr cell_loads
      }
    }
    if {$partition_loads > 0 && $cell_loads == 0} {
      lappend nets $net
    }
  }
  return $nets
}
