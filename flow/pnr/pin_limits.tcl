# =============================================================================
# pin_limits.tcl : pin limits of a level's timing view, one corner
# =============================================================================
#
# write_timing_model writes no max_transition on a view's input pins and no
# max_capacitance on its outputs, so a chip that reads the view alone holds
# nothing at the level's edge. This adds them the way an abstract generator
# does, from the routed database of the session's corner:
#
#   input pin   max_transition = the smallest limit of the cell pins that the
#               port net drives inside the level, each pin's own max_transition
#               or, where it has none, its library's default_max_transition
#   output pin  max_capacitance = the max_capacitance of the cell pin that
#               drives the port net, less the net's extracted wire capacitance
#               and the pin capacitance of the level's own loads on it
#
# Limits come from the Liberty files that the session read (the kit's cells,
# the memories and, at the top, the partitions' views of the same corner),
# in the view's units, ps and fF. The set_load of the constraints is not
# part of the level's own load and is left out. A port whose net has no
# cell pin to take a limit from stops the stage.
#
# scripts/check_view_limits.py recomputes every limit from the written
# netlist, the SPEF and the Liberty text, and fails on a missing or
# differing one.

namespace eval pin_limits {
  variable files {}
}

# read_liberty is wrapped before load.tcl runs, so that the list of files
# read is the session's own.
proc pin_limits::record_liberty {} {
  rename ::read_liberty ::pin_limits::sta_read_liberty
  proc ::read_liberty {args} {
    lappend ::pin_limits::files [lindex $args end]
    ::pin_limits::sta_read_liberty {*}$args
  }
}

proc pin_limits::read_text {file} {
  if {[string match *.gz $file]} {
    return [exec gzip -dc $file]
  }
  set f [open $file]
  set text [read $f]
  close $f
  return $text
}

proc pin_limits::unit_scale {text attribute default} {
  if {$attribute eq "time_unit"} {
    if {[regexp {time_unit\s*:\s*"?1(ns|ps)"?} $text -> unit]} {
      return [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    }
  } elseif {[regexp -nocase {capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)} $text -> unit]} {
    return [expr {[string tolower $unit] eq "pf" ? 1000.0 : 1.0}]
  }
  return $default
}

# Limits of every pin of the cells named in masters, as a dict
# CELL/PIN -> {max_transition VALUE max_capacitance VALUE} in ps and fF, and
# CELL -> default_max_transition of its library.
proc pin_limits::cell_limits {masters} {
  variable files
  set limits [dict create]
  foreach file [lsort -unique $files] {
    set text [read_text $file]
    set time_scale [unit_scale $text time_unit 1.0]
    set cap_scale  [unit_scale $text cap_unit 1.0]
    set default_transition ""
    if {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> value]} {
      set default_transition [expr {$value * $time_scale}]
    }
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text]
    set count [expr {[llength $starts] / 2}]
    for {set i 0} {$i < $count} {incr i} {
      set whole [lindex $starts [expr {2 * $i}]]
      set name_range [lindex $starts [expr {2 * $i + 1}]]
      set cell [string range $text {*}$name_range]
      if {[lsearch -exact $masters $cell] < 0} continue
      set end [expr {$i + 1 < $count ? [lindex $starts [expr {2 * $i + 2}] 0] : [string length $text]}]
      set body [string range $text [lindex $whole 0] $end]
      dict set limits $cell $default_transition
      set groups [regexp -all -indices -inline {\n\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{} $body]
      set group_count [expr {[llength $groups] / 2}]
      for {set j 0} {$j < $group_count} {incr j} {
        set pin [string range $body {*}[lindex $groups [expr {2 * $j + 1}]]]
        set from [lindex $groups [expr {2 * $j}] 1]
        set to [expr {$j + 1 < $group_count ? [lindex $groups [expr {2 * $j + 2}] 0] : [string length $body]}]
        set group [string range $body $from $to]
        set entry [dict create]
        if {[regexp {\n\s*max_transition\s*:\s*([0-9.eE+-]+)} $group -> value]} {
          dict set entry max_transition [expr {$value * $time_scale}]
        }
        if {[regexp {\n\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $group -> value]} {
          dict set entry max_capacitance [expr {$value * $cap_scale}]
        }
        dict set limits $cell/$pin $entry
      }
    }
  }
  return $limits
}

