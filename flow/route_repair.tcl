# ============================================================================
# route_repair.tcl : signal nets left in violation, routed again
# ============================================================================
# The repair stage, round by round (env ROUND from 1), after the slew split
# (flow/route_split.tcl): round 1 reads 6_split.odb and the signal route's
# violation report, each later round 6_repair.odb and the report of the
# round before, and every round leaves its result in 6_repair.odb.
#
# In every round the clock trunks keep their wires, written as FIXED: the
# router reads them as routed nets and checks every rule against them. A
# FIXED wire is not a promise that the router leaves it alone, so each
# round counts the trunks whose wires changed (FLW-75). The signal route held them as special
# nets, whose shapes the router keeps clear of but does not check for
# end-of-line, corner or parallel-run spacing; in run 15, sign-off found 252
# such violations between trunk and signal nets that the signal route had
# not seen. Round 1 therefore always routes: every signal net that a
# violation names, and both nets of each slew split, lose their wires and
# are routed again, and the router's check of the whole block with the
# trunks FIXED finds and mends the rest. A later round routes only if the
# round before left violations, and otherwise keeps the database. The other
# routed nets keep their wires; the router moves them only where it needs
# room. Each round writes its own report, empty or a copy of the one it
# read when it routed nothing, so that the next round reads it.
source flow/common.tcl
source flow/rules.tcl
source flow/trunk_route.tcl
source flow/wire_type.tcl

set round $::env(ROUND)
if {$round == 1} {
  set previous $reports/6_route_drc.rpt
} else {
  set previous $reports/6_route_repair_[expr {$round - 1}]_drc.rpt
}
set output $reports/6_route_repair_${round}_drc.rpt
file delete $output
set input [expr {$round == 1 ? "$build/6_split.odb" : "$build/6_repair.odb"}]

# Guides of a net that global route never saw, in the global router's own
# form: a via stack on M1 to M5 in the cell (0.57 um square) of each pin,
# and from the driver to each load an L of strips one cell wide, along the
# driver's row on M2 and M4 and up the load's column on M3 and M5, with a
# stack where they meet. One box around all the pins would be simpler, but
# the router makes a guide's box the area of a worker when it mends
# violations guide by guide, and the first try of this stage stopped in
# that step (vector<bool>::_M_fill_insert) with boxes up to 60 um wide.
proc star_guides {net} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set grid  [$block getGCellGrid]
  set xs    [$grid getGridX]
  set ys    [$grid getGridY]
  set die   [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set cell {{coordinates value} {
    expr {max(0, min([llength $coordinates] - 2, [lsearch -integer -sorted -bisect $coordinates $value]))}
  }}
  set driver {}
  set loads  {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set point [list [apply $cell $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [apply $cell $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[$iterm isOutputSignal]} {
      set driver $point
    } else {
      lappend loads $point
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    error "net [$net getName] has no driver or no load for its guides"
  }
  set guides {}
  # A rectangle of cells, columns c0 to c1 and rows r0 to r1
  set span {{xs ys c0 r0 c1 r1} {
    list [lindex $xs [expr {min($c0, $c1)}]] [lindex $ys [expr {min($r0, $r1)}]] \
      [lindex $xs [expr {max($c0, $c1) + 1}]] [lindex $ys [expr {max($r0, $r1) + 1}]]
  }}
  lassign $driver dc dr
  foreach point [concat [list $driver] $loads] {
    lassign $point c r
    set box [apply $span $xs $ys $c $r $c $r]
    lappend guides [list M1 M2 $box 1] [list M2 M3 $box 0] [list M3 M4 $box 0] [list M4 M5 $box 0] [list M5 M5 $box 0]
    if {$point eq $driver} {
      continue
    }
    set corner [apply $span $xs $ys $c $dr $c $dr]
    lappend guides [list M2 M3 $corner 0] [list M3 M4 $corner 0] [list M4 M5 $corner 0]
    set row    [apply $span $xs $ys $dc $dr $c $dr]
    set column [apply $span $xs $ys $c $dr $c $r]
    lappend guides [list M2 M2 $row 0] [list M4 M4 $row 0] [list M3 M3 $column 0] [list M5 M5 $column 0]
  }
  $net clearGuides
  foreach guide [lsort -unique $guides] {
    lassign $guide layer via_layer box connected
    set made [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] [odb::new_Rect {*}$box] 0]
    $made setIsConnectedToTerm $connected
  }
}

# Violations and the nets they name. The router writes one block a
# violation: its type, then its sources (net:NAME, inst:NAME, obs or pin
# names), then its box and layer.
proc violation_sources {file} {
  if {![file exists $file]} {
    error "the violation report $file does not exist"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count 0
  set nets {}
  set types {}
  foreach line [split $text \n] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      incr count
      dict incr types [string trim $type]
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      # Split on blanks only: the names keep their backslashes, as in the
      # database (net:s2_data\[235\]).
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
  }
  return [list $count [lsort -unique $nets] $types]
}

lassign [violation_sources $previous] count names types

# Both nets of each slew split: in round 1, and in a round after one that
# stopped before routing them (flow/route_repair_access.sh hands them on)
set split_names {}
if {$round == 1} {
  set split_file $reports/6_split_nets.txt
  if {![file exists $split_file]} {
    error "the slew split's net list $split_file does not exist"
  }
} else {
  set split_file $reports/6_route_repair_[expr {$round - 1}]_pending_split.txt
}
if {[file exists $split_file]} {
  set channel [open $split_file]
  set split_names [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
}

# Pins that a round before found without access point, one a line
set access_pins {}
if {$round > 1 && [file exists $reports/6_route_repair_[expr {$round - 1}]_access.txt]} {
  set channel [open $reports/6_route_repair_[expr {$round - 1}]_access.txt]
  set access_pins [split [string trim [read $channel]] \n]
  close $channel
}
file delete $reports/6_route_repair_${round}_access.txt $reports/6_route_repair_${round}_pending_split.txt
set report [open $reports/6_route.rpt a]
if {$round > 1 && $count == 0 && [llength $access_pins] == 0 && [llength $split_names] == 0} {
  puts $report "repair round $round: no violation in [file tail $previous], nothing routed again"
  close $report
  close [open $output w]
  utl::info FLW 70 "Repair round $round: no violation in $previous."
  exit
}
utl::info FLW 71 "Repair round $round: $count violations ($types) naming [llength $names] nets, [llength $split_names] nets of slew splits."

load_stage $input
set block   [ord::get_db_block]
set started [clock seconds]
apply_clock_layers

set trunks    [clock_trunk_nets]
set trunk_set [dict create]
foreach net $trunks {
  dict set trunk_set $net 1
}

set extra {}
foreach pin $access_pins {
  set cut  [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "repair round $round: no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "repair round $round: pin $pin has no net"
  }
  lappend extra [[$iterm getNet] getName]
}
if {[llength $extra] > 0} {
  utl::info FLW 74 "Repair round $round: nets of pins without access point before: [join $extra {, }]."
}

set nets {}
set skipped {}
foreach name [lsort -unique [concat $names $extra $split_names]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the violation report names $name, which is not in the routed database"
  }
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $trunk_set $net]} {
    lappend skipped $name
  } else {
    lappend nets $net
  }
}
if {[llength $nets] == 0 && $round > 1} {
  puts $report "repair round $round: $count violations name no signal net ([join $skipped {, }]), nothing routed again"
  close $report
  file copy $previous $output
  utl::warn FLW 72 "Repair round $round: the violations name no signal net ([join $skipped {, }]); left to sign-off."
  exit
}

