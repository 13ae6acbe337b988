# =============================================================================
# qfm_bank.common.sdc : bank partition constraints for every mode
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

# The tag and payload macros have only a typical view, so they take 10%
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late  -cell_delay 1.10 $macros

# -----------------------------------------------------------------------------
# Port budgets on clk
# -----------------------------------------------------------------------------
# Every port is registered inside the bank. The pin-to-flop or flop-to-pin
# path gets 35% of the period and the outside gets 65% (812.5 ps in func,
# 6500 ps in shift), counted from the mean clock arrival.
#
#   interface       inputs                        outputs
#   issue unit      in_valid, in_set, in_quad     in_credit
#   merge link      cand_credit                   cand_valid, cand_single, cand_pair
#   order, config   rst, cfg_age_limit, ord_*     stat_empty
#   scan            scan_in (scan_en in flow)     scan_out

set outside [expr {0.65 * $clk_period}]

set input_names {rst in_valid in_set* in_quad* cand_credit cfg_age_limit* ord_* scan_in*}
if {$qfm_mode eq "flow"} {
    lappend input_names scan_en
}
set inputs  [get_ports $input_names]
set outputs [get_ports {in_credit cand_valid cand_single cand_pair* stat_empty scan_out*}]

set reference [at_mean_arrival clk]
set_input_delay  {*}$reference -max $outside $inputs
set_input_delay  {*}$reference -min 0        $inputs
set_output_delay {*}$reference -max $outside $outputs
set_output_delay {*}$reference -min 0        $outputs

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
