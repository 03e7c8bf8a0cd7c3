# ============================================================================
# route_mend.tcl : clock trunk nets whose shapes below M5 come close to
# another trunk's, or leave their pins' access window, routed again with
# every other net held
# ============================================================================
# The mend stage, after the keep-out stage, in three sessions (env ROUND):
#  - trunks:  finds the trunk nets to route again: one net of each pair of
#             trunks whose M2 to M4 shapes stand within spacing plus
#             margin of each other without a parallel run (corner to
#             corner or end to end), the one with fewer pins; and each
#             trunk with a shape below M5 outside the access window of
#             its pins, patches counted. They are routed again as the
#             trunk steps of the route stage routed them: M2 to M4
#             blocked outside their pin windows, their own global-route
#             guides, every other net held as a special net with its wire
#             (the other trunks with their M2 to M4 shapes grown by the
#             keep-out stage's margins). A new wire stands only if it stays
#             inside its access window, is named in no violation and is in
#             no such pair; otherwise the net gets its old wire back. A
#             pair left whose close shape is a patch (a via landing
#             extended to the minimum area) has that patch mirrored about
#             its via landing, kept only if the pair goes, no new pair
#             comes and the net stays inside its access window.
#             Writes 6_mend.odb (a copy of 6_keepout.odb if nothing is
#             found) and the names with new wires in 6_mend_trunks.txt.
#  - signals: the signal nets within spacing plus margin of the new trunk
#             shapes, and those the trunk session's router named, routed
#             again with every trunk held and grown (the keep-out stage's
#             round).
#  - check:   the trunks' wires marked FIXED and the router's check of the
#             whole block, which mends end-of-line classes against them
#             (the keep-out stage's check round).
# ROUND=list prints what the trunk session would route again and stops.
#
# Why: run 19's sign-off found one corner spacing violation on M4 between
# two trunk nets of one clock gate's subtree (u_line_cam.clk_line[22] and
# clknet_0_u_line_cam.clk_line[22]). The shape at fault is a patch, a
# rectangle that the router adds to a via landing short of the minimum
# area: u_line_cam.clk_line[22]'s M4 landing was extended by 73 nm to
# touch, 24 nm across, the corner of the other net's landing on the next
# track. The path iterator that the earlier stages use to copy a trunk's
# wire into special wiring (hold_routed_net) and to list its shapes
# (signal_shapes) does not return patches, so neither the trunk steps nor
# the keep-out stage saw that shape; this stage reads patches from the
# wire's operations (scripts/wire_patches.tcl) wherever it lists or holds
# shapes. Counted with its patches, delaynet_15_clk's M4 landing on run
# 19's database reaches 0.287 um from its pin, past the access window of
# 0.27 um; the rules report counts patches since, and this stage routes
# such a net again too.
source flow/common.tcl
source flow/rules.tcl
source flow/trunk_route.tcl
source flow/wire_type.tcl
source scripts/wire_shapes.tcl
source scripts/wire_patches.tcl

# Procedures of the earlier stages, read from their scripts so that those
# scripts, and so their databases, stay as they are: the keep-out stage's
# loader and violation reader, and the repair stage's star guides
set channel [open flow/route_keepout.tcl]
set text [read $channel]
close $channel
if {![regexp {\nproc source_proc .*?\n\}\n} $text loader]} {
  error "procedure source_proc not found in flow/route_keepout.tcl"
}
eval $loader
source_proc flow/route_keepout.tcl report_nets
source_proc flow/route_repair.tcl star_guides

set round   $::env(ROUND)
set margins [dict create M2 9 M3 9 M4 24]
set report  [open $reports/6_route.rpt a]
set trunk_file $build/6_mend_trunks.txt
set bin 1000

# ----------------------------------------------------------------------------
# Shapes with patches
# ----------------------------------------------------------------------------
# A trunk with a shape below M5, patches included, outside the access
# window around its own pins: the rules report's test (off_layer_trunk of
# the trunk steps reads the paths only)
proc off_window {net window} {
  set pins [pin_windows [list $net] $window]
  foreach shape [concat [signal_shapes $net] [wire_patches [$net getWire]]] {
    lassign $shape layer x0 y0 x1 y1
    set level [expr {[$layer getType] eq "ROUTING" ? [$layer getRoutingLevel] : [[$layer getLowerLayer] getRoutingLevel]}]
    if {$level >= 5} {
      continue
    }
    set inside 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 1
    }
  }
  return 0
}

