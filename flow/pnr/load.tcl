# =============================================================================
# load.tcl : kit, settings and design loading for every stage
# =============================================================================

set root     [file normalize [file join [file dirname [info script]] .. ..]]
set level    $::env(LEVEL)
set build    [file normalize $::env(BUILD_DIR)]
set sdc_file [file normalize $::env(SDC)]
set platform [file join $::env(FLOW_HOME) platforms asap7]
source [file join $root flow pnr $level.tcl]

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

set site     asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Macros: the kit's memories, and the partitions' own views at the top. The
# top reads the memories' timing too, since its constraints name them.
set memories {}
foreach master {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  lappend memories $platform/lef/$master.lef $platform/lib/NLDM/$master.lib
}
set macro_views $memories
if {$level eq "qfm_top"} {
  set macro_views {}
  foreach partition $partitions {
    set views [file join [file dirname $build] $partition]
    lappend macro_views [file join $views $partition.lef] [file join $views ${partition}_$corner.lib]
  }
}

# -----------------------------------------------------------------------------
# Timing views at the session's corner
# -----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
set liberty_corner [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_%_nldm_211120.lib.gz INVBUF_%_%_nldm_220122.lib.gz
                 OA_%_%_nldm_211120.lib.gz SIMPLE_%_%_nldm_211120.lib.gz
                 SEQ_%_%_nldm_220123.lib} {
    set name [string map [list %_% ${vt}_$liberty_corner] $group]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach {lef lib} [lsort -unique -stride 2 [concat $memories $macro_views]] {
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

proc read_physical {} {
  global platform macro_views
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach {lef lib} $macro_views {
    read_lef $lef
  }
}

# Any name in the SDC that matches nothing stops the stage.
proc read_checked_sdc {file} {
  utl::redirectStringBegin
  read_sdc $file
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  set misses [regexp -all -line -inline {^.*(not found|no valid objects).*$} $log]
  if {[llength $misses] > 0} {
    utl::error FLW 101 "$file names objects that do not exist"
  }
}

proc load_stage {odb} {
  global build sdc_file platform routing_layers
  read_db [file join $build $odb]
  read_checked_sdc $sdc_file
  source $platform/setRC.tcl
  lassign $routing_layers min_layer max_layer
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
}

proc save_stage {odb} {
  global build
  write_db [file join $build $odb.tmp]
  file rename -force [file join $build $odb.tmp] [file join $build $odb]
}

# Every supply pin must sit on a supply net once cells have been added.
proc check_supply_pins {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $floating] > 0} {
    utl::error FLW 121 "[llength $floating] supply pins are unconnected: [lrange $floating 0 9]"
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}
