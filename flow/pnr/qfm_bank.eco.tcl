# =============================================================================
# qfm_bank.eco.tcl : bank repair settings on the routed database
# =============================================================================

# The finish reads the routed database after the repair stage.
set routed_stage           5_3_eco.odb

set eco_slew_limit         320.0
set eco_slew_margin        10

# The same 10 ps as the repair at global route, for flat timing at the top
set eco_hold_margin        10

set band_layer_adjustments {}
