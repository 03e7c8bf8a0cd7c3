# ============================================================================
# route_keepout.tcl : signal nets next to the trunks' lower layers, routed
# again outside a keep-out
# ============================================================================
# The keep-out stage, round by round (env ROUND from 1), after the repair
# stage. A round reads 6_keepout.odb if a round before has written it, and
# otherwise 6_repair.odb (the recipe deletes 6_keepout.odb first); every
# round that routes writes 6_keepout.odb and its report, which is also
# copied to 6_route_keepout_drc.rpt for the next round.
#
# Why: run 17's sign-off found 33 corner spacing violations (LEF58
# CORNERSPACING, 20 nm on M2 and M3, 40 nm on M4), each between a trunk's
# via stack on M2 to M4 and the wire end or via of a signal net on the next
# track, while the repair stage's router, with the trunks FIXED, reported
# none; a check of run 17's repair database by the router with the trunks
# ROUTED reported none either. The router is therefore not relied on for
# this class here. Instead each trunk is held as a special net (its wire
# detached, as in the signal route) whose special wiring carries, besides
# its own shapes, each of its M2 to M4 shapes grown by a keep-out margin.
# The router keeps every signal shape at the minimum spacing from those
# grown shapes, so a signal shape stays at least spacing plus margin from
# the trunk's real shape.
#
# Margins, from the kit's rules of each layer (spacing s, width w):
#  - M2, M3 (s 18 nm, corner spacing 20, end-of-line keep-out 25): a wire
#    end on the next track is s across from the trunk; the spacing to a
#    shape grown by m puts its corner at least m + sqrt(s^2 - (s - m)^2)
#    beyond the trunk's end, 24.6 nm for m = 9 (half the width), over the
#    corner spacing of 20; end to end, s + m = 27 nm, over 25.
#  - M4 (s 24 nm, corner spacing 40, end-of-line keep-out extension 48):
#    m = 24 (half the pitch) gives 24 + sqrt(24^2 - 0) = 48 nm beyond the
#    end on the next track, over 40, and s + m = 48 end to end.
# A signal net is routed again if any of its M2 to M4 shapes comes within
# s + m of a trunk shape of the same layer (boxes grown by s + m), since
# only those can stand closer to a grown shape than the spacing; every
# other signal net keeps its wire. A later round routes again only the
# signal nets that the round before left in violation, and otherwise keeps
# the database.
#
# After the route, each trunk gets its own wire back, unchanged (the round
# compares it), and the grown shapes go with the special wiring.
#
# Slew: run 18 took net6809 (110 loads) from 311.1 ps at FF in sign-off
# to 326.4 ps, over the 320 ps limit, once its wires went round the
# keep-out. The first round therefore splits, before it selects, every
# net over the repair stage's limit less 5% at either corner on wires
# extracted from the repaired database (each corner reading the
# parasitics by itself), with the repair stage's split, and routes both
# halves with the selected nets.
#
# Clock slew: the first round also routes again each clock leaf net that
# the clock slew scan (flow/clock_slew_scan.tcl, a session between the
# extraction and this round) finds over 57 ps at TT, with guides that
# cross the SRAMs on M6 and M7 (clock_leaf_guides); the check round gives
# those nets the same guides.
#
# A last session (CHECK=1) then gives the trunks their wires marked FIXED,
# as the repair stage does, and lets the router check the whole block
# against them and mend what it finds. The keep-out rounds hold the trunks
# as special nets, whose shapes the router keeps clear of but does not
# check for end-of-line rules; in run 18 one rerouted net ended on M5 in
# the end-of-line keep-out of a trunk's via (sign-off's routing check),
# a class that the repair stage's FIXED rounds mend. The check round
# destroys no wire; the router moves only what it finds in violation.
source flow/common.tcl
source flow/rules.tcl
source flow/trunk_route.tcl
source flow/wire_type.tcl
source scripts/wire_shapes.tcl

# Procedures of the repair stage, read from its scripts so that this stage
# splits nets and draws guides exactly as that stage does, while those
# scripts, and so the repair stage's database, stay as they are
proc source_proc {file name} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set first [lsearch -glob $lines "proc $name *"]
  if {$first < 0} {
    error "procedure $name not found in $file"
  }
  set last [lsearch -exact -start $first $lines "\}"]
  if {$last < 0} {
    error "procedure $name in $file has no closing brace at the start of a line"
  }
  uplevel #0 [join [lrange $lines $first $last] \n]
}
source_proc flow/route_repair.tcl star_guides
source_proc flow/route_split.tcl slew_violating_nets
source_proc flow/route_split.tcl box_centre
source_proc flow/route_split.tcl split_net