# A net's M2 to M4 shapes, patches included, each {name x0 y0 x1 y1}
proc lower_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set kept {}
  foreach shape [concat [signal_shapes $net] [wire_patches $wire]] {
    lassign $shape layer x0 y0 x1 y1
    set name [$layer getName]
    if {[dict exists $::margins $name]} {
      lappend kept [list $name $x0 $y0 $x1 $y1]
    }
  }
  return $kept
}

# The box of a wire's points, grown by 0.5 um for widths, via landings and
# patches (the points are the X and Y operations of its stream; the
# wire's own bounding box is not callable from Tcl)
proc wire_box {wire} {
  set xs {}
  set ys {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    set opcode [expr {[$wire getOpcode $index] & 0x1f}]
    if {$opcode == 4} {
      lappend xs [$wire getData $index]
    } elseif {$opcode == 5} {
      lappend ys [$wire getData $index]
    }
  }
  if {[llength $xs] == 0 || [llength $ys] == 0} {
    error "wire of net [[$wire getNet] getName] has no point"
  }
  return [list [expr {[tcl::mathfunc::min {*}$xs] - 500}] [expr {[tcl::mathfunc::min {*}$ys] - 500}] \
    [expr {[tcl::mathfunc::max {*}$xs] + 500}] [expr {[tcl::mathfunc::max {*}$ys] + 500}]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc reach {name} {
  return [expr {[[[ord::get_db_tech] findLayer $name] getSpacing] + [dict get $::margins $name]}]
}

# Shapes in bins of 1 um, each {owner x0 y0 x1 y1} under "layer,bx,by"
proc bin_shapes {bins owner shapes} {
  foreach shape $shapes {
    lassign $shape name x0 y0 x1 y1
    set r [reach $name]
    for {set bx [expr {($x0 - $r) / $::bin}]} {$bx <= ($x1 + $r) / $::bin} {incr bx} {
      for {set by [expr {($y0 - $r) / $::bin}]} {$by <= ($y1 + $r) / $::bin} {incr by} {
        dict lappend bins "$name,$bx,$by" [list $owner $x0 $y0 $x1 $y1]
      }
    }
  }
  return $bins
}

# The binned shapes of other owners within spacing plus margin of a shape,
# each {owner gap run} where run is the parallel run along the layer's
# direction (over 0 for wires side by side) and gap the distance apart
proc close_shapes {bins owner shape} {
  lassign $shape name x0 y0 x1 y1
  set r [reach $name]
  set horizontal [expr {[[[ord::get_db_tech] findLayer $name] getDirection] eq "HORIZONTAL"}]
  set found {}
  for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
      if {![dict exists $bins "$name,$bx,$by"]} {
        continue
      }
      foreach other [dict get $bins "$name,$bx,$by"] {
        lassign $other who tx0 ty0 tx1 ty1
        if {$who eq $owner} {
          continue
        }
        if {$x0 < $tx1 + $r && $tx0 < $x1 + $r && $y0 < $ty1 + $r && $ty0 < $y1 + $r} {
          set overlap_x [expr {min($x1, $tx1) - max($x0, $tx0)}]
          set overlap_y [expr {min($y1, $ty1) - max($y0, $ty0)}]
          set dx [expr {max(0, -$overlap_x)}]
          set dy [expr {max(0, -$overlap_y)}]
          set gap [expr {sqrt($dx * $dx + $dy * $dy)}]
          set run [expr {$horizontal ? $overlap_x : $overlap_y}]
          lappend found [list $who $gap $run $name $x0 $y0 $x1 $y1 $tx0 $ty0 $tx1 $ty1]
        }
      }
    }
  }
  return $found
}

# Pairs of trunk nets within spacing plus margin on M2 to M4 with no
# parallel run, each {netA netB detail}, netA before netB by name
proc close_trunk_pairs {trunks} {
  set bins [dict create]
  set shapes [dict create]
  foreach net $trunks {
    dict set shapes $net [lower_shapes $net]
    set bins [bin_shapes $bins $net [dict get $shapes $net]]
  }
  set pairs [dict create]
  foreach net $trunks {
    foreach shape [dict get $shapes $net] {
      foreach hit [close_shapes $bins $net $shape] {
        set other [lindex $hit 0]
        if {[lindex $hit 2] > 0} {
          continue
        }
        set a [$net getName]
        set b [$other getName]
        if {[string compare $a $b] > 0} {
          continue
        }
        set key [list $net $other]
        if {![dict exists $pairs $key] || [lindex [dict get $pairs $key] 1] > [lindex $hit 1]} {
          dict set pairs $key $hit
        }
      }
    }
  }
  return $pairs
}