# The standard cells' default_max_transition, in ps
proc pin_limits::kit_default_transition {} {
  variable files
  foreach file [lsort $files] {
    if {[string match *asap7sc7p5t_* [file tail $file]]} {
      set text [read_text $file]
      if {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> value]} {
        return [expr {$value * [unit_scale $text time_unit 1.0]}]
      }
    }
  }
  utl::error FLW 323 "no standard cell library gives a default_max_transition"
}

# A pin's limit: its own entry, else its bus's (NAME[3] in bus NAME)
proc pin_limits::pin_limit {limits master pin attribute} {
  foreach key [list $master/$pin $master/[regsub {\[\d+\]$} $pin {}]] {
    if {[dict exists $limits $key $attribute]} {
      return [dict get $limits $key $attribute]
    }
  }
  return ""
}

# Limits of every signal port of the loaded block, as a dict
# PORT -> {max_transition VALUE} or {max_capacitance VALUE}.
proc pin_limits::port_limits {} {
  set block [ord::get_db_block]
  set scene [sta::cmd_scene]
  set ports {}
  set masters {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 321 "port [$bterm getName] has no net"
    }
    lappend ports $bterm
    foreach iterm [$net getITerms] {
      lappend masters [[[$iterm getInst] getMaster] getName]
    }
  }
  set limits [cell_limits [lsort -unique $masters]]

  set result [dict create]
  foreach bterm $ports {
    set port [$bterm getName]
    set net [$bterm getNet]
    set direction [$bterm getIoType]
    if {$direction eq "INPUT"} {
      set limit ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set value [pin_limit $limits $master $pin max_transition]
        if {$value eq "" && [dict exists $limits $master]} {
          set value [dict get $limits $master]
        }
        if {$value eq ""} {
          utl::error FLW 322 "input $port: $master/$pin has no max_transition and its library no default"
        }
        if {$limit eq "" || $value < $limit} {
          set limit $value
        }
      }
      # A port that drives no cell pin takes the kit's default.
      if {$limit eq ""} {
        set limit [kit_default_transition]
      }
      dict set result $port [list max_transition $limit]
    } elseif {$direction eq "OUTPUT"} {
      set driver_limit ""
      set load 0.0
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$driver_limit ne ""} {
            utl::error FLW 324 "output $port has more than one driver"
          }
          set driver_limit [pin_limit $limits $master $pin max_capacitance]
          if {$driver_limit eq ""} {
            utl::error FLW 325 "output $port: driver $master/$pin has no max_capacitance"
          }
        } else {
          set load [expr {$load + [get_property [get_lib_pins */$master/$pin] capacitance]}]
        }
      }
      if {$driver_limit eq ""} {
        utl::error FLW 326 "output $port has no driving cell pin"
      }
      # Wire capacitance from the SPEF in farads, to fF
      set wire [expr {[sta::Net_wire_capacitance [get_nets [$net getName]] $scene max] * 1e15}]
      dict set result $port [list max_capacitance [expr {$driver_limit - $wire - $load}]]
    } else {
      utl::error FLW 327 "port $port is [$bterm getIoType]"
    }
  }
  return $result
}

# Adds the limits to the view written by write_timing_model, in place, and
# marks the file as generated.
proc pin_limits::write {lib limits} {
  set f [open $lib]
  set lines [split [read $f] \n]
  close $f
  set out {}
  set pin ""
  set added 0
  foreach line $lines {
    if {[regexp {^\s*comment\s*:\s*"";} $line]} {
      set line "  comment                        : \"Generated by write_timing_model; pin limits added by flow/pnr/pin_limits.tcl\";"
    }
    lappend out $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      continue
    }
    if {$pin ne "" && [regexp {^(\s*)direction\s*:\s*(input|output)\s*;} $line -> indent]} {
      if {[dict exists $limits $pin]} {
        dict for {attribute value} [dict get $limits $pin] {
          lappend out [format "%s%s : %.4f;" $indent $attribute $value]
          incr added
        }
      }
      set pin ""
    }
  }
  if {$added != [dict size $limits]} {
    utl::error FLW 328 "$lib: $added limits written for [dict size $limits] ports"
  }
  set f [open $lib w]
  puts $f "/* Generated file: written by flow/pnr/views.tcl (write_timing_model),"
  puts $f "   with the pin limits of flow/pnr/pin_limits.tcl. Do not edit. */"
  puts -nonewline $f [join $out \n]
  close $f
  return $added
}
