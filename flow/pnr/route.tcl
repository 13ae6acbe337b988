# =============================================================================
# route.tcl : global route, antenna repair and detailed route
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

set stage $::env(STAGE)
set reports [file join $build reports]
file mkdir $reports

# -----------------------------------------------------------------------------
# Stage report
# -----------------------------------------------------------------------------

proc report_stage {stage overflow drc} {
  global build design
  set reports [file join $build reports]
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
  set file [open [file join $reports ${stage}_summary.txt] w]
  dict for {key value} $summary {
    puts $file [format "%-14s %s" $key $value]
    puts [format "%-14s %s" $key $value]
  }
  close $file
}

# The router prints its overflow only in its congestion table, so the table
# is read back from the log. An incremental route prints no table and leaves
# the figure as it was.
proc route_with_overflow {overflow args} {
  utl::redirectStringBegin
  set failed [catch {global_route {*}$args} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  foreach line [split $log \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  return $overflow
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# The SDC measures the port budgets on the built tree.
set ::clock_tree_built 1
set input_db [dict get {5_1_groute 4_1_cts.odb 5_2_route 5_1_groute.odb} $stage]
load_stage $input_db
set_dont_use $dont_use


set_wire_rc -clock -layer $clock_wire_layer
if {[llength [info procs level_route]] > 0} {
  level_route
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment

# -----------------------------------------------------------------------------
# Global route and repair
# -----------------------------------------------------------------------------

if {$stage eq "5_1_groute"} {
  set congestion [file join $reports 5_1_congestion.rpt]
  set overflow [route_with_overflow - -congestion_iterations 50 -congestion_report_file $congestion -verbose]
  estimate_parasitics -global_routing
  report_stage 5_0_groute $overflow -

  set_max_fanout 24 [current_design]
  repair_design -slew_margin 25 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_cells
  global_route -start_incremental
  detailed_placement
  set overflow [route_with_overflow $overflow -end_incremental -congestion_report_file $congestion]

  # ASAP7's technology LEF has no antenna rules, so both normally find nothing.
  repair_antennas -iterations 5
  check_antennas -report_file [file join $reports 5_1_antennas.rpt]
  check_placement -verbose

  global_connect
  check_supply_pins
  estimate_parasitics -global_routing
  report_stage 5_1_groute $overflow -
  save_stage 5_1_groute.odb
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

if {$stage eq "5_2_route"} {
  if {![grt::have_routes]} {
    utl::error FLW 151 "5_1_groute.odb holds no global route"
  }
  set_thread_count 4
  detailed_route -output_drc [file join $reports 5_2_route_drc.rpt] \
    -droute_end_iter $route_iterations -drc_report_iter_step 5 -verbose 1
  set drc [drt::detailed_route_num_drvs]

  check_antennas -report_file [file join $reports 5_2_antennas.rpt]
  if {![design_is_routed]} {
    utl::error FLW 152 "the design has unrouted nets"
  }
  save_stage 5_2_route.odb

  # Extraction drops the router's patches, so it follows the save. The kit
  # has one set of rules, read into both corners.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $build 5_2_route.spef]
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  report_stage 5_2_route - $drc
}
