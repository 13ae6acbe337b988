# =============================================================================
# clock_tree.tcl : skew and insertion delay of clk in one level
# =============================================================================

# The level is the first in FLAT_RUNS. The top is measured flat, from its
# clk pin to every register and memory of the partitions and its own.
# The limits are at SS; CLOCK_TREE_CORNER (TT or FF) reads the same figures
# at another corner (make clock-tree-corners).
set ::env(FLAT_MODE)   func
set ::env(FLAT_CORNER) [expr {[info exists ::env(CLOCK_TREE_CORNER)] ? $::env(CLOCK_TREE_CORNER) : "SS"}]
if {[catch {source [file join [file dirname [info script]] load_levels.tcl]} message]} {
  puts "FAIL clock_tree: cannot load the levels: $message"
  exit 1
}

# The specification's clock tree limits in ps. CLOCK_TREE_LIMITS can only
# tighten them, which the self-test uses.
set limits [dict create skew 100.0 insertion [expr {$top eq "qfm_top" ? 600.0 : 350.0}]]
if {[info exists ::env(CLOCK_TREE_LIMITS)]} {
  dict for {name value} $::env(CLOCK_TREE_LIMITS) {
    dict set limits $name [expr {min([dict get $limits $name], $value)}]
  }
}
set source "from [dict get $levels $top] at $corner"

set failed 0
foreach failure $load_failures {
  puts "FAIL clock_tree $top: $failure"
  set failed 1
}

# -----------------------------------------------------------------------------
# Clock pins of registers and memories
# -----------------------------------------------------------------------------

set sinks [all_registers -clock clk -clock_pins]
foreach memory [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $memory] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
}
set sinks [lsort -unique $sinks]
if {[llength $sinks] == 0} {
  puts "FAIL clock_tree $top: cannot run, clk reaches no register, $source"
  exit 1
}

# Each arrival is the midpoint of the early and the late arrival, as in the
# mean clock arrival that the port budgets count from
set arrivals {}
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    puts "FAIL clock_tree $top: cannot run, no clock arrival at [get_full_name $pin], $source"
    exit 1
  }
  lappend arrivals [expr {($early + $late) / 2.0}]
}

# -----------------------------------------------------------------------------
# Skew and insertion delay
# -----------------------------------------------------------------------------

set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
set insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
foreach {name value} [list skew $skew insertion $insertion] {
  set limit [dict get $limits $name]
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$value > $limit} {
    set failed 1
  }
  puts [format "%s clock_tree %s %s: %.1f ps over %d clock pins (at most %.0f ps), %s" \
    $verdict $top $name $value [llength $sinks] $limit $source]
}
exit $failed
