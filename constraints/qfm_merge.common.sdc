# =============================================================================
# qfm_merge.common.sdc : merge partition constraints for every mode
# =============================================================================

# The mode file sets qfm_mode (func, shift or flow) before it sources this
# file. flow is func with scan_en left free.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

set clk_period [expr {$qfm_mode eq "shift" ? 10000.0 : 1250.0}]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------

if {$qfm_mode eq "func"} {
    # Functional mode: every scan flop takes D and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$qfm_mode eq "shift"} {
    # Shift mode: every scan flop takes SI and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The owner macro has only a typical view, so it takes 10%
set macros [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late  -cell_delay 1.10 $macros

# -----------------------------------------------------------------------------
# Port budgets on clk
# -----------------------------------------------------------------------------
# Every port is registered inside the partition, except disp_ready, which
# reaches the skid buffer control through at most two gate levels. Ports
# between partitions give 35% of the period to the pin-to-flop or
# flop-to-pin path and 65% to the outside (812.5 ps in func, 6500 ps in
# shift), counted from the mean clock arrival.
#
#   interface       inputs                                outputs
#   bank links      cand0_ to cand3_ valid, single, pair  cand0_ to cand3_ credit
#   owner port      own_req_valid, own_req_tag            own_rsp_valid, own_rsp_owner
#   config, status  rst, cfg_*                            stat_*
#   scan            scan_in (scan_en in flow)             scan_out
#   dispatch        disp_ready                            disp_valid, disp_quad
#
# The disp_ ports face the die edge through the south band. Their outside
# is the top budget (560 ps in func, 2000 ps in shift) plus 60 ps of top
# wiring. That is one port buffer (BUFx2 or BUFx4 LVT into 14 fF, 47 to
# 54 ps at SS, 57 ps with the late derate) and under 1 ps for the 14 um
# of wire across the band.

set outside [expr {0.65 * $clk_period}]

set input_names {rst cand?_valid cand?_single cand?_pair* own_req_* cfg_* scan_in*}
if {$qfm_mode eq "flow"} {
    lappend input_names scan_en
}
set inputs  [get_ports $input_names]
set outputs [get_ports {cand?_credit own_rsp_* stat_* scan_out*}]

set reference [at_mean_arrival clk]
set_input_delay  {*}$reference -max $outside $inputs
set_input_delay  {*}$reference -min 0        $inputs
set_output_delay {*}$reference -max $outside $outputs
set_output_delay {*}$reference -min 0        $outputs

set top_wire 60.0
set dispatch_outside [expr {($qfm_mode eq "shift" ? 2000.0 : 560.0) + $top_wire}]

set_input_delay  {*}$reference -max $dispatch_outside [get_ports disp_ready]
set_input_delay  {*}$reference -min 0                 [get_ports disp_ready]
set_output_delay {*}$reference -max $dispatch_outside [get_ports {disp_valid disp_quad*}]
set_output_delay {*}$reference -min 0                 [get_ports {disp_valid disp_quad*}]

# -----------------------------------------------------------------------------
# Scan enable in the flow
# -----------------------------------------------------------------------------
# scan_en is a test control: the specification's test protocol changes it
# only while clk runs at the 10 ns shift period, and sign-off's func and
# shift modes hold it by case analysis. The flow leaves it free so that
# shift paths get hold repair, and times its transitions at the shift
# period: the capture edge is 8 core periods after the launch edge
# (8 x 1250 ps = 10 ns) and hold stays on the launch edge. The scan shift
# bench asserts that every scan_en change lies in a clock period of at least
# 10 ns (qfm_scan_tb, check of the test protocol).

if {$qfm_mode eq "flow"} {
    set_multicycle_path -setup 8 -from [get_ports scan_en]
    set_multicycle_path -hold  7 -from [get_ports scan_en]
}
