# =============================================================================
# finish.tcl : fill, final database, DEF and GDS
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

# A level that repairs its routed database in a stage of its own names it
if {![info exists routed_stage]} {
  set routed_stage 5_2_route.odb
}

set ::clock_tree_built 1
load_stage $routed_stage
if {[llength [info procs level_finish]] > 0} {
  level_finish
}


# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Fillers only, without decaps, since a cell added after routing must carry
# no metal beyond its rails.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins
save_stage 6_final.odb

# -----------------------------------------------------------------------------
# DEF and GDS
# -----------------------------------------------------------------------------

# KLayout places each cell from its LEF. The platform's technology file
# names only the technology LEF, and a cell without its LEF is placed from
# its GDS origin, which puts every flipped cell a row off. A technology file
# of the run lists every LEF, relative to the DEF's folder as KLayout reads
# them.
set stream [file join $build stream]
file mkdir $stream
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach {lef lib} $macro_views {
  lappend lef_files [file normalize $lef]
}
set lyt [file join $stream $design.lyt]
exec python3 [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
  --template [file join $platform KLayout asap7.lyt] --output $lyt \
  --lef-files {*}$lef_files --reference-dir $stream 2>@1
set def [file join $stream 6_final.def]
write_def $def

# The memories have no layout, so their cells stay empty in the GDS.
set gds [file join $build 6_final.gds]
set cell_gds {}
foreach vt {R L SL} {
  lappend cell_gds [file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds]
}
if {[info exists macro_gds]} {
  lappend cell_gds {*}$macro_gds
}
set ::env(GDS_ALLOW_EMPTY) [join $empty_gds_cells |]
set failed [catch {
  exec klayout -zz -rd design_name=$design -rd in_def=$def -rd in_files=[join $cell_gds] \
    -rd seal_file= -rd layer_map= -rd out_file=[file join $stream 6_final.gds] \
    -rd tech_file=$lyt \
    -r [file join $::env(FLOW_HOME) util def2stream.py] 2>@1
} stream_log]
set stream_lines [split $stream_log \n]
puts $stream_log
set missing [lsearch -all -inline $stream_lines {*Macro not found*}]
if {[llength $missing] > 0} {
  utl::error FLW 161 "[llength $missing] masters have no LEF in the stream-out: [lrange $missing 0 4]"
}
if {$failed || [lsearch -glob $stream_lines {*\[ERROR\]*}] >= 0} {
  utl::error FLW 162 "GDS stream-out failed"
}
file rename -force [file join $stream 6_final.gds] $gds

# -----------------------------------------------------------------------------
# Extracted timing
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

# Extraction drops the router's patches, so it follows the writes above.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $build 6_final.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage 6_final - -
