#!/bin/sh
# ============================================================================
# block_figures.tcl : outline, pin, supply and track figures
# ============================================================================
# restart under openroad \
exec env BUILD="${BUILD:-build/bantry_vsu}" FIGURES_INPUT="${1:-${BUILD:-build/bantry_vsu}/6_final.odb}" openroad -exit -no_init -no_splash -threads 2 "$0"

source [file join [file dirname [info script]] .. flow rules.tcl]

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/bantry_vsu"}]
set input [expr {[info exists ::env(FIGURES_INPUT)] ? $::env(FIGURES_INPUT) : "$build/6_final.odb"}]
set report_file $build/reports/block_figures.txt
set lines {}

# A failed run leaves no report, so that figures of an older database are
# never read as those of this one.
proc give_up {text} {
  file delete -force $::report_file
  puts stderr "block_figures: $text"
  exit 1
}

proc emit {line} {
  lappend ::lines $line
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Sorted centres give one pitch when regular, and otherwise their smallest
# and largest step.
proc pitch_of {centres} {
  set steps {}
  for {set index 1} {$index < [llength $centres]} {incr index} {
    lappend steps [expr {[lindex $centres $index] - [lindex $centres $index-1]}]
  }
  set steps [lsort -integer -unique $steps]
  if {[llength $steps] == 0} {
    return "-"
  }
  if {[llength $steps] == 1} {
    return [um [lindex $steps 0]]
  }
  return "[um [lindex $steps 0]] to [um [lindex $steps end]]"
}

# Runs of pins are split where the step exceeds twice the smallest one.
proc run_count {centres} {
  if {[llength $centres] < 2} {
    return 1
  }
  set smallest ""
  for {set index 1} {$index < [llength $centres]} {incr index} {
    set step [expr {[lindex $centres $index] - [lindex $centres $index-1]}]
    if {$smallest eq "" || $step < $smallest} {
      set smallest $step
    }
  }
  set runs 1
  for {set index 1} {$index < [llength $centres]} {incr index} {
    if {[lindex $centres $index] - [lindex $centres $index-1] > 2 * $smallest} {
      incr runs
    }
  }
  return $runs
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if {![file exists $input]} {
  give_up "$input does not exist"
}
if {[catch {read_db $input} message]} {
  give_up "$input could not be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$input holds no block"
}
set tech [ord::get_db_tech]
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] == 0 || [$core dx] == 0} {
  give_up "$input has no die or core area"
}

emit "Database: $input"
emit "Design:   [$block getName]"
emit "Units:    um, from the south-west corner of the die"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
emit ""
emit "Outline"
emit [format "  %-22s %9s x %9s at (%s, %s) to (%s, %s)" die \
  [um [$die dx]] [um [$die dy]] [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
emit [format "  %-22s %9s x %9s at (%s, %s) to (%s, %s)" core \
  [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
emit [format "  %-22s %9.3f um2" "die area" [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]]
emit [format "  %-22s %9.3f um2" "core area" [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]]
emit [format "  %-22s %9.3f" "aspect (height/width)" [expr {[$die dy] / double([$die dx])}]]
emit [format "  %-22s %9s west, %s east, %s south, %s north" "core inset" \
  [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]] \
  [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]]]

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
set cells    0
set slvt     0
set taps     0
set fill     0
set ties     0
set macros   {}
set occupied 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![string match FILLER* $name]} {
    set occupied [expr {$occupied + [$master getWidth] * double([$master getHeight])}]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match FILLER* $name]} {
    incr fill
  } elseif {[string match TAPCELL* $name]} {
    incr taps
  } else {
    incr cells
    if {[string match CORE_TIE* [$master getType]]} {
      incr ties
    }
    if {[string first _SL $name] >= 0} {
      incr slvt
    }
  }
}
if {$cells == 0 || [llength $macros] == 0} {
  give_up "$input has $cells standard cells and [llength $macros] macros"
}

emit ""
emit "Instances"
emit [format "  %-22s %9d" "standard cells" $cells]
emit [format "  %-22s %9d (counted as standard cells)" "tie cells" $ties]
emit [format "  %-22s %9d (%.1f%% of standard cells)" "SLVT cells" $slvt [expr {100.0 * $slvt / $cells}]]
emit [format "  %-22s %9d" "tap cells" $taps]
emit [format "  %-22s %9d" "fill cells" $fill]
emit [format "  %-22s %9d" "macros" [llength $macros]]
emit [format "  %-22s %9.1f%% of the core (every instance but fill)" "utilisation" \
  [expr {100.0 * $occupied / ([$core dx] * double([$core dy]))}]]

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
set columns [dict create]
foreach inst $macros {
  dict lappend columns [[$inst getBBox] xMin] $inst
}

