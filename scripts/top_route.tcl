#!/bin/sh
# ============================================================================
# top_route.tcl : top-level routing to the block from its abstract
# ============================================================================
# restart under openroad \
out="${BUILD:-build/bantry_vsu}/top_route"; mkdir -p "$out" && rm -f "$out/top_route.txt" && env TOP_ROUTE_LEF="${1:-${TOP_ROUTE_LEF:-views/bantry_vsu.lef}}" TOP_ROUTE_DIR="$out" TOP_ROUTE_THREADS="${THREADS:-3}" openroad -exit -no_init -no_splash -threads "${THREADS:-3}" -log "$out/top_route.log" "$0"; status=$?; grep -q '^PASS ' "$out/top_route.txt" 2> /dev/null && [ $status -eq 0 ] && exit 0; grep -q '^FAIL ' "$out/top_route.txt" 2> /dev/null || echo "FAIL top_route      openroad stopped with status $status before a verdict, see $out/top_route.log"; exit 1

# The script routes the block's signal pins to the die edge, and then
# runs itself again in a fresh session, chosen by TOP_ROUTE_PART, for the
# nets over the block.
set design   bantry_vsu
set lef      $::env(TOP_ROUTE_LEF)
set out      $::env(TOP_ROUTE_DIR)
set threads  $::env(TOP_ROUTE_THREADS)
set part     [expr {[info exists ::env(TOP_ROUTE_PART)] ? $::env(TOP_ROUTE_PART) : "pins"}]
set item     [dict get {pins top_route tracks top_tracks} $part]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set script   [file normalize [info script]]
set started  [clock seconds]
set report   [open $out/top_route.txt w]
puts $report "Input: $lef"

source [file dirname $script]/../flow/rules.tcl
source [file dirname $script]/wire_shapes.tcl

proc verdict {pass text} {
  set line [format "%s %-14s %s" [expr {$pass ? "PASS" : "FAIL"}] $::item $text]
  puts $line
  puts $::report $line
  close $::report
  exit [expr {$pass ? 0 : 1}]
}

proc detail {text} {
  puts "    $text"
  puts $::report "    $text"
}

proc brief {names} {
  set names [lsort -dictionary $names]
  if {[llength $names] > 4} {
    return "[join [lrange $names 0 3] {, }] and [expr {[llength $names] - 4}] more"
  }
  return [join $names {, }]
}

# A tool command whose error ends the run with a verdict. The tool raises
# the message number alone, and its text is in the log.
proc attempt {step command} {
  if {[catch {uplevel 1 $command} message]} {
    verdict 0 "$step stopped with [lindex [split $message \n] 0], see $::out/top_route.log"
  }
}

# ============================================================================
# Views
# ============================================================================
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
foreach file [list $tech_lef $lef] {
  if {![file isfile $file]} {
    verdict 0 "$file does not exist"
  }
}
attempt "reading the technology LEF" {read_lef $tech_lef}
attempt "reading the abstract" {read_lef $lef}

set db     [ord::get_db]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  verdict 0 "$lef has no macro $design"
}

