# =============================================================================
# qfm_top.common.sdc : top level constraints for every mode
# =============================================================================

# The mode file sets qfm_mode (func, shift or flow) before it sources this
# file. flow is func with scan_en and test_mode left free. Only top ports
# and clocks are named, so the partitions may be netlists, Liberty views or
# black boxes.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set clk_period      [expr {$qfm_mode eq "shift" ? 10000.0 : 1250.0}]
set ring_clk_period [expr {$qfm_mode eq "shift" ? 10000.0 : 5000.0}]

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------

if {$qfm_mode eq "func"} {
    # Functional mode: every scan flop takes D and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: both resets pass through their synchronizers
    set_case_analysis 0 [get_ports test_mode]
} elseif {$qfm_mode eq "shift"} {
    # Shift mode: every scan flop takes SI and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: the tester drives both resets past the synchronizers
    set_case_analysis 1 [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# No design-wide slew limit: every pin of the top has its own in Liberty,
# the kit's 320 ps on the top's cells and, on the partitions' pins, the
# limits that their views carry (pin_limits.tcl). A design limit of the same
# value would add nothing, and would hide in the reports whether the views
# hold the partition pins.

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Partition macros have only a typical view, so they take 10% in flat timing
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late  -cell_delay 1.10 $macros

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# External delays are counted from the mean clock arrival. In shift every
# port gets 2000 ps. In func the scan ports of the core chains get 500 ps,
# as the tightest core interface, and the ring chain gets the ring budget.
#
#   interface   clock     func (ps)  inputs                      outputs
#   rasterizer  clk         500      rast_valid, rast_quad       rast_ready
#   dispatch    clk         560      disp_ready                  disp_valid, disp_quad
#   export      clk         680      exp_req_*                   exp_req_ready, exp_rsp_*
#   ring        ring_clk   2000      ring_in_*, ring_out_ready   ring_in_ready, ring_out_*
#   core scan   clk         500      scan_in[21:0]               scan_out[21:0] (held at 0)
#   ring scan   ring_clk   2000      scan_in[22]                 scan_out[22] (held at 0)
#   resets      both         -       rst_n, ring_rst_n           (2000 ps in shift only)
#   test        both        500      scan_en, test_mode          (flow only)

set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 22} {incr bit} {
    lappend core_scan_in  "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}

set interfaces [list \
    clk       500  {rast_valid rast_quad*}                      {rast_ready} \
    clk       560  {disp_ready}                                 {disp_valid disp_quad*} \
    clk       680  {exp_req_valid exp_req_tag*}                 {exp_req_ready exp_rsp_valid exp_rsp_owner*} \
    ring_clk  2000 {ring_in_valid ring_in_data* ring_out_ready} {ring_in_ready ring_out_valid ring_out_data*} \
    clk       500  $core_scan_in                                $core_scan_out \
    ring_clk  2000 {scan_in[22]}                                {scan_out[22]} \
]

set reference(clk)      [at_mean_arrival clk]
set reference(ring_clk) [at_mean_arrival ring_clk]

foreach {clock func_outside input_names output_names} $interfaces {
    set outside [expr {$qfm_mode eq "shift" ? 2000.0 : $func_outside}]
    set inputs  [get_ports $input_names]
    set outputs [get_ports $output_names]
    set_input_delay  {*}$reference($clock) -max $outside $inputs
    set_input_delay  {*}$reference($clock) -min 0        $inputs
    set_output_delay {*}$reference($clock) -max $outside $outputs
    set_output_delay {*}$reference($clock) -min 0        $outputs
}

# Every chain's output is held at 0 by test_mode outside shift, so in func
# it carries no path. The flow runs at the func period, where the 2.0 ns
# shift budget cannot be written, and asks only that they arrive within one
# cycle of their clock, which leaves the shift budget met by far.
if {$qfm_mode eq "flow"} {
    set_output_delay {*}$reference(clk)      -max 0 [get_ports $core_scan_out]
    set_output_delay {*}$reference(ring_clk) -max 0 [get_ports {scan_out[22]}]
}

if {$qfm_mode eq "shift"} {
    set_input_delay {*}$reference(clk)      -max 2000 [get_ports rst_n]
    set_input_delay {*}$reference(clk)      -min 0    [get_ports rst_n]
    set_input_delay {*}$reference(ring_clk) -max 2000 [get_ports ring_rst_n]
    set_input_delay {*}$reference(ring_clk) -min 0    [get_ports ring_rst_n]
}

# scan_en and test_mode reach both domains. They take the core scan budget
# on both clocks, because a ring_clk delay beyond 1250 ps would break the
# crossing bound into clk.
if {$qfm_mode eq "flow"} {
    set test_ports [get_ports {scan_en test_mode}]
    set_input_delay {*}$reference(clk)      -max 500  $test_ports
    set_input_delay {*}$reference(clk)      -min 0    $test_ports
    set_input_delay {*}$reference(ring_clk) -max 500  $test_ports -add_delay
    set_input_delay {*}$reference(ring_clk) -min 0    $test_ports -add_delay
}

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

if {$qfm_mode ne "shift"} {
    set_input_delay {*}$reference(clk)      0 [get_ports rst_n]
    set_input_delay {*}$reference(ring_clk) 0 [get_ports ring_rst_n]

    # rst_n is asynchronous and enters a two-flop synchronizer, so only its
    # arrival is bounded, within one core cycle, and hold has no meaning. The
    # flow keeps the hold check, because the shift mode drives the reset
    # from the tester on the clock edge and times its hold.
    set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
    if {$qfm_mode eq "func"} {
        set_false_path -hold -from [get_ports rst_n]
    }

    # ring_rst_n is asynchronous and enters a two-flop synchronizer on
    # ring_clk, bounded like rst_n
    set_max_delay -ignore_clock_latency 1250 -from [get_ports ring_rst_n]
    if {$qfm_mode eq "func"} {
        set_false_path -hold -from [get_ports ring_rst_n]
    }
}

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a request or acknowledge
# into a two-flop synchronizer, or a word held stable while it is sampled,
# so each path only needs to arrive within one core cycle
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold between asynchronous clocks has no meaning, and the bounds above stay
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Test controls in the flow
# -----------------------------------------------------------------------------
# scan_en and test_mode are test controls: the specification's test protocol
# changes them only while both clocks run at the 10 ns shift period, and
# sign-off's func and shift modes hold them by case analysis. The flow leaves
# them free so that shift paths get hold repair, and times their transitions
# at the shift period: 8 periods of clk and 2 of ring_clk after the launch
# edge, with hold on the launch edge. The scan shift bench asserts that every
# scan_en change lies in a clock period of at least 10 ns (qfm_scan_tb, check
# of the test protocol).

if {$qfm_mode eq "flow"} {
    set test_ports [get_ports {scan_en test_mode}]
    set_multicycle_path -setup 8 -from $test_ports -to [get_clocks clk]
    set_multicycle_path -hold  7 -from $test_ports -to [get_clocks clk]
    set_multicycle_path -setup 2 -from $test_ports -to [get_clocks ring_clk]
    set_multicycle_path -hold  1 -from $test_ports -to [get_clocks ring_clk]

    # Each test port carries an input delay on both clocks, and the one on
    # the other clock would be taken as a crossing into the 1.25 ns bound.
    set_false_path -from [get_clocks ring_clk] -through $test_ports -to [get_clocks clk]
    set_false_path -from [get_clocks clk] -through $test_ports -to [get_clocks ring_clk]
}
