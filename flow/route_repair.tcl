# ============================================================================
# route_repair.tcl : signal nets left in violation, routed again
# ============================================================================
# The repair stage, round by round (env ROUND from 1), on the routed
# database: round 1 reads 6_route.odb and the signal route's violation
# report, each later round 6_repair.odb and the report of the round before,
# and every round leaves its result in 6_repair.odb. With no violation
# listed the round routes nothing (round 1 copies the routed database).
# Otherwise every signal net that a violation names loses its wire and is
# routed again on the routed database, in a session of its own, with the
# clock trunks held so that their wiring stays as the trunk steps left it. The other routed nets keep their wires; the router may
# move them only where it needs room. Each round writes its own report,
# empty or a copy of the one it read when it routed nothing, so that the
# next round reads it.
source flow/common.tcl
source flow/rules.tcl
source flow/trunk_route.tcl

set round $::env(ROUND)
if {$round == 1} {
  set previous $reports/6_route_drc.rpt
} else {
  set previous $reports/6_route_repair_[expr {$round - 1}]_drc.rpt
}
set output $reports/6_route_repair_${round}_drc.rpt
file delete $output
set input [expr {$round == 1 ? "$build/6_route.odb" : "$build/6_repair.odb"}]

# A round that routes nothing leaves the database as it found it
proc keep_input {} {
  if {$::round == 1} {
    file copy -force $::build/6_route.odb $::build/6_repair.odb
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

# Pins that a round before found without access point, one a line
set access_pins {}
if {$round > 1 && [file exists $reports/6_route_repair_[expr {$round - 1}]_access.txt]} {
  set channel [open $reports/6_route_repair_[expr {$round - 1}]_access.txt]
  set access_pins [split [string trim [read $channel]] \n]
  close $channel
}
file delete $reports/6_route_repair_${round}_access.txt
set report [open $reports/6_route.rpt a]
if {$count == 0} {
  puts $report "repair round $round: no violation in [file tail $previous], nothing routed again"
  close $report
  close [open $output w]
  keep_input
  utl::info FLW 70 "Repair round $round: no violation in $previous."
  exit
}
utl::info FLW 71 "Repair round $round: $count violations ($types) naming [llength $names] nets."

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
foreach name [lsort -unique [concat $names $extra]] {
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
if {[llength $nets] == 0} {
  puts $report "repair round $round: $count violations name no signal net ([join $skipped {, }]), nothing routed again"
  close $report
  file copy $previous $output
  keep_input
  utl::warn FLW 72 "Repair round $round: the violations name no signal net ([join $skipped {, }]); left to sign-off."
  exit
}

# Guides of the global route for the nets routed again, the trunks held
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $build/6_route.guide
foreach net $trunks {
  hold_routed_net $net
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 73 "Repair round $round: [llength $nets] signal nets routed again ([join [lmap net $nets {$net getName}] {, }]), [llength $trunks] trunk nets held."

# The router can stop on a pin of an untouched net that it finds without
# an access point (DRT-1231). The session then fails, and
# flow/route_repair_access.sh hands the pin to the next round.
clear_access_points
detailed_route \
  -output_drc      $output \
  -droute_end_iter 64 \
  -verbose         1

foreach net $trunks {
  release_net $net
}
lassign [violation_sources $output] left
puts $report "repair round $round: $count violations in [file tail $previous], [llength $nets] signal nets routed again, $left violations left ([expr {[clock seconds] - $started}] s)"
close $report
check_antennas -report_file $reports/6_route_repair_${round}_antenna.rpt
write_db $build/6_repair.odb