# Clock leaf nets that the clock slew scan (flow/clock_slew_scan.tcl) found
# over its limit at TT, one a line; a name not in the database or a trunk
# stops the stage
proc clock_leaf_nets {file trunks} {
  if {![file exists $file]} {
    error "the clock slew scan's list $file does not exist"
  }
  set channel [open $file]
  set names [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "clock leaf net $name of $file is not in the database"
    }
    if {$net in $trunks} {
      error "clock leaf net $name of $file is a trunk net"
    }
    lappend nets $net
  }
  return $nets
}

# Guides of a clock leaf net routed again over the macros: the repair
# stage's star guides (a via stack on M1 to M5 in the global-route cell of
# each pin, rows on M2 and M4 along the driver's row, columns on M3 and M5
# up each load's column), each M4 box given again on M6 and each M5 box
# on M7, with the vias between. The SRAMs block M1 to M4, so the rows and
# columns on M6 and M7 cross them; the star guides alone would not. In
# run 27 the global route's guide of clknet_leaf_103_clk_pipe went round
# g_data_bank[1] (123 um, 65.0 ps at TT); with guides over the macro on M4
# to M7 the net, routed again alone, took 69.6 um and 19.5 to 20.7 ps
# (run record *SRAM clock pins as leaves of the tree*, section 9).
proc clock_leaf_guides {net} {
  set tech [ord::get_db_tech]
  star_guides $net
  set upper [dict create M4 {{M5 M6} {M6 M6}} M5 {{M6 M7} {M7 M7}}]
  set added {}
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![dict exists $upper $name]} {
      continue
    }
    set box [$guide getBox]
    foreach pair [dict get $upper $name] {
      lappend added [list {*}$pair [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  foreach guide [lsort -unique $added] {
    lassign $guide layer via_layer box
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] [odb::new_Rect {*}$box] 0
  }
}

# Extraction session: the repaired database's parasitics for the split
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT) eq "1"} {
  load_stage $build/6_repair.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_keepout_split.spef
  exit
}

set round  $::env(ROUND)
set check  [expr {[info exists ::env(CHECK)] && $::env(CHECK) eq "1"}]
set output $reports/6_route_keepout_${round}_drc.rpt
set latest $reports/6_route_keepout_drc.rpt
file delete $output
set margins [dict create M2 9 M3 9 M4 24]

# Violations of a router report and the nets they name (the router writes
# one block a violation: its type, its sources, then its box and layer)
proc report_nets {file} {
  if {![file exists $file]} {
    error "the violation report $file does not exist"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count 0
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
  }
  return [list $count [lsort -unique $nets]]
}

