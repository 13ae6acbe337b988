# =============================================================================
# pdn.tcl : power grid and supply connections
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
load_stage 2_2_macros.odb

proc stripe {grid layer settings} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
    -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
    -offset [dict get $settings offset]
}

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Partition grid: followpins, M5 and M6 straps, supply pins on M6
# -----------------------------------------------------------------------------

if {$design ne "qfm_top"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  stripe core M5 $pdn_strap_m5
  stripe core M6 $pdn_strap_m6
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Memory supply pins are horizontal M4 bars under the M5 straps.
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
    -halo [concat $macro_halo $macro_halo]
  add_pdn_connect -grid memories -layers {M4 M5}
}

# -----------------------------------------------------------------------------
# Top grid, from the level's settings
# -----------------------------------------------------------------------------

if {$design eq "qfm_top"} {
  top_grid
}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_pdn.odb
