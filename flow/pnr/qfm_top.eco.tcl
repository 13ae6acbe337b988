# =============================================================================
# qfm_top.eco.tcl : top repair settings on the routed database
# =============================================================================

# Hold at the top's port registers read 3.3 ps worse in sign-off than in the
# flow's two-corner session (rast_valid to accepted, -3.1 ps at FF against
# +0.2 ps), so the routed top is repaired 8 ps clear.
set eco_hold_margin        8
