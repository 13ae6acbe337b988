# =============================================================================
# load_levels.tcl : routed levels, parasitics and constraints into sta
# =============================================================================

set root    [file normalize [file join [file dirname [info script]] .. ..]]
set mode    [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner  [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]
set runs    [expr {[info exists ::env(FLAT_RUNS)] ? $::env(FLAT_RUNS) :
                   "qfm_top=build/signoff/qfm_top qfm_bank=build/signoff/qfm_bank qfm_merge=build/signoff/qfm_merge"}]
set load_failures {}
cd $root

# Sign-off run of each level, the top first
set levels {}
foreach pair $runs {
  lassign [split $pair =] level run
  dict set levels $level $run
}
set top [lindex [dict keys $levels] 0]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/$top.$mode.sdc"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/targets/flat/${top}_${mode}_$corner"}]
file mkdir $out
set load_log [open $out/load.log w]

# Netlist and parasitics as a level's sign-off run leaves them
proc level_file {level kind} {
  global levels corner
  set run [dict get $levels $level]
  return [dict get [list netlist $run/layout/final.v spef $run/parasitics/$corner.spef] $kind]
}

# Messages of a command, logged and returned
proc captured {command} {
  global load_log
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts $load_log "# $command"
  puts -nonewline $load_log $text
  flush $load_log
  if {$failed} {
    error $message
  }
  return $text
}

# -----------------------------------------------------------------------------
# Kit Liberty at the session's corner
# -----------------------------------------------------------------------------

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The kit's Liberty has output ports with a timing group (STA-1212)
suppress_msg 1212

# The clock gate's falling arc to GCLK is conditional on ENA and SE. With
# scan_en held by case analysis the timer drops the clock through the gate,
# and every gated register goes untimed. The sequential files are read from
# a copy without that condition, as the sign-off command's timing reads them.
proc unconditioned {library} {
  global out
  set copy $out/liberty/[file tail $library]
  file mkdir [file dirname $copy]
  set stream [open $library]
  set text [read $stream]
  close $stream
  set stream [open $copy w]
  puts -nonewline $stream [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
  close $stream
  return $copy
}

foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_%_nldm_211120.lib.gz INVBUF_%_%_nldm_220122.lib.gz
                 OA_%_%_nldm_211120.lib.gz SIMPLE_%_%_nldm_211120.lib.gz} {
    read_liberty $nldm/asap7sc7p5t_[string map [list %_% ${vt}_$corner] $group]
  }
  read_liberty [unconditioned $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach memory {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $nldm/$memory.lib
}

# -----------------------------------------------------------------------------
# Netlists, the partitions before the top
# -----------------------------------------------------------------------------

# A run whose database has been rebuilt since no longer describes it
dict for {level run} $levels {
  set report $run/report.json
  if {![file exists $report]} {
    lappend load_failures "missing $report"
    continue
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set databases [regexp -all -inline {"([^"]+\.odb)": "([0-9a-f]{64})"} $text]
  if {[llength $databases] == 0} {
    lappend load_failures "$report names no database"
  }
  foreach {match database digest} $databases {
    if {![file exists $database] || [lindex [exec sha256sum $database] 0] ne $digest} {
      lappend load_failures "$run is not from the current $database"
    }
  }
}

foreach level [lreverse [dict keys $levels]] {
  set netlist [level_file $level netlist]
  if {![file exists $netlist]} {
    error "missing netlist $netlist"
  }
  read_verilog $netlist
}
set linked [captured [list link_design -no_black_boxes $top]]
if {[regexp -line {^.*(not found|black box).*$} $linked line]} {
  error "link of $top: $line"
}

# Every partition level must appear as hierarchical instances of the top
set instances {}
foreach level [lrange [dict keys $levels] 1 end] {
  set found {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $level} {
      lappend found [get_full_name $cell]
    }
  }
  if {[llength $found] == 0} {
    error "$top holds no instance of $level"
  }
  dict set instances $level [lsort $found]
}

# -----------------------------------------------------------------------------
# Parasitics, each partition once for every instance
# -----------------------------------------------------------------------------

# The top's file is read first. A net that enters a partition is completed
# by the partition's file, and a later read of the top's would replace it.
proc read_parasitics {} {
  global levels instances top
  set problems {}
  dict for {level run} $levels {
    set spef [level_file $level spef]
    if {![file exists $spef]} {
      lappend problems "missing parasitics $spef"
      continue
    }
    set paths [expr {$level eq $top ? [list ""] : [dict get $instances $level]}]
    foreach path $paths {
      set options [expr {$path eq "" ? {} : [list -path $path]}]
      set text [captured [list read_spef {*}$options $spef]]
      set misses [regexp -all -line {^.*not found.*$} $text]
      if {$misses > 0} {
        lappend problems "$misses names in $spef not found[expr {$path eq "" ? "" : " under $path"}]"
      }
    }
  }
  return $problems
}

lappend load_failures {*}[read_parasitics]

# -----------------------------------------------------------------------------
# Constraints of the top in this mode
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach file $sdc {
  if {![file exists $file]} {
    error "missing constraints $file"
  }
  set text [captured [list source $file]]
  if {[regexp -line {^.*(not found|no valid objects).*$} $text line]} {
    lappend load_failures "$file: $line"
  }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Once the constraints have asked for a clock arrival, the timer keeps each
# net's reduced model, which a later set_load does not reach. The
# parasitics are read again so that the loads count as they stand.
read_parasitics

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

# A driver counts only when its net reaches another pin, which leaves out
# the clock tree's dummy loads.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {[regexp -all {Found \d+} $annotation] != 2} {
  error "cannot read report_parasitic_annotation"
}
set bare 0
set partial 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "bare" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr $section
    }
  }
}
if {$bare + $partial > 0} {
  lappend load_failures "$bare nets without parasitics, $partial partly without"
}