# ============================================================================
# Top floorplan
# ============================================================================
# The margin is a multiple of 0.576 um, so that the M3 to M7 tracks of the
# top fall on those of the block, and of 0.256 um, so that every fourth
# M6 and M7 track counted from the top's origin is one of the block's
# reserved tracks.
set chip   [odb::dbChip_create $db $tech]
set block  [odb::dbBlock_create $chip top]
set margin [expr {round(2.304 * $dbu)}]
set width  [$master getWidth]
set height [$master getHeight]
set die_x  [expr {$width + 2 * $margin}]
set die_y  [expr {$height + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $die_x $die_y]

# FIRM is the database's name for the FIXED status of DEF.
set inst [odb::dbInst_create $block $master u_vsu]
$inst setOrient R0
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Block pins to top pins
# ----------------------------------------------------------------------------
# Each signal pin gets a top pin of its own size, on its own layer and
# track, at the facing die edge. The pin side is that of the port shape
# that touches the block edge.
set sides [dict create west 0 east 0 north 0 south 0]
foreach mterm [expr {$part eq "pins" ? [$master getMTerms] : {}}] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set edge ""
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$x0 == 0} {
        set edge [list west $layer 0 [expr {$y0 + $margin}] [expr {$x1 - $x0}] [expr {$y1 + $margin}]]
      } elseif {$x1 == $width} {
        set edge [list east $layer [expr {$die_x - ($x1 - $x0)}] [expr {$y0 + $margin}] $die_x [expr {$y1 + $margin}]]
      } elseif {$y0 == 0} {
        set edge [list south $layer [expr {$x0 + $margin}] 0 [expr {$x1 + $margin}] [expr {$y1 - $y0}]]
      } elseif {$y1 == $height} {
        set edge [list north $layer [expr {$x0 + $margin}] [expr {$die_y - ($y1 - $y0)}] [expr {$x1 + $margin}] $die_y]
      }
    }
  }
  if {$edge eq ""} {
    verdict 0 "pin $name has no shape on the block edge"
  }
  lassign $edge side layer x0 y0 x1 y1

  set net   [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  set bpin  [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  [$inst findITerm $name] connect $net
  dict incr sides $side
}
set block_pins [llength [$block getNets]]
if {$part eq "pins"} {
  detail "block pins by side: $sides"
  if {$block_pins == 0} {
    verdict 0 "the abstract has no signal pin"
  }
}

# ----------------------------------------------------------------------------
# Nets over the block
# ----------------------------------------------------------------------------
# The core routes over the block on the reserved M6 and M7 tracks, which
# the abstract must leave open. Eight nets on each layer cross the whole
# die on reserved tracks spread over the block. The global router sends
# such nets round the block instead of along a free reserved M6 track, so
# each is drawn on its track before routing. The detailed router keeps a
# drawn wire only where it breaks no rule against the abstract, and each
# net must still run on its track from one block edge to the other.
set crossings {}
foreach {layer_name low_edge high_edge} [expr {$part eq "tracks" ? {M6 west east M7 south north} : {}}] {
  set layer      [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set half       [expr {[$layer getWidth] / 2}]
  set length     [expr {2 * [$layer getPitch]}]
  set span       [expr {$horizontal ? $height : $width}]
  set over {}
  foreach centre [reserved_track_centres $layer_name] {
    if {$centre > $margin && $centre < $margin + $span} {
      lappend over $centre
    }
  }
  if {[llength $over] < 8} {
    verdict 0 "only [llength $over] reserved $layer_name tracks over the block"
  }
  for {set index 0} {$index < 8} {incr index} {
    set centre [lindex $over [expr {int(($index + 0.5) * [llength $over] / 8)}]]
    set name   cross_${layer_name}_$index
    set net    [odb::dbNet_create $block $name]
    foreach side [list $low_edge $high_edge] {
      set bterm [odb::dbBTerm_create $net ${name}_$side]
      $bterm setIoType [expr {$side eq $low_edge ? "INPUT" : "OUTPUT"}]
      set bpin [odb::dbBPin_create $bterm]
      if {$horizontal} {
        set x0 [expr {$side eq $low_edge ? 0 : $die_x - $length}]
        odb::dbBox_create $bpin $layer $x0 [expr {$centre - $half}] [expr {$x0 + $length}] [expr {$centre + $half}]
      } else {
        set y0 [expr {$side eq $low_edge ? 0 : $die_y - $length}]
        odb::dbBox_create $bpin $layer [expr {$centre - $half}] $y0 [expr {$centre + $half}] [expr {$y0 + $length}]
      }
      $bpin setPlacementStatus FIRM
    }

    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    if {$horizontal} {
      $encoder addPoint $half $centre
      $encoder addPoint [expr {$die_x - $half}] $centre
    } else {
      $encoder addPoint $centre $half
      $encoder addPoint $centre [expr {$die_y - $half}]
    }
    $encoder end
    lappend crossings [list $net $layer $centre $horizontal]
  }
}

# ============================================================================
# Routing
# ============================================================================
# M8 and M9 carry the product's power grid, so top signals stop at M7.
set_routing_layers -signal M2-M7
attempt "global routing" {global_route -congestion_iterations 30 -congestion_report_file $out/top_route_congestion.rpt -verbose}

# The global router gives drawn nets no guides, and the detailed router
# stops without any, so each drawn net is guided along the row or column
# of global routing cells that holds its track.
if {[llength $crossings] > 0} {
  set grid    [$block getGCellGrid]
  set columns [lsort -integer [$grid getGridX]]
  set rows    [lsort -integer [$grid getGridY]]
  set channel [open $out/top_route.guide w]
  foreach crossing $crossings {
    lassign $crossing net layer centre horizontal
    set lines [expr {$horizontal ? $rows : $columns}]
    set index [lsearch -integer -sorted -bisect $lines $centre]
    set low   [lindex $lines $index]
    set high  [expr {$index + 1 < [llength $lines] ? [lindex $lines [expr {$index + 1}]] : ($horizontal ? $die_y : $die_x)}]
    if {$horizontal} {
      set rect [list 0 $low $die_x $high]
    } else {
      set rect [list $low 0 $high $die_y]
    }
    puts $channel "[$net getName]\n(\n[join $rect] [$layer getName]\n)"
  }
  close $channel
  attempt "reading the guides" {read_guides $out/top_route.guide}
}
attempt "detailed routing" {
  detailed_route -output_drc $out/top_route_drc.rpt -droute_end_iter 20 -verbose 1
}
write_db $out/top_route.odb

# ============================================================================
# Verdict
# ============================================================================
# Violations as the router left them in its marker category
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  verdict 0 "the detailed router left no violation markers"
}
set violations [$category getMarkerCount]

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
# Two shapes of a net join when they touch on one metal layer, or when a
# cut touches the metal above or below it. Every pin of the net must end
# up in one group.
proc joined {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  if {$ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} {
    return 0
  }
  if {$layer_a eq $layer_b} {
    return 1
  }
  foreach {cut metal} [list $layer_a $layer_b $layer_b $layer_a] {
    if {[$cut getType] eq "CUT" && ($metal eq [$cut getLowerLayer] || $metal eq [$cut getUpperLayer])} {
      return 1
    }
  }
  return 0
}

proc group_of {index} {
  while {$::parent($index) != $index} {
    set index $::parent($index)
  }
  return $index
}

set unrouted  {}
set open      {}
set pin_count 0
foreach net [$block getNets] {
  set shapes [lmap shape [signal_shapes $net] {lrange $shape 0 4}]
  if {[llength $shapes] == 0} {
    lappend unrouted [$net getName]
    continue
  }

  # Shapes of one pin start in one group, since the ports of a LEF pin
  # are joined inside the block.
  array unset ::parent
  for {set index 0} {$index < [llength $shapes]} {incr index} {
    set ::parent($index) $index
  }
  set pins {}
  foreach bterm [$net getBTerms] {
    set first [llength $shapes]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set ::parent([llength $shapes]) $first
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins $first
  }
  foreach iterm [$net getITerms] {
    set first [llength $shapes]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          set ::parent([llength $shapes]) $first
          lappend shapes [list [$box getTechLayer] [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
      }
    }
    lappend pins $first
  }
  incr pin_count [llength $pins]

  set count [llength $shapes]
  for {set first 0} {$first < $count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      set group_first  [group_of $first]
      set group_second [group_of $second]
      if {$group_first != $group_second && [joined [lindex $shapes $first] [lindex $shapes $second]]} {
        set ::parent($group_second) $group_first
      }
    }
  }
  if {[llength [lsort -unique [lmap pin $pins {group_of $pin}]]] > 1} {
    lappend open [$net getName]
  }
}