# Pins that a stopped round found without an access point (DRT-1231,
# flow/route_keepout_access.sh), one a line: their nets are routed again
# too, as the round that stopped is repeated
set access_pins {}
set access_file $reports/6_route_keepout_access.txt
if {[file exists $access_file]} {
  set channel [open $access_file]
  set access_pins [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
}

set report [open $reports/6_route.rpt a]

# ----------------------------------------------------------------------------
# Check round: the trunks FIXED, the router's check of the whole block
# ----------------------------------------------------------------------------
if {$check} {
  set output $reports/6_route_keepout_check_drc.rpt
  file delete $output
  load_stage $build/6_keepout.odb
  set block   [ord::get_db_block]
  set started [clock seconds]
  apply_clock_layers
  set trunks [clock_trunk_nets]
  # Guides as the repair stage gives them: the global route's, and star
  # guides for the nets that global route never saw (the splits)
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
  # The clock leaf nets that the first round routed over the macros keep
  # those guides
  foreach net [clock_leaf_nets $reports/6_keepout_clock_nets.txt $trunks] {
    clock_leaf_guides $net
  }
  set destroyed {}
  foreach pin $access_pins {
    set cut  [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "keep-out check: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "keep-out check: pin $pin has no net"
    }
    set net [$iterm getNet]
    if {$net ni $trunks && $net ni $destroyed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend destroyed $net
    }
  }
  set trunk_streams [dict create]
  foreach net $trunks {
    set_wire_type $net FIXED
    dict set trunk_streams [$net getName] [wire_stream [$net getWire]]
  }
  utl::info FLW 84 "Keep-out check: [llength $trunks] trunk nets FIXED, $starred nets given star guides, [llength $destroyed] nets of pins without access point routed again."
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
  utl::info FLW 85 "Keep-out check: [llength $changed] of [llength $trunks] FIXED trunk nets have a wire other than before the route[expr {[llength $changed] > 0 ? " ([join [lrange $changed 0 19] {, }])" : ""}]."
  lassign [report_nets $output] left
  puts $report "keep-out check: trunks FIXED ([llength $changed] of [llength $trunks] changed by the router), [llength $destroyed] nets of pins without access point routed again, $left violations left ([expr {[clock seconds] - $started}] s)"
  close $report
  check_antennas -report_file $reports/6_route_keepout_check_antenna.rpt
  write_db $build/6_keepout.odb
  file delete $access_file
  exit
}

set first [expr {![file exists $build/6_keepout.odb]}]
if {$first} {
  load_stage $build/6_repair.odb
} else {
  lassign [report_nets $latest] count names
  if {$count == 0 && [llength $access_pins] == 0} {
    puts $report "keep-out round $round: no violation left, nothing routed again"
    close $report
    close [open $output w]
    utl::info FLW 80 "Keep-out round $round: no violation left, nothing routed."
    exit
  }
  load_stage $build/6_keepout.odb
}
set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set started [clock seconds]
apply_clock_layers
set trunks [clock_trunk_nets]
set trunk_set [dict create]
foreach net $trunks {
  dict set trunk_set $net 1
}

# ----------------------------------------------------------------------------
# Slew split, first round only
# ----------------------------------------------------------------------------
set split_names {}
if {$first} {
  set ::clock_tree_built 1
  set slew_limit  320.0
  set slew_margin 0.95
  # The parasitics come from a session of their own (EXTRACT=1), since
  # extraction rewrites the wires in the database it reads (it drops the
  # router's patches; see flow/eco.tcl).
  if {![file exists $build/6_keepout_split.spef]} {
    error "the repaired database's parasitics $build/6_keepout_split.spef do not exist"
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $build/6_keepout_split.spef
  }
  read_mode_sdc func
  foreach corner {ss ff} {
    read_spef -corner $corner $build/6_keepout_split.spef
  }
  set over [slew_violating_nets [expr {$slew_limit * $slew_margin}] $reports/6_keepout_slew_scan.rpt]
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  set buffers {}
  set index 10
  foreach net $over {
    if {[dict exists $trunk_set $net] || [$net getSigType] eq "CLOCK"} {
      error "clock net [$net getName] is over the slew limit; a split cannot serve it"
    }
    incr index
    lassign [split_net $net $index] buffer new_net count far centre
    lappend buffers $buffer
    lappend split_names [$net getName] [$new_net getName]
    puts $report [format "keep-out slew split: %s, %d loads, %d to %s (%s)" [$net getName] $count $far \
      [$buffer getName] [[$buffer getMaster] getName]]
  }
  # Only the new buffers move, as in the repair stage's split
  if {[llength $buffers] > 0} {
    set statuses [dict create]
    foreach inst [$block getInsts] {
      if {$inst ni $buffers && [$inst getPlacementStatus] eq "PLACED"} {
        dict set statuses [$inst getName] PLACED
        $inst setPlacementStatus LOCKED
      }
    }
    apply_cell_padding
    detailed_placement
    dict for {name status} $statuses {
      [$block findInst $name] setPlacementStatus $status
    }
    foreach inst [$block getInsts] {
      if {$inst in $buffers} {
        lassign [$inst getLocation] x y
        puts $report [format "keep-out slew split: %s placed at %.3f %.3f um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      } elseif {![dict exists $locations [$inst getName]] || [dict get $locations [$inst getName]] ne [$inst getLocation]} {
        error "cell [$inst getName] moved or appeared while only the split buffers were legalised"
      }
    }
    foreach name $split_names {
      star_guides [$block findNet $name]
    }
  }
  utl::info FLW 86 "Keep-out slew split: [llength $over] nets over [expr {$slew_limit * $slew_margin}] ps at SS or FF, [llength $buffers] buffers added."
}

# The trunks' M2 to M4 shapes, by layer, in bins of 1 um
set bin 1000
set bins [dict create]
set trunk_shapes [dict create]
foreach net $trunks {
  set kept {}
  foreach shape [signal_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    set name [$layer getName]
    if {![dict exists $margins $name]} {
      continue
    }
    lappend kept [list $name $x0 $y0 $x1 $y1]
    set reach [expr {[$layer getSpacing] + [dict get $margins $name]}]
    for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
      for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
        dict lappend bins "$name,$bx,$by" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  dict set trunk_shapes $net $kept
}

# A signal shape within spacing plus margin of a trunk shape of its layer
proc near_trunk {shape} {
  lassign $shape layer x0 y0 x1 y1
  set name [$layer getName]
  if {![dict exists $::margins $name]} {
    return 0
  }
  set reach [expr {[$layer getSpacing] + [dict get $::margins $name]}]
  for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
      if {![dict exists $::bins "$name,$bx,$by"]} {
        continue
      }
      foreach box [dict get $::bins "$name,$bx,$by"] {
        lassign $box tx0 ty0 tx1 ty1
        if {$x0 < $tx1 + $reach && $tx0 < $x1 + $reach && $y0 < $ty1 + $reach && $ty0 < $y1 + $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

set extra {}
foreach pin $access_pins {
  set cut  [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "keep-out round $round: no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "keep-out round $round: pin $pin has no net"
  }
  lappend extra [$iterm getNet]
}

set nets {}
if {$first} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $trunk_set $net]} {
      continue
    }
    foreach shape [signal_shapes $net] {
      if {[near_trunk $shape]} {
        lappend nets $net
        break
      }
    }
  }
  set selection "[llength $nets] signal nets within spacing plus margin of a trunk shape on M2 to M4"
  set added_split 0
  foreach name $split_names {
    set net [$block findNet $name]
    if {$net ni $nets} {
      lappend nets $net
      incr added_split
    }
  }
  append selection ", $added_split more of [expr {[llength $split_names] / 2}] slew splits"
  # Clock leaf nets over the clock slew scan's limit at TT, routed again
  # over the macros
  set leaves [clock_leaf_nets $reports/6_keepout_clock_nets.txt $trunks]
  set added_leaves 0
  foreach net $leaves {
    clock_leaf_guides $net
    if {$net ni $nets} {
      lappend nets $net
      incr added_leaves
    }
  }
  append selection ", $added_leaves more of [llength $leaves] clock leaf nets over the clock slew scan at TT ([join [lmap net $leaves {$net getName}] {, }])"
} else {
  set skipped {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the violation report names $name, which is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $trunk_set $net]} {
      lappend skipped $name
    } else {
      lappend nets $net
    }
  }
  set selection "[llength $nets] signal nets named by $count violations left (not routed: [join $skipped {, }])"
}
set added 0
foreach net $extra {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && ![dict exists $trunk_set $net] && $net ni $nets} {
    lappend nets $net
    incr added
  }
}
if {[llength $access_pins] > 0} {
  append selection ", and $added more nets of [llength $access_pins] pins that a stopped round found without access point"
}
if {[llength $nets] == 0} {
  puts $report "keep-out round $round: $selection, nothing routed again"
  close $report
  file copy -force $latest $output
  utl::warn FLW 81 "Keep-out round $round: the violations name no signal net; left to sign-off."
  exit
}
utl::info FLW 82 "Keep-out round $round: $selection."