# A routed net held as a special net (hold_routed_net) with its patches,
# and for a trunk (grow 1) each M2 to M4 shape grown by the margin: its
# patches too if grow_patches is 1, else its path shapes only, as the
# keep-out stage grew them
proc hold_with_patches {net grow {grow_patches 1}} {
  set tech [ord::get_db_tech]
  set wire [$net getWire]
  set patches [wire_patches $wire]
  set lower {}
  if {$grow} {
    set lower [lower_shapes $net]
    if {!$grow_patches} {
      set lower {}
      foreach shape [signal_shapes $net] {
        lassign $shape layer x0 y0 x1 y1
        if {[dict exists $::margins [$layer getName]]} {
          lappend lower [list [$layer getName] $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  hold_routed_net $net
  set swire [lindex [$net getSWires] 0]
  foreach patch $patches {
    lassign $patch layer x0 y0 x1 y1
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
  }
  foreach shape $lower {
    lassign $shape name x0 y0 x1 y1
    set m [dict get $::margins $name]
    odb::dbSBox_create $swire [$tech findLayer $name] \
      [expr {$x0 - $m}] [expr {$y0 - $m}] [expr {$x1 + $m}] [expr {$y1 + $m}] NONE
  }
  return [llength $lower]
}

# Guides of the given nets from the global route's guide file, which the
# trunk steps routed by; a net with none stops the stage
proc read_net_guides {nets file} {
  set tech  [ord::get_db_tech]
  set wanted [dict create]
  foreach net $nets {
    $net clearGuides
    dict set wanted [$net getName] $net
  }
  set channel [open $file]
  set net ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "(" || $line eq ""} {
      continue
    } elseif {$line eq ")"} {
      set net ""
    } elseif {[llength $line] == 1} {
      set net [expr {[dict exists $wanted $line] ? [dict get $wanted $line] : ""}]
    } elseif {$net ne ""} {
      lassign $line x0 y0 x1 y1 name
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
  }
  close $channel
  foreach net $nets {
    if {[llength [$net getGuides]] == 0} {
      error "trunk net [$net getName] has no guides in $file"
    }
    lift_local_guides $net
  }
}

proc guide_box {net grow} {
  set xs {}
  set ys {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $grow}] [expr {[tcl::mathfunc::min {*}$ys] - $grow}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $grow}] [expr {[tcl::mathfunc::max {*}$ys] + $grow}]]
}

proc read_trunk_file {} {
  if {![file exists $::trunk_file]} {
    error "the trunk session's list $::trunk_file does not exist"
  }
  set channel [open $::trunk_file]
  set names [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "trunk net $name of $::trunk_file is not in the database"
    }
    lappend nets $net
  }
  return $nets
}

# A net's shapes on every routing and cut layer, patches included, each
# {layer x0 y0 x1 y1}
proc net_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  foreach shape [concat [signal_shapes $net] [wire_patches $wire]] {
    lassign $shape layer x0 y0 x1 y1
    lappend shapes [list $layer $x0 $y0 $x1 $y1]
  }
  return $shapes
}

# Two nets' wires with shapes of one layer closer than the layer's spacing
# (overlapping ones included)
proc wires_close {a b} {
  if {![boxes_overlap [wire_box [$a getWire]] [wire_box [$b getWire]]]} {
    return 0
  }
  set others [net_shapes $b]
  foreach shape [net_shapes $a] {
    lassign $shape layer x0 y0 x1 y1
    set spacing [$layer getSpacing]
    foreach other $others {
      lassign $other layer_b tx0 ty0 tx1 ty1
      if {$layer_b ne $layer} {
        continue
      }
      if {$x0 < $tx1 + $spacing && $tx0 < $x1 + $spacing && $y0 < $ty1 + $spacing && $ty0 < $y1 + $spacing} {
        return 1
      }
    }
  }
  return 0
}

# A routed net's new wire destroyed and its detached old wire attached
proc give_back {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [dict get $::old_wires [$net getName]] attach $net
}

