#!/bin/sh
# ============================================================================
# clock_latency.tcl : clock insertion latency at the registers, by corner
# ============================================================================
# A figure for the integration notes, not a check: the earliest, mean and
# latest arrival of each clock at the clock pins of the block's registers
# (flops and latches; clock gates left out) and at the SRAMs' clock pins,
# in mode func, from the clock port, without derates, on the routed
# database and the SPEF of the hand-off views. One session a corner, since
# a session with several corners can mix their delays.
#
#   scripts/clock_latency.tcl [DATABASE [SPEF]]
#
# SPEF "none" times the database with wires estimated from the placement
# (for a database before routing). A missing database, SPEF or arrival
# stops the script with a non-zero status.
# restart under openroad, one session a corner \
status=0; for corner in ss tt ff; do env BUILD="${BUILD:-build/bantry_vsu}" LATENCY_INPUT="${1:-${BUILD:-build/bantry_vsu}/6_final.odb}" LATENCY_SPEF="${2:-${BUILD:-build/bantry_vsu}/views/bantry_vsu.spef}" LATENCY_CORNER=$corner openroad -exit -no_init -no_splash -threads "${THREADS:-4}" "$0" || status=1; done; exit $status

set input   $::env(LATENCY_INPUT)
set spef    $::env(LATENCY_SPEF)
set corner  $::env(LATENCY_CORNER)
set reports $::env(BUILD)/reports
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

foreach file [list $input {*}[expr {$spef eq "none" ? {} : [list $spef]}]] {
  if {![file exists $file]} {
    puts stderr "clock_latency: $file does not exist"
    exit 1
  }
}

set tag [string toupper $corner]
source [file dirname [info script]]/corner_liberty.tcl
read_corner_liberty $platform $tag
read_db $input

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
if {$spef eq "none"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from the placement"
} else {
  read_spef $spef
  set wires "from $spef"
}

set report [open $reports/clock_latency_$corner.txt w]
puts $report "Database: $input, corner $corner, mode func, no derates, wires $wires"
puts $report [format "%-9s %-9s %6s %10s %10s %10s" clock sinks count earliest mean latest]
foreach clock {clk ring_clk} {
  # The timer lists one clock pin of each SRAM among the registers; its
  # other clock pins are the macro's input pins that the clock reaches.
  set groups [dict create registers {} srams {}]
  set macros {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
    set inst   [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {$inst ni $macros} {
        lappend macros $inst
      }
    } elseif {![string match ICG* [$master getName]]} {
      dict lappend groups registers $pin
    }
  }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      set pin  [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin ne "" && [sta::is_clock $pin]} {
        dict lappend groups srams $pin
      }
    }
  }
  dict for {group pins} $groups {
    if {[llength $pins] == 0} {
      if {$group eq "registers"} {
        puts stderr "clock_latency: no register clock pins of $clock"
        exit 1
      }
      continue
    }
    set sum 0.0
    set low ""
    set high ""
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || ![string is double $arrival]} {
        puts stderr "clock_latency: no arrival at [get_full_name $pin]"
        exit 1
      }
      set sum [expr {$sum + $arrival}]
      if {$low eq "" || $arrival < $low} { set low $arrival }
      if {$high eq "" || $arrival > $high} { set high $arrival }
    }
    set line [format "%-9s %-9s %6d %7.1f ps %7.1f ps %7.1f ps" $clock $group [llength $pins] $low [expr {$sum / [llength $pins]}] $high]
    puts $report $line
    puts $line
  }
}
close $report