# Guides of the global route for the nets routed again; the two nets of a
# slew split, which global route never saw, get guides of the same form
# (star_guides). The trunks keep theirs too, though the router does not
# route them, so that every net the router mends by its guides has some.
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $build/6_route.guide
foreach name $split_names {
  star_guides [$block findNet $name]
}
foreach net $trunks {
  if {[llength [$net getGuides]] == 0} {
    star_guides $net
  }
  set_wire_type $net FIXED
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 73 "Repair round $round: [llength $nets] signal nets routed again ([join [lmap net $nets {$net getName}] {, }]), [llength $trunks] trunk nets FIXED."

# The router can stop on a pin of an untouched net that it finds without
# an access point (DRT-1231). The session then fails, and
# flow/route_repair_access.sh hands the pin to the next round.
# Each trunk's raw wire stream before the route, to count afterwards the
# trunks whose wires the router changed despite the FIXED mark. The count
# is a record; whether the trunks still keep the rule is the rules
# report's to say, on the final database.
set trunk_streams [dict create]
foreach net $trunks {
  dict set trunk_streams [$net getName] [wire_stream [$net getWire]]
}
clear_access_points
detailed_route \
  -output_drc      $output \
  -droute_end_iter 64 \
  -verbose         1

set changed {}
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL" || [wire_stream $wire] ne [dict get $trunk_streams [$net getName]]} {
    lappend changed [$net getName]
  }
}
set listed [join [lrange $changed 0 19] {, }]
if {[llength $changed] > 20} {
  append listed ", ..."
}
if {[llength $changed] > 0} {
  set listed " ($listed)"
}
utl::info FLW 75 "Repair round $round: [llength $changed] of [llength $trunks] FIXED trunk nets have a wire other than before the route$listed."
foreach net $trunks {
  set_wire_type $net ROUTED
}
lassign [violation_sources $output] left
puts $report "repair round $round: $count violations in [file tail $previous], [llength $nets] signal nets routed again ([llength $split_names] of slew splits), trunks FIXED ([llength $changed] of [llength $trunks] changed by the router), $left violations left ([expr {[clock seconds] - $started}] s)"
close $report
check_antennas -report_file $reports/6_route_repair_${round}_antenna.rpt
write_db $build/6_repair.odb