emit ""
emit "SRAM columns"
emit [format "  %-9s %-9s %-6s %-18s %-20s %s" "x from" "x to" count master orientation "y from - to"]
set previous_right ""
foreach x [lsort -integer [dict keys $columns]] {
  set insts [dict get $columns $x]
  set right   [$die xMin]
  set bottom  [$die yMax]
  set top     [$die yMin]
  set masters {}
  set orients {}
  foreach inst $insts {
    set box [$inst getBBox]
    set right  [expr {max($right, [$box xMax])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top    [expr {max($top, [$box yMax])}]
    lappend masters [[$inst getMaster] getName]
    lappend orients [$inst getOrient]
  }
  emit [format "  %-9s %-9s %-6d %-18s %-20s %s - %s" [um $x] [um $right] [llength $insts] \
    [join [lsort -unique $masters] ,] [join [lsort -unique $orients] ,] [um $bottom] [um $top]]
  if {$previous_right ne ""} {
    emit [format "  %-9s channel of %s to the column before" "" [um [expr {$x - $previous_right}]]]
  }
  set previous_right $right
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
# Each pin goes to the die edge nearest its shape's centre, and its position
# is the centre along that edge.
set edges    {west north east south}
set pins     [dict create]
set shapeless {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend shapeless [$bterm getName]
    continue
  }
  set box [lindex $boxes 0]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [dict create \
    west  [expr {$x - [$die xMin]}] north [expr {[$die yMax] - $y}] \
    east  [expr {[$die xMax] - $x}] south [expr {$y - [$die yMin]}]]
  set edge west
  foreach side $edges {
    if {[dict get $distance $side] < [dict get $distance $edge]} {
      set edge $side
    }
  }
  set position [expr {$edge in {west east} ? $y : $x}]
  set name   [$bterm getName]
  set bus    [regsub {\[.*} $name {}]
  set prefix [expr {[regexp {^([^_\[]+_)} $name -> head] ? $head : $bus}]
  dict lappend pins $edge [list $prefix $bus $position [[$box getTechLayer] getName] \
    [um [$box getDX]] [um [$box getDY]] $name]
}
if {$signal_ports == 0} {
  give_up "$input has no signal ports"
}
if {[llength $shapeless] > 0} {
  give_up "[llength $shapeless] of $signal_ports signal ports have no pin shape ([join [lrange $shapeless 0 4] {, }])"
}

proc pin_line {label entries} {
  set centres {}
  set layers  {}
  set sizes   {}
  foreach entry $entries {
    lassign $entry prefix bus position layer width height
    lappend centres $position
    lappend layers $layer
    lappend sizes "$width x $height"
  }
  set centres [lsort -integer $centres]
  if {[llength $centres] == 1} {
    set span [um [lindex $centres 0]]
  } else {
    set span "[um [lindex $centres 0]] to [um [lindex $centres end]]"
  }
  return [format "    %-16s %-5s %5d  %-15s %-16s %4d  %s" $label [join [lsort -unique $layers] ,] \
    [llength $centres] [join [lsort -unique $sizes] ,] [pitch_of $centres] [run_count $centres] $span]
}

emit ""
emit "Signal pins ($signal_ports ports, position along the edge)"
emit [format "    %-16s %-5s %5s  %-15s %-16s %4s  %s" group layer pins "shape (x by y)" pitch runs span]
foreach edge $edges {
  if {![dict exists $pins $edge]} {
    emit "  $edge: no pins"
    continue
  }
  set entries [lsort -integer -index 2 [dict get $pins $edge]]
  emit "  $edge"
  emit [pin_line "all" $entries]
  set groups [dict create]
  foreach entry $entries {
    dict lappend groups [lindex $entry 0] $entry
  }
  dict for {prefix members} $groups {
    set buses [dict create]
    foreach entry $members {
      dict lappend buses [lindex $entry 1] $entry
    }
    if {[dict size $buses] > 1} {
      emit [pin_line "${prefix}*" $members]
    }
    dict for {bus parts} $buses {
      emit [pin_line $bus $parts]
    }
  }
}

emit ""
emit "Clock pins"
foreach name {clk ring_clk} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    give_up "$input has no port $name"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  emit [format "  %-10s %s, centre (%s, %s), shape (%s, %s) to (%s, %s)" $name [[$box getTechLayer] getName] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Supply pins and straps
# ----------------------------------------------------------------------------
# Rows hold {layer direction width centre low high}, centre across the
# shape and low to high along it.
proc shape_row {layer box} {
  if {[$box getDY] > [$box getDX]} {
    return [list $layer vertical [$box getDX] [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
  }
  return [list $layer horizontal [$box getDY] [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
}

proc supply_lines {net rows} {
  set groups [dict create]
  foreach row $rows {
    dict lappend groups [lrange $row 0 1] $row
  }
  foreach key [lsort -decreasing [dict keys $groups]] {
    lassign $key layer direction
    set members [dict get $groups $key]
    set widths  {}
    set centres {}
    set low  ""
    set high ""
    foreach row $members {
      lassign $row - - width centre start end
      lappend widths [um $width]
      lappend centres $centre
      set low  [expr {$low eq "" ? $start : min($low, $start)}]
      set high [expr {$high eq "" ? $end : max($high, $end)}]
    }
    set centres [lsort -integer $centres]
    set axis  [expr {$direction eq "vertical" ? "x" : "y"}]
    set along [expr {$direction eq "vertical" ? "y" : "x"}]
    emit [format "  %-5s %-4s %-10s %-7s %-15s %s %s to %-9s %5d  %s %s to %s" $layer $net $direction \
      [join [lsort -unique $widths] ,] [pitch_of $centres] $axis [um [lindex $centres 0]] [um [lindex $centres end]] \
      [llength $centres] $along [um $low] [um $high]]
  }
}

set supply_header [format "  %-5s %-4s %-10s %-7s %-15s %-24s %5s  %s" layer net direction width pitch centres count extent]

emit ""
emit "Supply pins"
emit $supply_header
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    give_up "$input has no supply port $net"
  }
  set rows {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend rows [shape_row [[$box getTechLayer] getName] $box]
    }
  }
  if {[llength $rows] == 0} {
    give_up "supply port $net has no pin shape"
  }
  supply_lines $net $rows
}

# Straps are the stripes of the supply nets that run at least half the core,
# which leaves out the pads of the via stacks.
emit ""
emit "Supply straps and rails"
emit $supply_header
set strap_rows {}
foreach net {VDD VSS} {
  set straps {}
  set rails  [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set kind  [$wire getWireShapeType]
      set row   [shape_row $layer $wire]
      set reach [expr {[lindex $row 1] eq "vertical" ? [$core dy] : [$core dx]}]
      if {$kind eq "STRIPE" && [lindex $row 5] - [lindex $row 4] >= $reach / 2} {
        lappend straps $row
      } elseif {$kind eq "FOLLOWPIN"} {
        dict lappend rails $layer [um [lindex $row 2]]
      }
    }
  }
  if {[llength $straps] == 0} {
    give_up "supply net $net has no straps"
  }
  supply_lines $net $straps
  lappend strap_rows {*}$straps
  foreach layer [lsort [dict keys $rails]] {
    set widths [dict get $rails $layer]
    emit [format "  %-5s %-4s %-10s %-7s followpin rail pieces %d" $layer $net horizontal \
      [join [lsort -unique $widths] ,] [llength $widths]]
  }
}

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------
# An obstruction counts when it lies on a reserved centre and runs the
# whole die.
emit ""
emit "Reserved tracks (every ${::reserved_period}th track from index phase)"
emit [format "  %-5s %-10s %-8s %-8s %-6s %-8s %-8s %-10s %6s  %-16s %s" layer direction "track 0" pitch phase step first last tracks length obstructed]
foreach layer_name {M6 M7} {
  if {[catch {reserved_track_centres $layer_name} centres] || [llength $centres] < 2} {
    give_up "no reserved tracks on $layer_name"
  }
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set all [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set reserved [dict create]
  foreach centre $centres {
    dict set reserved $centre 1
  }
  set covered [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    if {$horizontal} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set whole  [expr {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set whole  [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}]
    }
    if {$whole && [dict exists $reserved $centre]} {
      dict set covered $centre 1
    }
  }
  set length [expr {$horizontal ? [$die dx] : [$die dy]}]
  emit [format "  %-5s %-10s %-8s %-8s %-6d %-8s %-8s %-10s %6d  %-16s %d of %d" $layer_name \
    [expr {$horizontal ? "horizontal" : "vertical"}] [um [lindex $all 0]] [um [expr {[lindex $all 1] - [lindex $all 0]}]] \
    [dict get $::reserved_phase $layer_name] [um [expr {[lindex $centres 1] - [lindex $centres 0]}]] \
    [um [lindex $centres 0]] [um [lindex $centres end]] [llength $centres] \
    "[um $length] ([expr {$horizontal ? "x" : "y"}])" [dict size $covered] [llength $centres]]
}

# M9 straps over the M7 grid
set m7_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set m7_first  [lindex $m7_tracks 0]
set m7_pitch  [expr {[lindex $m7_tracks 1] - $m7_first}]
set m7_phase  [dict get $::reserved_phase M7]
set indices   {}
set off_grid  0
set on_reserved 0
foreach row $strap_rows {
  lassign $row layer direction width centre
  if {$layer ne "M9" || $direction ne "vertical"} {
    continue
  }
  if {($centre - $m7_first) % $m7_pitch != 0} {
    incr off_grid
    continue
  }
  set index [expr {($centre - $m7_first) / $m7_pitch}]
  lappend indices $index
  if {$index % $::reserved_period == $m7_phase} {
    incr on_reserved
  }
}
set indices [lsort -integer $indices]
set steps {}
for {set position 1} {$position < [llength $indices]} {incr position} {
  lappend steps [expr {[lindex $indices $position] - [lindex $indices $position-1]}]
}
emit [format "  M9 strap centres on M7 tracks %s to %s, step %s, %d on a reserved track, %d off the track grid" \
  [lindex $indices 0] [lindex $indices end] [join [lsort -integer -unique $steps] ,] $on_reserved $off_grid]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir [file dirname $report_file]
set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