# A net's wire written again with the patch on the given layer and box
# mirrored about the point that it follows, along the layer's direction:
# the router extends a via landing short of the minimum area to one side,
# and the other side may be clear. Returns the mirrored box {name x0 y0 x1
# y1}, or an empty list if the wire has no such patch.
proc mirror_patch {net name box} {
  set wire [$net getWire]
  set operations [wire_operations $wire]
  set horizontal [expr {[[[ord::get_db_tech] findLayer $name] getDirection] eq "HORIZONTAL"}]
  set layer ""
  set found -1
  set index 0
  foreach operation $operations {
    switch -- [lindex $operation 0] {
      path {
        set layer [[lindex $operation 1] getName]
      }
      point - point_ext {
        lassign [lrange $operation 1 2] x y
      }
      rect {
        lassign [lrange $operation 1 4] dx0 dy0 dx1 dy1
        set rect [list [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
          [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
        if {$layer eq $name && $rect eq $box} {
          if {$found >= 0} {
            error "net [$net getName]: two patches at $name $box"
          }
          set found $index
          set mirrored [expr {$horizontal ? [list [expr {-$dx1}] $dy0 [expr {-$dx0}] $dy1] : [list $dx0 [expr {-$dy1}] $dx1 [expr {-$dy0}]]}]
          lassign $mirrored mx0 my0 mx1 my1
          set result [list $name [expr {$x + min($mx0, $mx1)}] [expr {$y + min($my0, $my1)}] \
            [expr {$x + max($mx0, $mx1)}] [expr {$y + max($my0, $my1)}]]
        }
      }
    }
    incr index
  }
  if {$found < 0} {
    return {}
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set count [llength $operations]
  for {set index 0} {$index < $count} {incr index} {
    set operation [lindex $operations $index]
    switch -- [lindex $operation 0] {
      path {
        set next [lindex $operations [expr {$index + 1}]]
        if {[lindex $next 0] eq "rule"} {
          $encoder newPath [lindex $operation 1] [lindex $operation 2] [lindex $next 1]
          incr index
        } else {
          $encoder newPath [lindex $operation 1] [lindex $operation 2]
        }
      }
      point     { $encoder addPoint [lindex $operation 1] [lindex $operation 2] }
      point_ext { $encoder addPoint [lindex $operation 1] [lindex $operation 2] [lindex $operation 3] }
      via       { $encoder addVia [lindex $operation 1] }
      tech_via  { $encoder addTechVia [lindex $operation 1] }
      rect      {
        if {$index == $found} {
          $encoder addRect {*}$mirrored
        } else {
          $encoder addRect {*}[lrange $operation 1 4]
        }
      }
      iterm     { $encoder addITerm [lindex $operation 1] }
      bterm     { $encoder addBTerm [lindex $operation 1] }
      rule      { error "net [$net getName]: a rule that follows no path" }
    }
  }
  $encoder end
  # The wire read back must be the old one with that patch alone changed
  set after [wire_operations [$net getWire]]
  if {[llength $after] != $count} {
    error "net [$net getName]: the wire with its patch mirrored has [llength $after] operations, not $count"
  }
  for {set index 0} {$index < $count} {incr index} {
    set old [lindex $operations $index]
    set new [lindex $after $index]
    if {$index == $found} {
      if {$new ne [list rect {*}$mirrored]} {
        error "net [$net getName]: the mirrored patch reads $new"
      }
    } elseif {$old ne $new} {
      error "net [$net getName]: operation $index of the wire with its patch mirrored differs ($old, $new)"
    }
  }
  return $result
}

# Pairs left within spacing plus margin whose close shape on one side is
# a patch: the patch is mirrored about its via landing if that takes the
# pair away, brings the net into no new pair and keeps it inside its pins'
# access window; otherwise it is mirrored back. Returns the nets changed,
# each with a line for the report.
proc mirror_pair_patches {trunks} {
  set pairs [close_trunk_pairs $trunks]
  set changed {}
  dict for {key hit} $pairs {
    lassign $key a b
    lassign $hit who gap run name x0 y0 x1 y1 tx0 ty0 tx1 ty1
    foreach {net box other} [list $a [list $x0 $y0 $x1 $y1] $b $b [list $tx0 $ty0 $tx1 $ty1] $a] {
      set mirrored [mirror_patch $net $name $box]
      if {[llength $mirrored] == 0} {
        continue
      }
      set after [close_trunk_pairs $trunks]
      set reasons {}
      if {[dict exists $after $key]} {
        lappend reasons "the pair is still within spacing plus margin"
      }
      dict for {new_key new_hit} $after {
        if {$net in $new_key && ![dict exists $pairs $new_key]} {
          lappend reasons "a new pair with [[lindex [lsearch -all -inline -not -exact $new_key $net] 0] getName]"
        }
      }
      if {[off_window $net $::access_window]} {
        lappend reasons "a shape outside its pins' access window"
      }
      set where [format "%s %.3f %.3f %.3f %.3f um" $name {*}[lmap v $box {expr {$v / 1000.0}}]]
      set to [format "%.3f %.3f %.3f %.3f um" {*}[lmap v [lrange $mirrored 1 4] {expr {$v / 1000.0}}]]
      if {[llength $reasons] == 0} {
        lappend changed $net "mend: patch of trunk net [$net getName] at $where, within spacing plus margin of [$other getName], mirrored about its via landing to $to"
        set pairs $after
        break
      }
      # Mirrored back: the mirrored box is the patch now
      lassign $mirrored - mx0 my0 mx1 my1
      if {[mirror_patch $net $name [list $mx0 $my0 $mx1 $my1]] ne [list $name {*}$box]} {
        error "net [$net getName]: the patch at $where was not mirrored back"
      }
      utl::info FLW 97 "Mend: patch of trunk net [$net getName] at $where left as it was: mirrored to $to, [join $reasons {, }]."
    }
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Trunk session
# ----------------------------------------------------------------------------
if {$round eq "trunks" || $round eq "list"} {
  if {$round eq "trunks"} {
    file delete $build/6_mend.odb $trunk_file $reports/6_route_mend_trunks_drc.rpt
  }
  load_stage $build/6_keepout.odb
  set block   [ord::get_db_block]
  set tech    [ord::get_db_tech]
  set started [clock seconds]
  apply_clock_layers
  set trunks [clock_trunk_nets]

  set pairs [close_trunk_pairs $trunks]
  set chosen {}
  dict for {key hit} $pairs {
    lassign $key a b
    lassign $hit who gap run name x0 y0 x1 y1 tx0 ty0 tx1 ty1
    # The net with fewer pins is routed again (by name if equal), so that
    # the smaller tree changes
    set pick [expr {[llength [$a getITerms]] <= [llength [$b getITerms]] ? $a : $b}]
    if {$pick ni $chosen} {
      lappend chosen $pick
    }
    set line [format "mend: trunk nets %s and %s on %s, %.1f nm apart, parallel run %d nm (%.3f %.3f %.3f %.3f against %.3f %.3f %.3f %.3f um); %s routed again" \
      [$a getName] [$b getName] $name $gap $run \
      [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] \
      [expr {$tx0 / 1000.0}] [expr {$ty0 / 1000.0}] [expr {$tx1 / 1000.0}] [expr {$ty1 / 1000.0}] [$pick getName]]
    if {$round eq "trunks"} {
      puts $report $line
    }
    utl::info FLW 90 $line
  }
  # Trunks whose patches leave their pins' access window (a via landing
  # extended to the minimum area past the window's edge)
  set access_window 270
  foreach net $trunks {
    if {[off_window $net $access_window]} {
      set line "mend: trunk net [$net getName] has a shape below M5 outside its pins' access window of $access_window nm, patches counted; routed again"
      if {$round eq "trunks"} {
        puts $report $line
      }
      utl::info FLW 95 $line
      if {$net ni $chosen} {
        lappend chosen $net
      }
    }
  }
  if {$round eq "list"} {
    exit
  }
  set channel [open $trunk_file w]
  foreach net $chosen {
    puts $channel [$net getName]
  }
  close $channel
  if {[llength $chosen] == 0} {
    puts $report "mend: no pair of trunk nets within spacing plus margin on M2 to M4 and no trunk outside its access window, nothing routed again"
    close $report
    close [open $reports/6_route_mend_trunks_drc.rpt w]
    write_db $build/6_mend.odb
    exit
  }

  # Guides and windows, as the trunk steps gave them
  read_net_guides $chosen $build/6_route.guide
  set own_window 200
  foreach net $chosen {
    dict set net_windows [$net getName] [separating_window $net $own_window]
  }

  # Held: every other trunk, grown, and every signal net with its wire. A
  # session that held only the signal nets near the routed trunks gave
  # 1,944 violations between held and unheld signal nets (end-of-line
  # classes, at the ends of the separate shapes of a held wire), none of
  # which the router could mend; with every other net held, the router
  # judges only the routed trunks. The signal nets are held as they are:
  # grown by the keep-out margins as well, on run 19's database, they
  # left the router 18 violations against them, and only 1 of 7 trunks
  # got a new wire (5 of 7 with them held as they are).
  set trunk_set [dict create]
  foreach net $trunks {
    dict set trunk_set $net 1
  }
  set grown 0
  set streams [dict create]
  set held {}
  set unwired {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $chosen} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      # A net of one pin (an unread SRAM output) has no wire to hold
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "mend: net [$net getName] has pins to join and no wire"
      }
      lappend unwired $net
      $net setSpecial
      continue
    }
    set grow [dict exists $trunk_set $net]
    dict set streams [$net getName] [wire_stream [$net getWire]]
    lappend held $net
    incr grown [hold_with_patches $net $grow]
  }
  # The routed nets' wires are detached, and given back to a net whose new
  # wire fails
  set old_wires [dict create]
  foreach net $chosen {
    set wire [$net getWire]
    dict set old_wires [$net getName] $wire
    $wire detach
  }

  # M2 to M4 blocked outside the routed nets' pin windows
  set obstructions {}
  foreach rect [window_complement [pin_windows $chosen $own_window]] {
    foreach layer {M2 M3 M4} {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$rect]
    }
  }
  utl::info FLW 91 "Mend: [llength $chosen] trunk nets routed again, [llength $held] other nets held ([expr {[llength $trunks] - [llength $chosen]}] trunks with $grown grown shapes), [llength $obstructions] obstructions on M2 to M4."

  clear_access_points
  detailed_route \
    -output_drc      $reports/6_route_mend_trunks_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1

  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set changed {}
  foreach net $unwired {
    $net clearSpecial
  }
  foreach net $held {
    release_net $net
    if {[wire_stream [$net getWire]] ne [dict get $streams [$net getName]]} {
      lappend changed [$net getName]
    }
  }
  if {[llength $changed] > 0} {
    error "mend: the wires of [llength $changed] held nets differ after release ([join [lrange $changed 0 9] {, }])"
  }
  # A new wire stands if it stays inside its pins' access window below M5,
  # patches counted (the rules report's test), the router names it in no
  # violation, and it is in no pair within spacing plus margin of another
  # trunk; otherwise the net gets its old wire back and stays as it was.
  lassign [report_nets $reports/6_route_mend_trunks_drc.rpt] left named
  set pairs_after [close_trunk_pairs $trunks]
  set paired [dict create]
  dict for {key hit} $pairs_after {
    foreach net $key {
      dict set paired $net 1
    }
  }
  set kept {}
  set restored {}
  set restored_nets {}
  foreach net $chosen {
    set reasons {}
    if {[$net getWire] eq "NULL"} {
      lappend reasons "no wire"
    } else {
      if {[off_window $net $access_window]} {
        lappend reasons "a shape below M5 outside its pins' access window"
      }
      if {[$net getName] in $named} {
        lappend reasons "named in a violation"
      }
      if {[dict exists $paired $net]} {
        lappend reasons "still within spacing plus margin of another trunk"
      }
    }
    if {[llength $reasons] == 0} {
      lappend kept $net
    } else {
      give_back $net
      lappend restored_nets $net
      lappend restored "[$net getName] ([join $reasons {, }])"
    }
  }
  # The nets were routed together, each while the others' old wires were
  # detached, so a new wire can stand where a net given back has its old
  # one: in run 21 the new wire of clknet_1_0__leaf_clk_check shorted the
  # old wire given back to delaynet_3_clk (sign-off's lvs), and neither
  # the router (both held, then both FIXED) nor the pair test (a parallel
  # run) saw it. A new wire within its layer's spacing of a wire given
  # back is given back too, until none is; the old wires stood together
  # before the stage.
  set again 1
  while {$again} {
    set again 0
    foreach net $kept {
      foreach other $restored_nets {
        if {[wires_close $net $other]} {
          give_back $net
          set kept [lsearch -all -inline -not -exact $kept $net]
          lappend restored_nets $net
          lappend restored "[$net getName] (within spacing of the old wire given back to [$other getName])"
          set again 1
          break
        }
      }
      if {$again} {
        break
      }
    }
  }
  foreach net $kept {
    odb::dbWire_destroy [dict get $old_wires [$net getName]]
  }
  # A pair left, as in run 27 (u_line_cam.clk_line[27], given back its old
  # wire, 12 nm end to end on M4 from clknet_leaf_10_clk_cam, whose via
  # landing the router had extended by a patch towards it), may be taken
  # away by mirroring that patch. A net so changed is listed with the nets
  # given new wires, so that the signal session clears its neighbours and
  # the check session judges it.
  set mirrored {}
  foreach {net line} [mirror_pair_patches $trunks] {
    puts $report $line
    utl::info FLW 98 $line
    lappend mirrored $net
  }
  set channel [open $trunk_file w]
  foreach net [concat $kept [lmap net $mirrored {expr {$net in $kept ? [continue] : $net}}]] {
    puts $channel [$net getName]
  }
  close $channel
  set left_pairs [dict size [close_trunk_pairs $trunks]]
  puts $report "mend trunks: [llength $chosen] trunk nets routed again, [llength $held] other nets held and given back unchanged, $left violations in the router's report; new wires kept on [llength $kept] ([join [lmap net $kept {$net getName}] {, }]); old wires given back to [llength $restored] ([join $restored {; }]); patches mirrored on [llength $mirrored] ([join [lmap net $mirrored {$net getName}] {, }]); $left_pairs trunk pairs left within spacing plus margin ([expr {[clock seconds] - $started}] s)"
  foreach line $restored {
    utl::warn FLW 94 "Mend: old wire given back to $line."
  }
  close $report
  check_antennas -report_file $reports/6_route_mend_trunks_antenna.rpt
  write_db $build/6_mend.odb
  exit
}

# ----------------------------------------------------------------------------
# Signal session
# ----------------------------------------------------------------------------
if {$round eq "signals"} {
  set output $reports/6_route_mend_signals_drc.rpt
  file delete $output
  load_stage $build/6_mend.odb
  set block   [ord::get_db_block]
  set tech    [ord::get_db_tech]
  set started [clock seconds]
  apply_clock_layers
  set trunks [clock_trunk_nets]
  set chosen [read_trunk_file]
  if {[llength $chosen] == 0} {
    puts $report "mend signals: no trunk net was routed again, nothing to do"
    close $report
    close [open $output w]
    exit
  }
  set trunk_set [dict create]
  foreach net $trunks {
    dict set trunk_set $net 1
  }
  # Only nets whose wire's box meets a new trunk wire's box are read
  # shape by shape
  set bins [dict create]
  set boxes {}
  foreach net $chosen {
    set bins [bin_shapes $bins $net [lower_shapes $net]]
    lappend boxes [wire_box [$net getWire]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $trunk_set $net] || [$net getWire] eq "NULL"} {
      continue
    }
    set box [wire_box [$net getWire]]
    set inside 0
    foreach region $boxes {
      if {[boxes_overlap $box $region]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      continue
    }
    foreach shape [lower_shapes $net] {
      if {[llength [close_shapes $bins $net $shape]] > 0} {
        lappend nets $net
        break
      }
    }
  }
  set near [llength $nets]
  lassign [report_nets $reports/6_route_mend_trunks_drc.rpt] count names
  set skipped {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the trunk session's report names $name, which is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $trunk_set $net]} {
      lappend skipped $name
    } elseif {$net ni $nets} {
      lappend nets $net
    }
  }
  set selection "$near signal nets within spacing plus margin of the new trunk shapes, [expr {[llength $nets] - $near}] more named by the trunk session's $count violations (not routed: [join $skipped {, }])"
  if {[llength $nets] == 0} {
    puts $report "mend signals: $selection, nothing routed again"
    close $report
    close [open $output w]
    exit
  }
  foreach net $nets {
    if {[llength [$net getGuides]] == 0} {
      star_guides $net
    }
  }
  # The trunks routed again are grown with their patches, whose
  # neighbours were selected above; the other trunks as the keep-out stage
  # grew them (path shapes), their patches held as they are. Run 19's
  # keep-out never cleared the neighbours of patches, and sign-off reports
  # nothing there; grown, those patches gave 308 violations against nets
  # not selected, still 308 after four iterations.
  set trunk_streams [dict create]
  set grown 0
  foreach net $trunks {
    dict set trunk_streams [$net getName] [wire_stream [$net getWire]]
    incr grown [hold_with_patches $net 1 [expr {$net in $chosen}]]
  }
  # Every signal net not selected is held too, with its wire and patches.
  # In run 21 this session held only the trunks, so the router was free to
  # move any signal net: the stage changed 24 signal nets where this
  # session had selected 14, and 4 of the changed nets ended in corner
  # spacing on M5 with trunks that the stage had not touched (sign-off's
  # routing check), a class that the router's check with the trunks FIXED
  # does not see.
  set selected [dict create]
  foreach net $nets {
    dict set selected $net 1
  }
  set held {}
  set unwired {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $trunk_set $net] || [dict exists $selected $net]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "mend signals: net [$net getName] has pins to join and no wire"
      }
      lappend unwired $net
      $net setSpecial
      continue
    }
    dict set trunk_streams [$net getName] [wire_stream [$net getWire]]
    lappend held $net
    hold_with_patches $net 0
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 92 "Mend signals: $selection ([join [lmap net $nets {$net getName}] {, }]); [llength $trunks] trunks held with $grown grown shapes, [llength $held] other signal nets held."
  # Eight iterations: on run 19's database the 13 nets went from 1,197
  # violations to 20 in the third iteration and stayed there to the
  # ninth; the router's wider searches after it raised them to 328 by the
  # 26th. What is left is against grown shapes or held trunks, and the
  # check session mends the real classes with the trunks FIXED.
  clear_access_points
  detailed_route \
    -output_drc      $output \
    -droute_end_iter 8 \
    -verbose         1
  set changed {}
  foreach net $unwired {
    $net clearSpecial
  }
  foreach net [concat $trunks $held] {
    release_net $net
    if {[wire_stream [$net getWire]] ne [dict get $trunk_streams [$net getName]]} {
      lappend changed [$net getName]
    }
  }
  if {[llength $changed] > 0} {
    error "mend signals: the wires of [llength $changed] held nets differ after release ([join [lrange $changed 0 9] {, }])"
  }
  lassign [report_nets $output] left
  puts $report "mend signals: $selection ([join [lmap net $nets {$net getName}] {, }]) routed again, trunks held with $grown grown shapes and [llength $held] other signal nets held, all given back unchanged, $left violations left ([expr {[clock seconds] - $started}] s)"
  close $report
  check_antennas -report_file $reports/6_route_mend_signals_antenna.rpt
  write_db $build/6_mend.odb
  exit
}

