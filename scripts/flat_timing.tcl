# =============================================================================
# flat_timing.tcl : flat timing of the top over every level
# =============================================================================

# Each session times one mode at one corner (FLAT_MODE, FLAT_CORNER), with
# that corner's Liberty and parasitics alone.
if {[catch {source [file join [file dirname [info script]] targets load_levels.tcl]} message]} {
  puts "FAIL flat_timing: cannot load the levels: $message"
  exit 1
}

set failures $load_failures
foreach failure $load_failures {
  puts "FAIL flat_timing $top $mode $corner: $failure"
}

# -----------------------------------------------------------------------------
# Clocks and endpoints
# -----------------------------------------------------------------------------

set unchecked [captured {check_setup -no_clock -unconstrained_endpoints -loops}]
if {[string trim $unchecked] ne ""} {
  set first [lindex [split [string trim $unchecked] \n] 0]
  puts "FAIL flat_timing $top $mode $corner: check_setup is not clean ($first), see $out/load.log"
  lappend failures check_setup
}

# -----------------------------------------------------------------------------
# Worst setup and hold
# -----------------------------------------------------------------------------

set_cmd_units -time ns
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $out/$check.rpt
  set slack [expr {[sta::worst_slack_cmd $side] * 1e9}]
  if {abs($slack) > 1e6} {
    puts "FAIL flat_timing $top $mode $corner $check: no path is timed"
    lappend failures $check
    continue
  }
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$slack < 0} {
    lappend failures $check
  }
  puts [format "%s flat_timing %s %s %s %s: worst slack %.4f ns (at least 0), paths in %s" \
    $verdict $top $mode $corner $check $slack $out/$check.rpt]
  report_checks -path_delay $side -group_path_count 5 -format end -digits 4
}

if {[llength $failures] > 0} {
  exit 1
}