# Every net keeps the guides that the repair stage stored with it; a net
# routed again without any stops the stage.
foreach net $nets {
  if {[llength [$net getGuides]] == 0} {
    error "net [$net getName] has no guides to be routed again by"
  }
}

# The trunks held as special nets, with their grown shapes
set trunk_streams [dict create]
set grown 0
foreach net $trunks {
  dict set trunk_streams [$net getName] [wire_stream [$net getWire]]
  hold_routed_net $net
  set swire [lindex [$net getSWires] 0]
  foreach shape [dict get $trunk_shapes $net] {
    lassign $shape name x0 y0 x1 y1
    set m [dict get $margins $name]
    odb::dbSBox_create $swire [$tech findLayer $name] \
      [expr {$x0 - $m}] [expr {$y0 - $m}] [expr {$x1 + $m}] [expr {$y1 + $m}] NONE
    incr grown
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 83 "Keep-out round $round: [llength $trunks] trunks held with $grown grown shapes, [llength $nets] signal nets routed again."

clear_access_points
detailed_route \
  -output_drc      $output \
  -droute_end_iter 64 \
  -verbose         1

set changed {}
foreach net $trunks {
  release_net $net
  if {[wire_stream [$net getWire]] ne [dict get $trunk_streams [$net getName]]} {
    lappend changed [$net getName]
  }
}
if {[llength $changed] > 0} {
  error "keep-out round $round: the wires of [llength $changed] trunks differ after release ([join [lrange $changed 0 9] {, }])"
}
lassign [report_nets $output] left
puts $report "keep-out round $round: $selection routed again, trunks held with $grown grown shapes and given back unchanged, $left violations left ([expr {[clock seconds] - $started}] s)"
close $report
check_antennas -report_file $reports/6_route_keepout_${round}_antenna.rpt
write_db $build/6_keepout.odb
file copy -force $output $latest
file delete $access_file
