#!/bin/sh
# ============================================================================
# rules_report.tcl : product manufacturability rules on the routed block
# ============================================================================
# restart under openroad \
exec env BUILD="${BUILD:-build/bantry_vsu}" CHECK_INPUT="${1:-build/bantry_vsu/6_final.odb}" openroad -exit -no_init -no_splash "$0"

set script_dir [file dirname [info script]]
source $script_dir/wire_shapes.tcl
source $script_dir/../flow/wire_type.tcl
source $script_dir/wire_patches.tcl
source $script_dir/../flow/rules.tcl

set input   $::env(CHECK_INPUT)
set reports $::env(BUILD)/reports
file mkdir $reports
set report [open $reports/rules_report.txt w]
set misses 0

proc verdict {item pass text} {
  set line [format "%s %-14s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
  puts $line
  puts $::report $line
  if {!$pass} {
    incr ::misses
  }
}

proc detail {text} {
  puts $::report "    $text"
}

proc finish {} {
  close $::report
  exit [expr {$::misses > 0 ? 1 : 0}]
}

if {![file exists $input]} {
  verdict database 0 "$input does not exist"
  finish
}
read_db $input
puts $report "Database: $input\n"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# ============================================================================
# Clock trunk layers
# ============================================================================
# A trunk net is a clock net whose loads include a buffer, inverter or clock
# gate of the tree, from the clock port down to the last buffer above the
# leaves. Nets are found by tracing each clock port through the tree.
proc tree_cell {master} {
  return [regexp {^(BUF|INV|CKINV|ICG|HB)} [$master getName]]
}

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each input port is traced through the tree cells. It is a clock port
# when the trace reaches a clock pin of a register, latch or macro.
proc trace_tree {net} {
  set nets    {}
  set trunks  {}
  set cells   0
  set clocked 0
  set queue   [list $net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $nets} {
      continue
    }
    lappend nets $net
    set trunk 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[string match ICG* [$master getName]] && $pin ne "CLK"} {
        continue
      }
      # The tree builder adds dummy loads for balance, whose output drives
      # nothing. They are loads, not tree cells.
      set output [tree_output [$iterm getInst]]
      set driven [expr {$output ne "" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1}]
      if {[tree_cell $master] && $driven} {
        set trunk 1
        incr cells
        lappend queue [$output getNet]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$trunk} {
      lappend trunks $net
    }
  }
  return [list $clocked $trunks $cells]
}

set clock_ports {}
set trunks      {}
set tree_cells  0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  lassign [trace_tree $net] clocked port_trunks cells
  if {$clocked} {
    lappend clock_ports [$bterm getName]
    lappend trunks {*}$port_trunks
    incr tree_cells $cells
  }
}
if {[llength $clock_ports] == 0} {
  verdict clock_layers 0 "no input port reaches a register clock pin"
  finish
}
detail "clock ports: [join $clock_ports {, }]"
detail "trunk nets: [llength $trunks]"

# Pin access: below M5 a trunk net may only climb to its own pins. Every
# wire or via shape under M5 must lie inside a window of one row height
# (0.27 um) around a pin of the net, cell or port. A router that leaves the
# window below M5 is routing the trunk there, which is what the rule forbids.
set access_window 270
set low_level     5
set high_level    7

proc net_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc shape_level {layer} {
  if {[$layer getType] eq "ROUTING"} {
    return [$layer getRoutingLevel]
  }
  # Cuts count as the metal below them.
  return [[$layer getLowerLayer] getRoutingLevel]
}

set routed_trunks 0
set offenders {}
set access_shapes 0
set farthest 0
foreach net $trunks {
  set shapes [signal_shapes $net]
  if {[llength $shapes] == 0} {
    continue
  }
  # The router's patches count as shapes of the net
  set shapes [concat $shapes [wire_patches [$net getWire]]]
  incr routed_trunks
  set pins [net_pin_boxes $net]
  set bad {}
  set net_farthest 0
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1 kind
    set level [shape_level $layer]
    if {$level > $high_level || ($level == $high_level && [$layer getType] ne "ROUTING")} {
      lappend bad "[$layer getName] ([um $x0], [um $y0])"
      continue
    }
    if {$level >= $low_level} {
      continue
    }
    # Reach: how far the shape sticks out of the box of its nearest pin
    set reach ""
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      set out [expr {max($px0 - $x0, $x1 - $px1, $py0 - $y0, $y1 - $py1, 0)}]
      if {$reach eq "" || $out < $reach} {
        set reach $out
      }
    }
    if {$reach ne "" && $reach <= $access_window} {
      incr access_shapes
    } else {
      lappend bad "[$layer getName] ([um $x0], [um $y0]) to ([um $x1], [um $y1])"
      if {$reach ne "" && $reach > $net_farthest} {
        set net_farthest $reach
      }
    }
  }
  if {[llength $bad] > 0} {
    lappend offenders [$net getName]
    set farthest [expr {max($farthest, $net_farthest)}]
    detail "clock net [$net getName]: [llength $bad] shapes off M5-M7, up to [um $net_farthest] um from a pin, first [lindex $bad 0]"
  }
}

if {$tree_cells == 0} {
  verdict clock_layers 0 "no clock tree is built: the clock ports reach no buffer or clock gate"
} elseif {$routed_trunks < [llength $trunks]} {
  verdict clock_layers 0 "[expr {[llength $trunks] - $routed_trunks}] of [llength $trunks] trunk nets carry no routing"
} else {
  verdict clock_layers [expr {[llength $offenders] == 0}] \
    [string trim "[llength $offenders] of [llength $trunks] trunk nets leave M5-M7, reaching up to [um $farthest] um from a pin of their own ($access_shapes pin access shapes within 0.27 um of a pin) [lrange $offenders 0 2]"]
}

