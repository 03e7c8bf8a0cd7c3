#!/bin/sh
# ============================================================================
# check_views.tcl : hand-off views read back in fresh sessions
# ============================================================================
# restart under openroad \
exec env BUILD="${BUILD:-build/bantry_vsu}" CHECK_INPUT="${1:-build/bantry_vsu/6_final.odb}" CHECK_VIEWS="${2:-}" openroad -exit -no_init -no_splash "$0"

# The script runs as the checker under openroad, and again as each step in
# a fresh openroad or sta session, chosen by VIEWS_STEP. A step writes what
# it read to a result file, and the checker judges it.
set design   bantry_vsu
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set nldm     $platform/lib/NLDM

# ============================================================================
# Steps
# ============================================================================
# The kit's files are read first and a mark is printed, so that every
# warning after the mark belongs to the view.
proc read_cell_liberty {corner} {
  set tag [string toupper $corner]
  foreach flavour {LVT SLVT} {
    read_liberty $::nldm/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $::nldm/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty $::nldm/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $::nldm/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $::nldm/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  read_liberty $::nldm/fakeregfile_64x64.lib
}

proc port_list {} {
  set ports {}
  foreach port [get_ports *] {
    lappend ports [list [get_name $port] [get_property $port direction]]
  }
  return $ports
}

proc step_lef {views} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  puts VIEWS_MARK
  read_lef $views/$::design.lef
  set master [[ord::get_db] findMaster $::design]
  if {$master eq "NULL"} {
    error "the LEF has no macro $::design"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict set ::result dbu $dbu
  dict set ::result class [$master getType]
  dict set ::result size [list [$master getWidth] [$master getHeight]]

  set pins {}
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] $layers]
  }
  dict set ::result pins $pins

  set obstructions [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set ::result obstructions $obstructions
}

