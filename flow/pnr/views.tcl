# =============================================================================
# views.tcl : abstract and timing view of a routed partition, one corner
# =============================================================================

# Each corner is written in a session of its own: with several corners
# loaded, the fast view would get the slow clock-to-output and hide hold
# misses at the top.
# The Liberty files that load.tcl reads are recorded for the pin limits.
source [file join [file dirname [info script]] pin_limits.tcl]
pin_limits::record_liberty
source [file join [file dirname [info script]] load.tcl]

# The flow constraints drive every input, the clock port too, and
# write_timing_model would count that driver into every arc. The views are
# written with set_driving_cell ignored while the constraints are read.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
load_stage 6_final.odb
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# The routed wiring, extracted by finish.tcl, and the built clock tree
read_spef [file join $build 6_final.spef]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $build ${design}_$corner.lib]

# Pin limits of the corner on every port (pin_limits.tcl). write_timing_model
# leaves no parasitics behind it, so the SPEF is read again for the wire
# capacitance; taken before it, the query changed the model's arcs.
read_spef [file join $build 6_final.spef]
set limits [pin_limits::port_limits]
set added [pin_limits::write [file join $build ${design}_$corner.lib] $limits]
puts "pin limits: $added ports of ${design}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $build $design.lef]
  write_verilog -remove_cells {FILLER*} [file join $build $design.v]
}