# ============================================================================
# Cell padding
# ============================================================================
# Every cell with five or more signal pins needs one free site on its left
# and on its right in its row. Fillers count as free sites, because they
# are added after routing only to continue the wells and rails. Macros
# count as neighbours of the rows that they cross.
set padded [dict create]
foreach master [padded_masters] {
  dict set padded $master 1
}
set rows [$block getRows]
if {[llength $rows] == 0} {
  verdict padding 0 "the database has no rows"
  finish
}
set site_width [[[lindex $rows 0] getSite] getWidth]

set bands [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [string match FILLER* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros $box
    continue
  }
  dict lappend bands [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded $master] [$inst getName]]
}
dict for {y cells} $bands {
  foreach box $macros {
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      dict lappend bands $y [list [$box xMin] [$box xMax] 0 macro]
    }
  }
}

set checked 0
set crowded {}
dict for {y cells} $bands {
  set cells [lsort -integer -index 0 [dict get $bands $y]]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 x1 pad name
    if {!$pad} {
      continue
    }
    incr checked
    set left  [expr {$index > 0 && [lindex $cells $index-1 1] > $x0 - $site_width}]
    set right [expr {$index < $count - 1 && [lindex $cells $index+1 0] < $x1 + $site_width}]
    if {$left || $right} {
      lappend crowded $name
      detail [format "padding: %s at (%s, %s) has a neighbour within one site on its %s" \
        $name [um $x0] [um $y] [expr {$left ? "left" : "right"}]]
    }
  }
}
verdict padding [expr {$checked > 0 && [llength $crowded] == 0}] \
  [string trim "[llength $crowded] of $checked cells with five or more signal pins lack a free site on a side [lrange $crowded 0 2]"]

# ============================================================================
# Reserved M6 and M7 tracks
# ============================================================================
# The tracks come from the database, the period and phase from the flow's
# rules. A reserved track is free when no shape of the block, signal or
# supply, wire, via or pin, comes closer to its centre line than half the
# minimum width plus the minimum spacing, so that a core wire drawn there
# later is legal. The routing obstructions that reserve the tracks are not
# shapes of the block and are left out.
set centres_by_layer [dict create]
set keep_by_layer    [dict create]
set horizontal_by_layer [dict create]
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    verdict tracks_$layer_name 0 "no track grid on $layer_name"
    finish
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set all [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set phase [dict get $reserved_phase $layer_name]
  set centres {}
  for {set index $phase} {$index < [llength $all]} {incr index $reserved_period} {
    lappend centres [lindex $all $index]
  }
  dict set centres_by_layer $layer_name [lsort -integer $centres]
  dict set keep_by_layer $layer_name [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  dict set horizontal_by_layer $layer_name $horizontal
  detail "$layer_name: [llength $centres] reserved of [llength $all] tracks, phase $phase, period $reserved_period"
}

proc on_reserved {layer_name low high} {
  set centres [dict get $::centres_by_layer $layer_name]
  set keep    [dict get $::keep_by_layer $layer_name]
  set index [lsearch -integer -sorted -bisect $centres [expr {$high + $keep - 1}]]
  if {$index < 0} {
    return ""
  }
  set centre [lindex $centres $index]
  if {$centre + $keep > $low} {
    return $centre
  }
  return ""
}

set blocked [dict create M6 {} M7 {}]
set shape_count [dict create M6 0 M7 0]
proc check_shape {owner shape} {
  lassign $shape layer x0 y0 x1 y1 kind
  set layer_name [$layer getName]
  if {$layer_name ni {M6 M7}} {
    return
  }
  dict incr ::shape_count $layer_name
  if {[dict get $::horizontal_by_layer $layer_name]} {
    set centre [on_reserved $layer_name $y0 $y1]
  } else {
    set centre [on_reserved $layer_name $x0 $x1]
  }
  if {$centre ne ""} {
    dict lappend ::blocked $layer_name $owner
    detail [format "track: %s %s %s (%s, %s) to (%s, %s) on the reserved track at %s" \
      $layer_name $kind $owner [um $x0] [um $y0] [um $x1] [um $y1] [um $centre]]
  }
}

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set shapes [supply_shapes $net]
  } else {
    set shapes [signal_shapes $net]
    if {[llength $shapes] > 0} {
      incr routed_nets
      set shapes [concat $shapes [wire_patches [$net getWire]]]
    }
  }
  foreach shape $shapes {
    check_shape [$net getName] $shape
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check_shape "pin [$bterm getName]" [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
    }
  }
}

# Before routing only supply shapes and pins exist, which is not the
# routed block that the rule is held on.
foreach layer_name {M6 M7} {
  set owners [dict get $blocked $layer_name]
  if {$routed_nets == 0} {
    verdict tracks_$layer_name 0 \
      "no signal net is routed, [llength $owners] of [dict get $shape_count $layer_name] supply and pin shapes on a reserved track"
    continue
  }
  verdict tracks_$layer_name [expr {[llength $owners] == 0}] \
    [string trim "[llength $owners] of [dict get $shape_count $layer_name] $layer_name shapes on a reserved track ([llength [dict get $centres_by_layer $layer_name]] tracks, one in $reserved_period) [lrange [lsort -unique $owners] 0 2]"]
}

finish