proc step_lib {views corner} {
  set file $views/${::design}_func_$corner.lib
  puts VIEWS_MARK
  read_liberty $file
  set cells {}
  foreach cell [get_lib_cells */*] {
    lappend cells [get_name $cell]
  }
  dict set ::result cells $cells
  set pins {}
  foreach pin [get_lib_pins */$::design/*] {
    if {![$pin is_bus]} {
      lappend pins [list [get_name $pin] [get_property $pin direction]]
    }
  }
  dict set ::result pins $pins

  # Clock-to-output at the smallest load, from the first cell_rise table of
  # each rising_edge arc, read as text
  set channel [open $file r]
  set pin ""
  set clock ""
  set type ""
  set wanted 0
  set clock_to_output [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clock ""
      set type ""
    }
    regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock
    regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type
    if {$type eq "rising_edge" && [regexp {^\s*cell_rise} $line]} {
      set wanted 1
    } elseif {$wanted && [regexp {^\s*values\("\s*([-0-9.eE+]+)} $line -> value]} {
      if {![dict exists $clock_to_output "$pin $clock"]} {
        dict set clock_to_output "$pin $clock" $value
      }
      set wanted 0
    }
  }
  close $channel
  dict set ::result clock_to_output $clock_to_output
}

proc step_netlist {views} {
  read_cell_liberty ss
  puts VIEWS_MARK
  read_liberty $views/${::design}_func_ss.lib
  read_verilog $views/$::design.v
  link_design $::design
  dict set ::result ports [port_list]
  dict set ::result cells [llength [get_cells *]]
  dict set ::result model [llength [get_lib_cells ${::design}_func_ss/$::design]]

  # The SPEF has a mark and an error list of its own. A driver that drives
  # no net, such as a dummy clock load or an unused SRAM output, has no
  # parasitics to annotate.
  puts "VIEWS_MARK spef"
  if {[catch {
    read_spef $views/$::design.spef
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      error "report_parasitic_annotation gave no counts"
    }
    set unloaded 0
    set loaded {}
    foreach line [split $text \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend loaded $name
        continue
      }
      set net [$pin net]
      if {$net eq "NULL" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr unloaded
      } else {
        lappend loaded $name
      }
    }
    dict set ::result annotation [list $count $partial $unloaded $loaded]
  } message]} {
    dict lappend ::result spef_errors $message
  }
}

proc step_netlist_pg {views} {
  read_cell_liberty ss
  puts VIEWS_MARK
  read_verilog $views/${::design}_pg.v
  link_design $::design
  dict set ::result ports [port_list]
  dict set ::result cells [llength [get_cells *]]
  set macros {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "fakeregfile_64x64"} {
      lappend macros [get_full_name $cell]
    }
  }
  dict set ::result macros $macros
}

# Drawn shapes of the block on M1 to M7 against the abstract's pins and
# obstructions. The drawn shapes come from an abstract without bloat,
# written after the block's own obstructions are removed, since those only
# steer its router and hold no metal.
proc rect_minus {a cutters} {
  set pieces [list $a]
  foreach cutter $cutters {
    lassign $cutter bx0 by0 bx1 by1
    set left {}
    foreach piece $pieces {
      lassign $piece ax0 ay0 ax1 ay1
      if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
        lappend left $piece
        continue
      }
      set low  [expr {max($ay0, $by0)}]
      set high [expr {min($ay1, $by1)}]
      if {$by0 > $ay0} {
        lappend left [list $ax0 $ay0 $ax1 $by0]
      }
      if {$by1 < $ay1} {
        lappend left [list $ax0 $by1 $ax1 $ay1]
      }
      if {$bx0 > $ax0} {
        lappend left [list $ax0 $low $bx0 $high]
      }
      if {$bx1 < $ax1} {
        lappend left [list $bx1 $low $ax1 $high]
      }
    }
    set pieces $left
  }
  return $pieces
}

proc step_cover {views database} {
  set layers {M1 M2 M3 M4 M5 M6 M7}
  read_db $database
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  set file [file rootname $::env(VIEWS_RESULT)].lef
  write_abstract_lef -bloat_factor 0 $file

  set drawn [dict create]
  set channel [open $file r]
  set section ""
  set layer_name ""
  while {[gets $channel line] >= 0} {
    if {$line eq "  OBS"} {
      set section obstructions
    } elseif {$section eq "obstructions" && $line eq "  END"} {
      break
    } elseif {$section eq "obstructions"} {
      if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        if {$layer_name in $layers} {
          dict lappend drawn $layer_name [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        }
      } elseif {![regexp {^\s*LAYER (\S+) ;} $line -> layer_name]} {
        close $channel
        error "unparsed line in $file: $line"
      }
    }
  }
  close $channel

  puts VIEWS_MARK
  read_lef $views/$::design.lef
  set master [[ord::get_db] findMaster $::design]
  if {$master eq "NULL"} {
    error "the LEF has no macro $::design"
  }
  set covers [dict create]
  set boxes  [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $layers} {
      dict lappend covers [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Covering rectangles are filed by the 2 um tiles that they touch.
  set size [expr {2 * $dbu}]
  foreach layer_name $layers {
    set index [dict create]
    if {[dict exists $covers $layer_name]} {
      foreach rect [dict get $covers $layer_name] {
        lassign $rect x0 y0 x1 y1
        for {set column [expr {$x0 / $size}]} {$column <= $x1 / $size} {incr column} {
          for {set row [expr {$y0 / $size}]} {$row <= $y1 / $size} {incr row} {
            dict lappend index "$column $row" $rect
          }
        }
      }
    }
    set shapes    [expr {[dict exists $drawn $layer_name] ? [dict get $drawn $layer_name] : {}}]
    set uncovered {}
    foreach rect $shapes {
      lassign $rect x0 y0 x1 y1
      set nearby {}
      for {set column [expr {$x0 / $size}]} {$column <= $x1 / $size} {incr column} {
        for {set row [expr {$y0 / $size}]} {$row <= $y1 / $size} {incr row} {
          if {[dict exists $index "$column $row"]} {
            lappend nearby {*}[dict get $index "$column $row"]
          }
        }
      }
      set inside 0
      foreach cover $nearby {
        lassign $cover cx0 cy0 cx1 cy1
        if {$cx0 <= $x0 && $cy0 <= $y0 && $cx1 >= $x1 && $cy1 >= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside && [llength [rect_minus $rect [lsort -unique $nearby]]] > 0} {
        lappend uncovered $rect
      }
    }
    dict set ::result cover $layer_name [list [llength $shapes] [llength $uncovered] [lindex $uncovered 0]]
  }
}

proc step_sdc {views mode} {
  read_cell_liberty ss
  read_verilog $views/$::design.v
  link_design $::design
  puts VIEWS_MARK
  read_sdc $views/${::design}_$mode.sdc
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [list [get_name $clock] [get_property $clock period] [get_property $clock is_propagated]]
  }
  dict set ::result clocks $clocks
}

if {[info exists ::env(VIEWS_STEP)]} {
  set step $::env(VIEWS_STEP)
  set ::result [dict create errors {}]
  if {[catch {step_$step {*}$::env(VIEWS_ARGUMENTS)} message]} {
    dict lappend ::result errors $message
  }
  set channel [open $::env(VIEWS_RESULT) w]
  puts $channel $::result
  close $channel
  exit 0
}

# ============================================================================
# Checker
# ============================================================================
source [file dirname [info script]]/../flow/rules.tcl

set input   $::env(CHECK_INPUT)
set build   $::env(BUILD)
set views   [expr {$::env(CHECK_VIEWS) ne "" ? $::env(CHECK_VIEWS) : "$build/views"}]
set work    $build/checks/views
set reports $build/reports
set script  [file normalize [info script]]
file delete -force $work
file mkdir $work $reports
set report [open $reports/check_views.txt w]
set misses 0

proc verdict {item pass text} {
  set line [format "%s %-14s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
  puts $line
  puts $::report $line
  if {!$pass} {
    incr ::misses
  }
}

# A verdict that passes with its text when no fault was found, and
# otherwise fails with the faults.
proc conclude {item faults text} {
  if {[llength $faults] == 0} {
    verdict $item 1 $text
  } else {
    verdict $item 0 [join $faults {; }]
  }
}

proc detail {text} {
  puts $::report "    $text"
}

proc finish {} {
  close $::report
  exit [expr {$::misses > 0 ? 1 : 0}]
}

proc brief {names} {
  set names [lsort $names]
  if {[llength $names] > 4} {
    return "[join [lrange $names 0 3] {, }] and [expr {[llength $names] - 4}] more"
  }
  return [join $names {, }]
}

puts $report "Database: $input"
puts $report "Input: $views\n"
if {![file exists $input]} {
  verdict database 0 "$input does not exist"
  finish
}
read_db $input

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Ports, cells and reserved tracks of the database
# ----------------------------------------------------------------------------
set all_ports    [dict create]
set signal_ports [dict create]
set supply_ports {}
foreach bterm [$block getBTerms] {
  set direction [string tolower [$bterm getIoType]]
  dict set all_ports [$bterm getName] $direction
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_ports [$bterm getName]
  } else {
    dict set signal_ports [$bterm getName] $direction
  }
}
set supply_ports [lsort $supply_ports]

set logic_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match TAPCELL* $master]} {
    incr logic_cells
  }
}

set reserved [dict create]
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  dict set reserved $layer_name centres [lsort -integer [reserved_track_centres $layer_name]]
  dict set reserved $layer_name keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  dict set reserved $layer_name horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
}
detail "database: [dict size $all_ports] ports, supply [join $supply_ports { and }], $logic_cells cells without fillers and taps"

# Names and directions of a view's ports against the database's. A supply
# port is inout in the database and may take any direction in a view.
proc compare_ports {expected found} {
  set missing {}
  set extra   {}
  set turned  {}
  set seen    [dict create]
  foreach entry $found {
    lassign $entry name direction
    dict set seen $name 1
    if {![dict exists $expected $name]} {
      lappend extra $name
    } elseif {[dict get $expected $name] ne "inout" && [dict get $expected $name] ne [string tolower $direction]} {
      lappend turned $name
    }
  }
  foreach name [dict keys $expected] {
    if {![dict exists $seen $name]} {
      lappend missing $name
    }
  }
  set faults {}
  if {[llength $missing] > 0} {
    lappend faults "[llength $missing] ports missing ([brief $missing])"
  }
  if {[llength $extra] > 0} {
    lappend faults "[llength $extra] ports not in the database ([brief $extra])"
  }
  if {[llength $turned] > 0} {
    lappend faults "[llength $turned] ports with another direction ([brief $turned])"
  }
  return $faults
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Every step runs in a fresh session under a time limit, and its log is
# split at the marks that it prints. A time-out, an exit status, a missing
# result, an error, and a warning or error line after a mark are faults of
# the section that the mark opens.
proc run_step {name tool arguments} {
  set log    $::work/$name.log
  set result $::work/$name.result
  set status 0
  if {[catch {
    exec env VIEWS_STEP=[lindex [split $name .] 0] VIEWS_ARGUMENTS=$arguments VIEWS_RESULT=$result \
      timeout --kill-after=60 1800 $tool -exit -no_init -no_splash $::script >& $log
  } message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
  }

  set step [dict create faults {} data {} sections {}]
  if {$status == 124 || $status == 137} {
    dict lappend step faults "timed out after 1800 s"
  } elseif {$status != 0} {
    dict lappend step faults "exit status $status, see $log"
  }
  if {![file exists $result]} {
    dict lappend step faults "no result, see $log"
  } else {
    set channel [open $result r]
    dict set step data [read $channel]
    close $channel
    foreach error [dict get $step data errors] {
      dict lappend step faults "error: [lindex [split $error \n] 0]"
    }
  }

  set section ""
  if {[file exists $log]} {
    set channel [open $log r]
    while {[gets $channel line] >= 0} {
      if {[regexp {^VIEWS_MARK ?(.*)$} $line -> section]} {
        set section [expr {$section eq "" ? "view" : $section}]
        dict set step sections $section {}
      } elseif {$section ne "" && [regexp {^\[?(WARNING|ERROR|Warning|Error)\y} $line]} {
        set warnings [dict get $step sections $section]
        lappend warnings $line
        dict set step sections $section $warnings
      }
    }
    close $channel
  }
  return $step
}

# The faults of one section: the step's own faults for the first section,
# then the section's warnings less the allowed ones, or a note that the
# view was never read.
proc section_faults {step section {allowed {}}} {
  set faults [expr {$section eq "view" ? [dict get $step faults] : {}}]
  if {![dict exists $step sections $section]} {
    lappend faults "the view was never read"
    return $faults
  }
  set warnings {}
  foreach line [dict get $step sections $section] {
    if {$line ni $allowed} {
      lappend warnings $line
    }
  }
  foreach line [lrange $warnings 0 2] {
    lappend faults [string range $line 0 160]
  }
  if {[llength $warnings] > 3} {
    lappend faults "[expr {[llength $warnings] - 3}] more warnings"
  }
  return $faults
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
set files [list $design.gds $design.lef ${design}_func_ss.lib ${design}_func_tt.lib ${design}_func_ff.lib \
  $design.v ${design}_pg.v $design.spef ${design}_func.sdc ${design}_shift.sdc rules_report.txt]
set absent {}
foreach name $files {
  if {![file isfile $views/$name] || [file size $views/$name] == 0} {
    lappend absent $name
  } else {
    detail [format "%-24s %12d bytes" $name [file size $views/$name]]
  }
}
set faults {}
if {[llength $absent] > 0} {
  lappend faults "[llength $absent] of [llength $files] views missing or empty in $views: [join $absent {, }]"
}
conclude files $faults "[llength $files] views present in $views"

# ----------------------------------------------------------------------------
# Banners
# ----------------------------------------------------------------------------
# Each view that the repository keeps names, in a comment on its first line,
# the make target and the release run that wrote it (flow/release.tcl).
source [file dirname [info script]]/../flow/release.tcl
set banner "written by make views ($::release_name, $::release_run)"
set faults {}
foreach name [list $design.lef ${design}_func_ss.lib ${design}_func_tt.lib ${design}_func_ff.lib \
  ${design}_func.sdc ${design}_shift.sdc rules_report.txt] {
  if {![file isfile $views/$name]} {
    lappend faults "$name does not exist"
    continue
  }
  set channel [open $views/$name r]
  gets $channel first
  close $channel
  if {[string first $banner $first] < 0} {
    lappend faults "$name does not start with a line that says '$banner'"
  }
}
conclude banners $faults "7 kept views start with '$banner'"

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
set final_gds [file dirname $input]/6_final.gds
set faults {}
if {![file isfile $views/$design.gds]} {
  lappend faults "$views/$design.gds does not exist"
} elseif {![file isfile $final_gds]} {
  lappend faults "$final_gds, the stream of the database, does not exist"
} elseif {[catch {exec cmp -s $views/$design.gds $final_gds}]} {
  lappend faults "$design.gds differs from $final_gds"
}
conclude gds $faults "$design.gds equals $final_gds"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
set step    [run_step lef openroad [list $views]]
set lef     [dict get $step data]
set faults  [section_faults $step view]
set pins    {}
set scale   1.0
if {![dict exists $lef pins]} {
  lappend faults "no pins were read"
} else {
  set pins  [dict get $lef pins]
  set scale [expr {double($dbu) / [dict get $lef dbu]}]
  lassign [dict get $lef size] width height
  set width  [expr {round($width * $scale)}]
  set height [expr {round($height * $scale)}]
  if {[dict get $lef class] ne "BLOCK"} {
    lappend faults "class [dict get $lef class], not BLOCK"
  }
  if {$width != [$die dx] || $height != [$die dy]} {
    lappend faults "size $width x $height, the die is [$die dx] x [$die dy] dbu"
  }
  lappend faults {*}[compare_ports $all_ports [lmap pin $pins {lrange $pin 0 1}]]

  set bare {}
  set layer_count [dict create]
  foreach pin $pins {
    lassign $pin name direction use layers
    set layers [lsort -unique $layers]
    if {[llength $layers] == 0} {
      lappend bare $name
    }
    foreach layer_name $layers {
      dict incr layer_count $layer_name
    }
    if {$name in $supply_ports} {
      set wanted [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
      if {$use ne $wanted || $layers ne "M9"} {
        lappend faults "supply pin $name is $use on {$layers}, not $wanted on M9"
      }
    }
  }
  if {[llength $bare] > 0} {
    lappend faults "[llength $bare] pins without a shape ([brief $bare])"
  }
  detail "LEF pins by layer: $layer_count"
}
conclude lef_pins $faults \
  "macro $design of the die's size, [llength $pins] pins named as the database's ports, [join $supply_ports { and }] on M9"

# Obstructions on every signal layer, and none on a reserved track. An
# obstruction covers a track when it comes closer to the centre line than
# half the minimum width plus the minimum spacing, as in the rules report,
# since a core wire on the track would then break the spacing rule.
set faults {}
if {![dict exists $lef obstructions]} {
  lappend faults "no obstructions were read"
} else {
  set obstructions [dict get $lef obstructions]
  set counts {}
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set count [expr {[dict exists $obstructions $layer_name] ? [llength [dict get $obstructions $layer_name]] : 0}]
    lappend counts "$layer_name $count"
    if {$count == 0 && $layer_name ni {M8 M9}} {
      lappend faults "no obstruction on $layer_name"
    }
  }
  detail "LEF obstructions by layer: [join $counts {, }]"

  foreach layer_name {M6 M7} {
    set centres    [dict get $reserved $layer_name centres]
    set keep       [dict get $reserved $layer_name keep]
    set horizontal [dict get $reserved $layer_name horizontal]
    set rects      [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}]
    set covering   0
    set covered    [dict create]
    set first      ""
    foreach rect $rects {
      lassign [lmap value $rect {expr {round($value * $scale)}}] x0 y0 x1 y1
      set low   [expr {$horizontal ? $y0 + [$die yMin] : $x0 + [$die xMin]}]
      set high  [expr {$horizontal ? $y1 + [$die yMin] : $x1 + [$die xMin]}]
      set index [lsearch -integer -sorted -bisect $centres [expr {$high + $keep - 1}]]
      set hit   0
      while {$index >= 0 && [lindex $centres $index] + $keep > $low} {
        dict set covered [lindex $centres $index] 1
        set hit 1
        incr index -1
      }
      if {$hit} {
        incr covering
        if {$first eq ""} {
          set first [format "(%.3f, %.3f) to (%.3f, %.3f)" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        }
      }
    }
    detail "$layer_name: [llength $rects] obstructions, [llength $centres] reserved tracks, [dict size $covered] covered"
    if {$covering > 0} {
      lappend faults "$covering $layer_name obstructions cover [dict size $covered] of [llength $centres] reserved tracks, first $first"
    }
  }
}
conclude lef_tracks $faults \
  "obstructions on M1 to M7, none on the [llength [dict get $reserved M6 centres]] reserved M6 and [llength [dict get $reserved M7 centres]] reserved M7 tracks"

# Every drawn shape of the block on M1 to M7 must lie under a pin or an
# obstruction, or a top router could draw over it.
set step   [run_step cover openroad [list $views $input]]
set cover  [dict get $step data]
set faults [section_faults $step view]
set total  0
if {![dict exists $cover cover]} {
  lappend faults "the drawn shapes were not compared"
} else {
  dict for {layer_name counts} [dict get $cover cover] {
    lassign $counts count missed first
    incr total $count
    detail "$layer_name: $count drawn shapes, $missed outside every pin and obstruction"
    if {$count == 0} {
      lappend faults "no drawn shape on $layer_name"
    }
    if {$missed > 0} {
      lassign $first x0 y0 x1 y1
      lappend faults [format "%d of %d drawn %s shapes outside every pin and obstruction, first (%.3f, %.3f) to (%.3f, %.3f)" \
        $missed $count $layer_name [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
  }
}
conclude lef_cover $faults "all $total drawn shapes on M1 to M7 lie under a pin or an obstruction"

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
set clock_to_output [dict create]
foreach corner {ss tt ff} {
  set step   [run_step lib.$corner sta [list $views $corner]]
  set lib    [dict get $step data]
  set faults [section_faults $step view]
  set count  0
  if {![dict exists $lib cells]} {
    lappend faults "no cell was read"
  } else {
    if {[dict get $lib cells] ne $design} {
      lappend faults "cells {[dict get $lib cells]}, not $design alone"
    }
    lappend faults {*}[compare_ports $all_ports [dict get $lib pins]]
    set count [llength [dict get $lib pins]]
    dict set clock_to_output $corner [dict get $lib clock_to_output]
    set supply_pins {}
    foreach pin [dict get $lib pins] {
      if {[lindex $pin 0] in $supply_ports} {
        lappend supply_pins [join $pin]
      }
    }
    detail "$corner model: [dict size [dict get $lib clock_to_output]] clock-to-output arcs, supply pins as {[join $supply_pins {, }]}"
  }
  conclude lib_$corner $faults "${design}_func_$corner.lib read, one cell with $count pins named as the database's ports"
}

# With several corners loaded, the fast model gets the slow corner's
# clock-to-output, so every arc must be slower at SS than at TT, and at
# TT than at FF.
set faults   {}
set compared 0
if {[dict size $clock_to_output] < 3} {
  lappend faults "not every model was read"
} else {
  set disordered {}
  dict for {arc slow} [dict get $clock_to_output ss] {
    if {![dict exists $clock_to_output tt $arc] || ![dict exists $clock_to_output ff $arc]} {
      lappend disordered "$arc (missing at a corner)"
      continue
    }
    set typical [dict get $clock_to_output tt $arc]
    set fast    [dict get $clock_to_output ff $arc]
    incr compared
    if {!($slow > $typical && $typical > $fast)} {
      lappend disordered "$arc ($slow, $typical, $fast ps)"
    }
  }
  if {$compared == 0} {
    lappend faults "the models have no clock-to-output arc"
  }
  if {[llength $disordered] > 0} {
    lappend faults "[llength $disordered] arcs not slower at SS than TT than FF: [brief $disordered]"
  }
  foreach arc {{viol_valid clk} {dr_valid clk} {ring_out_valid ring_clk}} {
    if {[dict exists $clock_to_output ss $arc] && [dict exists $clock_to_output tt $arc] && [dict exists $clock_to_output ff $arc]} {
      detail [format "clock-to-output %-26s ss %7.1f  tt %7.1f  ff %7.1f ps" [join $arc " from "] \
        [dict get $clock_to_output ss $arc] [dict get $clock_to_output tt $arc] [dict get $clock_to_output ff $arc]]
    }
  }
}
conclude lib_corners $faults "all $compared clock-to-output arcs slower at SS than at TT, and at TT than at FF"

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
set step    [run_step netlist sta [list $views]]
set netlist [dict get $step data]
set faults  [section_faults $step view]
if {![dict exists $netlist ports]} {
  lappend faults "the netlist was not linked"
} else {
  lappend faults {*}[compare_ports $signal_ports [dict get $netlist ports]]
  if {[dict get $netlist cells] != $logic_cells} {
    lappend faults "[dict get $netlist cells] cells, the database has $logic_cells without fillers and taps"
  }
  if {[dict get $netlist model] != 1} {
    lappend faults "the func SS model was not loaded beside the netlist"
  }
}
conclude netlist $faults \
  "$design.v linked with the kit's SS cells, the SRAM and the func SS model, $logic_cells cells, [dict size $signal_ports] signal ports"

set faults [section_faults $step spef]
if {[dict exists $netlist spef_errors]} {
  foreach error [dict get $netlist spef_errors] {
    lappend faults "error: [lindex [split $error \n] 0]"
  }
}
if {![dict exists $netlist annotation]} {
  lappend faults "no annotation report"
} else {
  lassign [dict get $netlist annotation] count partial unloaded loaded
  detail "spef: $count drivers unannotated, $unloaded of them drive no load; $partial partially annotated"
  if {[llength $loaded] > 0} {
    lappend faults "[llength $loaded] drivers of a net without parasitics ([brief $loaded])"
  }
  if {$partial > 0} {
    lappend faults "$partial drivers partially annotated"
  }
}
conclude spef $faults "$design.spef read onto the netlist, every driver of a net annotated"

# The SRAM's Liberty has no supply pins, so the timer warns once for each
# supply connection of an SRAM. Those warnings are counted, not faults.
set step       [run_step netlist_pg sta [list $views]]
set netlist_pg [dict get $step data]
set allowed    {}
if {[dict exists $netlist_pg macros] && [dict exists $step sections view]} {
  foreach line [dict get $step sections view] {
    if {[regexp {instance \\?(\S+)\s+port (\S+) not found} $line -> instance port]
        && $instance in [dict get $netlist_pg macros] && $port in $supply_ports} {
      lappend allowed $line
    }
  }
  detail "pg netlist: [llength $allowed] SRAM supply connections without a Liberty pin, on [llength [dict get $netlist_pg macros]] SRAMs"
}
set faults [section_faults $step view $allowed]
if {![dict exists $netlist_pg ports]} {
  lappend faults "the netlist was not linked"
} else {
  lappend faults {*}[compare_ports $all_ports [dict get $netlist_pg ports]]
  if {[dict get $netlist_pg cells] != $logic_cells} {
    lappend faults "[dict get $netlist_pg cells] cells, the database has $logic_cells without fillers and taps"
  }
}
conclude netlist_pg $faults \
  "${design}_pg.v linked with the kit's SS cells and the SRAM, $logic_cells cells, [dict size $all_ports] ports with [join $supply_ports { and }]"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
foreach mode {func shift} {
  set step   [run_step sdc.$mode sta [list $views $mode]]
  set sdc    [dict get $step data]
  set faults [section_faults $step view]
  if {![dict exists $sdc clocks]} {
    lappend faults "no clocks were read"
  } else {
    set names {}
    foreach clock [dict get $sdc clocks] {
      lassign $clock name period propagated
      lappend names $name
      if {!$propagated} {
        lappend faults "clock $name is not propagated"
      }
      detail [format "%s clock %s: period %.1f ps, propagated" $mode $name $period]
    }
    if {[lsort $names] ne {clk ring_clk}} {
      lappend faults "clocks {$names}, not clk and ring_clk"
    }
  }
  conclude sdc_$mode $faults "${design}_$mode.sdc read onto the netlist without a warning, clk and ring_clk propagated"
}

# ----------------------------------------------------------------------------
# Rules report
# ----------------------------------------------------------------------------
set faults   {}
set verdicts {}
set file     $views/rules_report.txt
if {![file isfile $file]} {
  lappend faults "$file does not exist"
} else {
  set channel [open $file r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set seen   [dict create]
  set header 0
  foreach line $lines {
    if {[regexp {^(PASS|FAIL) +(\S+) } $line -> result item]} {
      dict incr seen $item
      lappend verdicts "$item $result"
    } elseif {[regexp {^Database: } $line]} {
      set header 1
    } elseif {[regexp {^# } $line]} {
      continue
    } elseif {$line ne "" && ![regexp {^\s} $line]} {
      lappend faults "unparsed line: [string range $line 0 80]"
      break
    }
  }
  if {!$header} {
    lappend faults "no Database: line"
  }
  foreach item {clock_layers padding tracks_M6 tracks_M7} {
    set count [expr {[dict exists $seen $item] ? [dict get $seen $item] : 0}]
    if {$count != 1} {
      lappend faults "item $item reported $count times, once expected"
    }
  }
}
conclude rules_report $faults "every rule reported once: [join $verdicts {, }]"

finish
