# =============================================================================
# power_breakdown.tcl : power of one level by part, from its sign-off run
# =============================================================================
#
# An analysis that changes no design file. It reads what the level's
# sign-off run computed its power from: the final database, the TT SPEF,
# the Liberty files at TT with the run's memory views, the port loads and the
# workload activity (activity.tcl, the activity of the run's workload bench).
# Every leaf instance is put in one part:
#
#   clock tree buffers  buffers and inverters that drive a clock net; their
#                       switching power charges the clock wires and the
#                       clock pins of the registers and gates
#   clock gates         ICG cells
#   registers           flip-flops and latches, split into the internal power
#                       at the clock pin (the instance's power with every
#                       other pin's activity set to zero) and the rest
#   combinational       every other logic cell, repair and hold buffers too
#   memory macros       the memories' Liberty power, plus the macro_mw that
#                       the specification states for each (MACRO_MW)
#   physical cells      fill and tap cells (leakage only)
#   partitions          hardened blocks at the top, counted from their own runs
#
# and the leakage of the standard cells is split by threshold voltage class
# (R, L, SL), with the cell count of each class.
#
# Environment: RUN (the sign-off run folder, build/signoff/NAME), OUT (the
# table written), LIMITS (the level's limits file, for macro_mw). Run with
# openroad -threads 1.

namespace eval ::so {}
set run $::env(RUN)
set out $::env(OUT)
set macro_mw [dict create]
if {[info exists ::env(LIMITS)]} {
  set f [open $::env(LIMITS)]
  foreach line [split [read $f] \n] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
      dict set macro_mw $master $value
    }
  }
  close $f
}

foreach file {layout/final.odb parasitics/TT.spef activity/activity.tcl power/ports.sdc} {
  if {![file exists [file join $run $file]]} {
    puts "POWER BREAKDOWN FAIL: [file join $run $file] is missing"
    exit 1
  }
}

set nldm [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                 SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    read_liberty [file join $nldm asap7sc7p5t_[string map [list % ${vt}_TT] $group]]
  }
}
foreach lib [lsort [glob -nocomplain [file join $run power macro*.lib]]] {
  read_liberty $lib
}
read_db [file join $run layout final.odb]
set spef [file join $run parasitics TT.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [file join $run power ports.sdc]
source [file join $run activity activity.tcl]

set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc part_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst isBlock]} {
    if {[string match fake* $name]} {
      return memory
    }
    return partition
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    return physical
  }
  if {[string match ICG* $name]} {
    return clock_gate
  }
  if {[regexp {^(DFF|SDF|DLL|DHL|ASYNC)} $name]} {
    return register
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return clock_buffer
      }
    }
  }
  return combinational
}

proc vt_of {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    return $vt
  }
  return ""
}

# Pass 1: every instance with the workload's activity
set parts [dict create]
set vts [dict create]
set registers {}
set total 0.0
foreach key {clock_buffer clock_gate register register_clock combinational memory memory_stated physical partition} {
  dict set parts $key [list 0 0.0 0.0 0.0]
}
proc add {key count internal switching leakage} {
  global parts
  lassign [dict get $parts $key] c i s l
  dict set parts $key [list [expr {$c + $count}] [expr {$i + $internal}] [expr {$s + $switching}] [expr {$l + $leakage}]]
}
foreach inst [$block getInsts] {
  set part [part_of $inst]
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    puts "POWER BREAKDOWN FAIL: [$inst getName] not found in the timing network"
    exit 1
  }
  if {[$sta_inst liberty_cell] eq "NULL"} {
    if {$part ne "physical"} {
      puts "POWER BREAKDOWN FAIL: [$inst getName] ([[$inst getMaster] getName]) has no Liberty cell"
      exit 1
    }
    add physical 1 0.0 0.0 0.0
    continue
  }
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage
  add $part 1 $internal $switching $leakage
  set master [[$inst getMaster] getName]
  if {$part eq "memory" && [dict exists $macro_mw $master]} {
    add memory_stated 1 [expr {[dict get $macro_mw $master] * 1e-3}] 0.0 0.0
  }
  set vt [vt_of $master]
  if {$vt ne ""} {
    lassign [expr {[dict exists $vts $vt] ? [dict get $vts $vt] : {0 0.0}}] c l
    dict set vts $vt [list [expr {$c + 1}] [expr {$l + $leakage}]]
  }
  if {$part eq "register"} {
    lappend registers $sta_inst $internal
  }
}

# Pass 2: the registers' internal power with only their clock pins active
set clocked 0.0
foreach {sta_inst internal} $registers {
  set pins [get_pins -of_objects $sta_inst]
  foreach pin $pins {
    if {[$pin is_pwr_gnd] || [get_property $pin is_register_clock]} {
      continue
    }
    sta::set_power_pin_activity $pin 0 0.5
  }
}
foreach {sta_inst internal} $registers {
  set clock_internal [lindex [sta::instance_power $sta_inst $scene] 0]
  set clocked [expr {$clocked + $clock_internal}]
}
lassign [dict get $parts register] c i s l
dict set parts register [list $c [expr {$i - $clocked}] $s $l]
dict set parts register_clock [list $c $clocked 0.0 0.0]

# Table in mW
set f [open $out w]
puts $f "part\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set sum 0.0
dict for {key value} $parts {
  lassign $value c i s l
  set t [expr {$i + $s + $l}]
  set sum [expr {$sum + $t}]
  puts $f [format "%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $key $c [expr {$i * 1e3}] [expr {$s * 1e3}] [expr {$l * 1e3}] [expr {$t * 1e3}]]
}
puts $f [format "total\t-\t-\t-\t-\t%.4f" [expr {$sum * 1e3}]]
foreach vt {R L SL} {
  lassign [expr {[dict exists $vts $vt] ? [dict get $vts $vt] : {0 0.0}}] c l
  puts $f [format "leakage_%s\t%d\t-\t-\t%.4f\t%.4f" $vt $c [expr {$l * 1e3}] [expr {$l * 1e3}]]
}
close $f
puts "POWER BREAKDOWN written to $out: total [format %.4f [expr {$sum * 1e3}]] mW"