# ----------------------------------------------------------------------------
# Clearance to the block
# ----------------------------------------------------------------------------
# The detailed router lets a wire onto an obstruction that overlaps a pin
# of the same block, as if the obstruction were part of the pin, and a top
# wire there would short to block metal. Every routed shape is therefore
# held to the minimum spacing from every obstruction on its layer.
set tile [expr {2 * $dbu}]
set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  set rect [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lassign $rect x0 y0 x1 y1
  for {set column [expr {$x0 / $tile}]} {$column <= $x1 / $tile} {incr column} {
    for {set row [expr {$y0 / $tile}]} {$row <= $y1 / $tile} {incr row} {
      dict lappend obstructions "$layer $column $row" $rect
    }
  }
}

set crowded {}
set crowding_shapes 0
foreach net [$block getNets] {
  set hit 0
  foreach shape [signal_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set spacing [$layer getSpacing]
    set near {}
    for {set column [expr {($x0 - $spacing) / $tile}]} {$column <= ($x1 + $spacing) / $tile} {incr column} {
      for {set row [expr {($y0 - $spacing) / $tile}]} {$row <= ($y1 + $spacing) / $tile} {incr row} {
        if {[dict exists $obstructions "$layer $column $row"]} {
          lappend near {*}[dict get $obstructions "$layer $column $row"]
        }
      }
    }
    foreach rect $near {
      lassign $rect ox0 oy0 ox1 oy1
      set dx [expr {max(0, max($ox0 - $x1, $x0 - $ox1))}]
      set dy [expr {max(0, max($oy0 - $y1, $y0 - $oy1))}]
      if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
        incr crowding_shapes
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    lappend crowded [$net getName]
  }
}

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------
set off_track {}
foreach crossing $crossings {
  lassign $crossing net layer centre horizontal
  set high  [expr {$margin + ($horizontal ? $width : $height)}]
  set spans {}
  foreach shape [signal_shapes $net] {
    lassign $shape shape_layer x0 y0 x1 y1 kind
    if {$shape_layer ne $layer || $kind ne "wire"} {
      continue
    }
    if {$horizontal && ($y0 + $y1) / 2 == $centre} {
      lappend spans [list $x0 $x1]
    } elseif {!$horizontal && ($x0 + $x1) / 2 == $centre} {
      lappend spans [list $y0 $y1]
    }
  }
  set reach $margin
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {$start <= $reach} {
      set reach [expr {max($reach, $end)}]
    }
  }
  if {$reach < $high} {
    lappend off_track [$net getName]
  }
}

