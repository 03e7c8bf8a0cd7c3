# ============================================================================
# route_split.tcl : nets whose routed wire takes a load past the slew limit
# ============================================================================
# The first step of the repair stage, on the routed database with the
# parasitics that the signal route extracted from it. Where the signal nets
# go round the held trunks their wires are longer than global route's
# estimate, and a few nets then miss the slew limit at their far loads with
# SLVT buffers driving them already. The wire sets their slew: in run 15,
# net8577's BUFx6f switched in 52 ps at its output and its farthest load
# saw 332 ps at SS. A stronger driver cannot mend that, so each such net is
# split: its loads are cut into two halves across the axis of their larger
# spread, and a buffer of the driver's own cell drives the half farther
# from the driver, from that half's centre. Only the new buffers are
# legalised; every other cell keeps its place, which is checked. The two
# nets of each split lose their wires, and the repair rounds route them
# again. The limit keeps the ECO stage's margin of 5%.
source flow/common.tcl
source flow/rules.tcl

load_stage $build/6_route.odb
set ::clock_tree_built 1
set block   [ord::get_db_block]
set started [clock seconds]

set slew_limit 320.0
set slew_margin 0.95

read_spef $build/6_route.spef
read_mode_sdc func
read_spef $build/6_route.spef

# ----------------------------------------------------------------------------
# Nets over the limit, less the margin, at any corner
# ----------------------------------------------------------------------------
proc slew_violating_nets {limit file} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $file
  set_max_transition $::slew_limit [current_design]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      error "slew report line not understood: $line"
    }
    # The timer writes names as they are; the database escapes brackets.
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "slew report names $inst_name, which is not in the database"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "slew report names $inst_name/$pin_name, which has no net"
    }
    set net [$iterm getNet]
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

# ----------------------------------------------------------------------------
# One split
# ----------------------------------------------------------------------------
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_net {net index} {
  set driver NULL
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "net [$net getName] over the slew limit has no cell driving it"
  }
  if {[llength $loads] == 0} {
    error "net [$net getName] over the slew limit has no load"
  }
  if {[llength $loads] == 1} {
    # One load has no far half: a buffer beside the driver takes the wire,
    # so that a drive of the split's size charges it.
    set load   [lindex $loads 0]
    set far    [list [list $load {*}[box_centre [$load getBBox]]]]
    set centre [box_centre [$driver getBBox]]
  } else {
    set points {}
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [box_centre [$iterm getBBox]] x y
      lappend points [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$spread_x >= $spread_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half   [expr {[llength $sorted] / 2}]
    set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    lassign [box_centre [$driver getBBox]] dx dy
    set best -1
    foreach points $halves {
      set cx [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double([llength $points]))}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$distance > $best} {
        set best   $distance
        set far    $points
        set centre [list $cx $cy]
      }
    }
  }
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]]} {
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  }
  # The timer's pins are found from the net, since names with brackets
  # are escaped in the database and not in the timer.
  set far_set [dict create]
  foreach point $far {
    dict set far_set [lindex $point 0] 1
  }
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [string map {[ \\[ ] \\]} [string map {\\ {}} [$net getName]]]]] {
    if {[dict exists $far_set [sta::sta_to_db_pin $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [llength $far]} {
    error "net [$net getName]: [llength $far] far loads give [llength $pins] timing pins"
  }
  set dbu [$::block getDbUnitsPerMicron]
  insert_buffer -buffer_cell [$master getName] -load_pins $pins \
    -location [list [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]] \
    -buffer_name slew_split_${index}_ -net_name slew_split_net_${index}_
  set new_net [[lindex $far 0 0] getNet]
  set buffer NULL
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || $new_net eq $net} {
    error "net [$net getName]: no buffer drives its far loads after the split"
  }
  return [list $buffer $new_net [llength $loads] [llength $far] $centre]
}

# ----------------------------------------------------------------------------
# Splits
# ----------------------------------------------------------------------------
set trunk_set [dict create]
foreach net [clock_trunk_nets] {
  dict set trunk_set [$net getName] 1
}
set nets [slew_violating_nets [expr {$slew_limit * $slew_margin}] $reports/6_split_slew_scan.rpt]
set report [open $reports/6_route.rpt a]
puts $report "slew split: [llength $nets] nets over [expr {$slew_limit * $slew_margin}] ps on the routed database, extracted"

set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
set buffers {}
set changed {}
set index 0
foreach net $nets {
  if {[dict exists $trunk_set [$net getName]] || [$net getSigType] eq "CLOCK"} {
    error "clock net [$net getName] is over the slew limit; a split cannot serve it"
  }
  incr index
  lassign [split_net $net $index] buffer new_net count far centre
  lappend buffers $buffer
  lappend changed [$net getName] [$new_net getName]
  puts $report [format "  %-28s %3d loads, %3d to %s (%s) at %.3f %.3f um" [$net getName] $count $far \
    [$buffer getName] [[$buffer getMaster] getName] \
    [expr {[lindex $centre 0] / 1000.0}] [expr {[lindex $centre 1] / 1000.0}]]
}

# Only the new buffers move: every other cell is locked while the
# placer legalises them, then given back its own status.
if {[llength $buffers] > 0} {
  set statuses [dict create]
  set buffer_set [dict create]
  foreach buffer $buffers {
    dict set buffer_set [$buffer getName] 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $buffer_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
    set name [$inst getName]
    if {[dict exists $buffer_set $name]} {
      continue
    }
    if {![dict exists $locations $name] || [dict get $locations $name] ne [$inst getLocation]} {
      error "cell $name moved or appeared while only the split buffers were legalised"
    }
  }
  foreach buffer $buffers {
    lassign [$buffer getLocation] x y
    puts $report [format "  %-28s placed at %.3f %.3f um" [$buffer getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

set channel [open $reports/6_split_nets.txt w]
foreach name $changed {
  puts $channel $name
}
close $channel
puts $report "slew split: [llength $buffers] buffers added ([expr {[clock seconds] - $started}] s)"
close $report
utl::info FLW 80 "Slew split: [llength $buffers] nets split, [llength $changed] nets to route again."
write_db $build/6_split.odb
