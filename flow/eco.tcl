# ============================================================================
# eco.tcl : threshold-voltage swaps on the routed block, extracted timing
# ============================================================================
# The last setup and slew misses are mended on the routed database by
# swapping cells from LVT to SLVT. The two flavours share every pin and
# outline shape and differ only in their implant layers, so no wire moves
# and nothing is routed again. Timing is read on parasitics extracted from
# the wires, as sign-off reads it.
#
# Repair commands cannot be used here: on a routed block without estimated
# parasitics they time with wire-load models (EST-0027), and a first
# version of this stage that rerouted the changed nets stopped the detailed
# router at its connectivity check.
source flow/common.tcl

load_stage $build/6_mend.odb
set ::clock_tree_built 1

set block   [ord::get_db_block]
set db      [ord::get_db]
set started [clock seconds]

set setup_margin 5.0
set slew_margin  0.95
set slvt_limit   0.15

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The SDC is read between two reads of the SPEF: the port budgets need the
# routed tree's arrivals, and its loads are timed right only once the SPEF
# is read after them.
#
# Each corner reads the SPEF by itself: read once without a corner, the
# parasitics did not reach the fast corner. On run 18's database the worst
# slew at net6809's far loads read 306.7 ps over both corners so, and
# 326.4 ps at FF with the SPEF read for each corner, as sign-off read it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_eco.spef
}
read_mode_sdc func
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_eco.spef
}

set report [open $reports/6_eco.rpt w]
puts $report "routed database, extracted"
report_mode_figures $report func
puts $report [format "func   slew violations      %6d" [sta::max_slew_violation_count]]

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return NULL
  }
  if {[string match ICG* $base] || [string match TAPCELL* $base] || [string match FILLER* $base]} {
    return NULL
  }
  return [$::db findMaster ${base}_ASAP7_75t_SL]
}

set swapped [dict create]
lassign [slvt_share] slvt_cells standard_cells
proc swap_to_slvt {inst reason} {
  set master [slvt_master $inst]
  if {$master eq "NULL"} {
    return 0
  }
  if {$::slvt_cells + 1 > $::slvt_limit * $::standard_cells} {
    return 0
  }
  set old [[$inst getMaster] getName]
  replace_cell [$inst getName] [$master getName]
  dict set ::swapped [$inst getName] [list $old $reason]
  incr ::slvt_cells
  return 1
}

proc swap_back {inst} {
  lassign [dict get $::swapped [$inst getName]] old
  replace_cell [$inst getName] $old
  dict unset ::swapped [$inst getName]
  incr ::slvt_cells -1
}

# Instances of the data path of each setup path with less than the margin
# at any corner. Clock gates and macros are left alone, and so is the clock
# network: a path's pins include its launch clock's buffers, and a clock
# buffer swapped to SLVT moves every leaf below it earlier, which changes
# the tree's skew and shortens hold paths whose own cells were never
# swapped.
proc setup_path_insts {} {
  set insts [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $::setup_margin] {
    foreach pin [[$path_end path] pins] {
      if {[sta::is_clock $pin]} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} {
        continue
      }
      set inst [$db_pin getInst]
      dict set insts [$inst getName] $inst
    }
  }
  return [dict values $insts]
}

# Drivers of the nets whose pins exceed the slew limit, less the margin.
proc slew_drivers {} {
  set drivers [dict create]
  set file $::reports/6_eco_slew_scan.rpt
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> inst_name pin_name limit slew slack]} {
      continue
    }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [[$other getInst] getName] [$other getInst]
      }
    }
  }
  return [dict values $drivers]
}

# Slew: the driver of each net over the limit, in up to four rounds. The
# limit is read from the Liberty files; the margin is applied by asking for
# slack against a tighter limit.
set_max_transition [expr {320.0 * $slew_margin}] [current_design]
for {set round 1} {$round <= 4} {incr round} {
  set count 0
  foreach inst [slew_drivers] {
    incr count [swap_to_slvt $inst slew]
  }
  utl::info FLW 61 "Slew round $round: $count drivers swapped to SLVT."
  if {$count == 0} {
    break
  }
}
set_max_transition 320 [current_design]

# Setup: every cell of each path short of the margin, in up to six rounds.
for {set round 1} {$round <= 6} {incr round} {
  set count 0
  foreach inst [setup_path_insts] {
    if {![dict exists $swapped [$inst getName]]} {
      incr count [swap_to_slvt $inst setup]
    }
  }
  utl::info FLW 62 "Setup round $round: $count cells swapped to SLVT, WNS [format %.1f [worst_slack -max]] ps."
  if {$count == 0} {
    break
  }
}

# Hold: a swap that leaves a hold path short of zero at any corner is
# undone, since the faster cell shortened that path.
set undone 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max 0] {
  foreach pin [[$path_end path] pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
      continue
    }
    set inst [$db_pin getInst]
    if {[dict exists $swapped [$inst getName]]} {
      swap_back $inst
      incr undone
    }
  }
}
utl::info FLW 63 "Hold: $undone swaps undone."

# ----------------------------------------------------------------------------
# Swap list and reports
# ----------------------------------------------------------------------------
# The database of this session is not written: extraction drops the
# router's patches from the wires (run 10 lost about 139,000 of them, and
# sign-off's routing, drc and lvs checks failed on it). flow/eco_apply.tcl
# applies the swap list to the routed database in a session of its own.

set slew_swaps  0
set setup_swaps 0
dict for {name entry} $swapped {
  if {[lindex $entry 1] eq "slew"} {
    incr slew_swaps
  } else {
    incr setup_swaps
  }
}
set list [open $reports/6_eco_swaps.txt w]
dict for {name entry} $swapped {
  puts $list [list $name [lindex $entry 0] [lindex $entry 1]]
}
close $list

puts $report ""
puts $report "after the swaps, same wires"
puts $report [format "cells swapped for slew  %6d" $slew_swaps]
puts $report [format "cells swapped for setup %6d" $setup_swaps]
puts $report [format "swaps undone for hold   %6d" $undone]
report_stage_figures $report $started
report_mode_figures $report func
puts $report [format "func   slew violations      %6d" [sta::max_slew_violation_count]]
close $report

report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/6_eco_setup_ss.rpt
report_checks -path_delay min -corner ss -group_path_count 10 -digits 1 > $reports/6_eco_hold_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/6_eco_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical.rpt