# ----------------------------------------------------------------------------
# Nets over the block, in a session of their own
# ----------------------------------------------------------------------------
# These nets are routed on a copy of the abstract that keeps its M6 and M7
# obstructions alone. They are single wires on those layers, so no other
# layer bears on their rules, and the merged obstructions below slow the
# detailed router more than tenfold on every tile that they cross.
set nets [llength [$block getNets]]
set tracks_line ""
if {$part eq "pins"} {
  set upper  $out/top_route_upper.lef
  set source [open $lef r]
  set copy   [open $upper w]
  set section ""
  set layer_name ""
  while {[gets $source line] >= 0} {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set section obstructions
    } elseif {$section eq "obstructions" && [string trim $line] eq "END"} {
      set section ""
    } elseif {$section eq "obstructions" && $word eq "LAYER"} {
      set layer_name [lindex [string trim $line] 1]
    }
    if {$section ne "obstructions" || $word eq "OBS" || $layer_name in {M6 M7}} {
      puts $copy $line
    }
  }
  close $source
  close $copy

  set tracks_dir $out/tracks
  file mkdir $tracks_dir
  file delete $tracks_dir/top_route.txt
  catch {
    exec env TOP_ROUTE_PART=tracks TOP_ROUTE_LEF=$upper TOP_ROUTE_DIR=$tracks_dir \
      timeout --kill-after=60 1800 openroad -exit -no_init -no_splash -threads $threads \
      -log $tracks_dir/top_route.log $script >& $tracks_dir/session.log
  }
  if {[file exists $tracks_dir/top_route.txt]} {
    set channel [open $tracks_dir/top_route.txt r]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(PASS|FAIL) } $line]} {
        set tracks_line $line
      } elseif {[regexp {^    (.*)$} $line -> text]} {
        detail "tracks: $text"
      }
    }
    close $channel
  }
}

detail "nets: $nets, pins: $pin_count, router violations: $violations"
detail "run time: [expr {[clock seconds] - $started}] s"
set faults {}
if {[llength $unrouted] > 0} {
  lappend faults "[llength $unrouted] nets without wire ([brief $unrouted])"
}
if {[llength $open] > 0} {
  lappend faults "[llength $open] nets open ([brief $open])"
}
if {[llength $off_track] > 0} {
  lappend faults "[llength $off_track] nets off their reserved track over the block ([brief $off_track])"
}
if {[llength $crowded] > 0} {
  lappend faults "$crowding_shapes shapes of [llength $crowded] nets on or within minimum spacing of a block obstruction ([brief $crowded])"
}
if {$violations > 0} {
  lappend faults "$violations routing violations, see $out/top_route_drc.rpt"
}

if {$part eq "tracks"} {
  if {[llength $faults] > 0} {
    verdict 0 [join $faults {; }]
  }
  verdict 1 "[llength $crossings] nets on reserved M6 and M7 tracks across the block, connected, none within minimum spacing of a block obstruction, 0 routing violations"
}

if {![regexp {^(PASS|FAIL) +\S+ +(.*)$} $tracks_line -> tracks_verdict tracks_text]} {
  lappend faults "the nets over the block gave no verdict, see $out/tracks/session.log"
} elseif {$tracks_verdict eq "FAIL"} {
  lappend faults "over the block, $tracks_text"
}
if {[llength $faults] > 0} {
  verdict 0 [join $faults {; }]
}
verdict 1 "$block_pins block pins routed to the die edge and connected, none within minimum spacing of a block obstruction, 0 routing violations; $tracks_text"