# ----------------------------------------------------------------------------
# Check session: the trunks FIXED, the router's check of the whole block
# ----------------------------------------------------------------------------
if {$round eq "check"} {
  set output $reports/6_route_mend_check_drc.rpt
  file delete $output
  load_stage $build/6_mend.odb
  set block   [ord::get_db_block]
  set started [clock seconds]
  apply_clock_layers
  set trunks [clock_trunk_nets]
  set chosen [read_trunk_file]
  if {[llength $chosen] == 0} {
    puts $report "mend check: no trunk net was routed again, nothing to check"
    close $report
    close [open $output w]
    exit
  }
  foreach net [$block getNets] {
    $net clearGuides
  }
  read_guides $build/6_route.guide
  set starred 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      star_guides $net
      incr starred
    }
  }
  set trunk_streams [dict create]
  foreach net $trunks {
    set_wire_type $net FIXED
    dict set trunk_streams [$net getName] [wire_stream [$net getWire]]
  }
  utl::info FLW 93 "Mend check: [llength $trunks] trunk nets FIXED, $starred nets given star guides."
  clear_access_points
  detailed_route \
    -output_drc      $output \
    -droute_end_iter 64 \
    -verbose         1
  set changed {}
  foreach net $trunks {
    if {[wire_stream [$net getWire]] ne [dict get $trunk_streams [$net getName]]} {
      lappend changed [$net getName]
    }
    set_wire_type $net ROUTED
  }
  set left_pairs [dict size [close_trunk_pairs $trunks]]
  lassign [report_nets $output] left
  puts $report "mend check: trunks FIXED ([llength $changed] of [llength $trunks] changed by the router[expr {[llength $changed] > 0 ? ": [join [lrange $changed 0 9] {, }]" : ""}]), $left_pairs trunk pairs within spacing plus margin, $left violations left ([expr {[clock seconds] - $started}] s)"
  close $report
  check_antennas -report_file $reports/6_route_mend_check_antenna.rpt
  write_db $build/6_mend.odb
  exit
}

error "mend: unknown session '$round' (trunks, signals, check or list)"
