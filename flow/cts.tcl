# ============================================================================
# cts.tcl : clock tree, SRAM clocks, setup and hold repair
# ============================================================================
source flow/common.tcl
source flow/rules.tcl

load_stage $build/4_place.odb
set ::clock_tree_built 0
read_mode_sdc func

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set started [clock seconds]

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}]
apply_cell_padding

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------
# The four root gates go next to the clk pin at the north centre, one row
# below the core edge, before the tree is built, so that they hang off the
# top of the tree and the subtrees are built below them. Their enables
# must arrive about 250 ps before the leaf edge.
set root_gates {u_gate_pipe u_gate_cam u_gate_check u_gate_drain}
set site_width 54
set row_height 270

set clk_box [[$block findBTerm clk] getBBox]
set clk_x   [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set core    [$block getCoreArea]
set gate_y  [expr {[$core yMin] + (([$core yMax] - [$core yMin]) / $row_height - 2) * $row_height}]
set gate_x  [expr {$clk_x - 4 * $site_width * [llength $root_gates] / 2}]

foreach name $root_gates {
  set gate [$block findInst $name.u_icg]
  if {$gate eq "NULL"} {
    error "root clock gate $name.u_icg is missing"
  }
  set x [expr {[$core xMin] + ($gate_x - [$core xMin]) / $site_width * $site_width}]
  $gate setLocation $x $gate_y
  $gate setPlacementStatus PLACED
  set gate_x [expr {$gate_x + 4 * $site_width + [[$gate getMaster] getWidth]}]
}
detailed_placement
foreach name $root_gates {
  set location [[$block findInst $name.u_icg] getLocation]
  utl::info FLW 50 [format "Root gate %s at (%.3f, %.3f)." $name \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the ten macros a tree of their own, clocked
# well ahead of the registers that write them. Their clock pins are taken
# off before the tree is built and joined to the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    lappend sram_clocks [list $inst $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf               BUFx12f_ASAP7_75t_L \
  -buf_list               BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -balance_levels \
  -apply_ndr              none

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# The SRAM clock pins are leaves of the clk tree like the register clock
# pins. The ungated register tree is small, so its leaf nets cannot take
# twenty macro clock pins of 25 fF each: joined to two leaf nets directly,
# the macros were clocked 680 ps after the root against 300 ps at the
# registers. Each macro therefore gets a buffer of the tree's own size
# beside its clock pins, and the ten buffers hang on one SRAM clock root
# buffer at their centre. A feed buffer drives the root from beside the
# driver of the ungated register tree net that it taps, so that the tap
# takes one short branch and the register leaves keep their timing. The
# tap is chosen by timing: the one that brings the macros' clock pins
# nearest the middle of the registers' arrival window at SS on the
# placement's estimated wires.
proc ungated_tree_nets {root_name} {
  set nets  {}
  set queue [list [$::block findNet $root_name]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Latest arrival at SS of a pin named in the database. The timer knows
# the pin only once parasitics are estimated after the constraints.
proc db_pin_arrival {iterm} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    error "pin $name is not known to the timer"
  }
  return [get_property $pin arrival_max_rise]
}

proc sram_arrivals {} {
  set arrivals {}
  foreach net $::sram_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend arrivals [db_pin_arrival $iterm]
      }
    }
  }
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  return [list [expr {$sum / [llength $arrivals]}] [lindex $sorted 0] [lindex $sorted end]]
}

set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macros [dict create]
set roots  {}
foreach entry $sram_clocks {
  lassign $entry inst pin_name root_name
  dict lappend macros [$inst getName] $pin_name
  if {$root_name ni $roots} {
    lappend roots $root_name
  }
}
if {[llength $roots] != 1} {
  error "the SRAM clock pins were on [llength $roots] nets ($roots), one expected"
}
set tap_nets [ungated_tree_nets [lindex $roots 0]]

# A net never takes an instance's name: SPEF writes a net's inner nodes as
# NET:N, which a reader takes for pin N of the instance of that name.
set feed     [odb::dbInst_create $block $sram_buffer sram_clock_feed]
set feed_net [odb::dbNet_create $block sram_clock_feed_net]
set root     [odb::dbInst_create $block $sram_buffer sram_clock_root]
set root_net [odb::dbNet_create $block sram_clock_root_net]
$feed_net setSigType CLOCK
$root_net setSigType CLOCK
[$feed findITerm Y] connect $feed_net
[$root findITerm A] connect $feed_net
[$root findITerm Y] connect $root_net

set sram_nets {}
set index 0
dict for {name pin_names} $macros {
  set inst [$block findInst $name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set net    [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  set macro_box [$inst getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {int($pin_x) - 3 * [$sram_buffer getWidth]}]
  } else {
    set buffer_x [expr {int($pin_x) + 2 * [$sram_buffer getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  lappend sram_nets $net
  incr index
}
set sum_x 0
set sum_y 0
foreach net $sram_nets {
  lassign [[net_driver $net] getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
$root setLocation [expr {int($sum_x / [llength $sram_nets])}] [expr {int($sum_y / [llength $sram_nets])}]
$root setPlacementStatus PLACED

proc join_root {tap} {
  set input [$::feed findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $tap
  set driver [[net_driver $tap] getInst]
  lassign [$driver getLocation] x y
  $::feed setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
  $::feed setPlacementStatus PLACED
  estimate_parasitics -placement
}

# Register window of clk, with the macros not yet joined.
set ::clock_tree_built 1
read_mode_sdc func
estimate_parasitics -placement
set register_low  ""
set register_high ""
foreach pin [get_pins [all_registers -clock [get_clocks clk] -clock_pins]] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$register_low eq "" || $arrival < $register_low} {
    set register_low $arrival
  }
  if {$register_high eq "" || $arrival > $register_high} {
    set register_high $arrival
  }
}
if {$register_low eq ""} {
  error "no register clock pin of clk is timed"
}
set target [expr {($register_low + $register_high) / 2.0}]
utl::info FLW 52 [format "Registers of clk arrive from %.1f to %.1f ps at SS; SRAM clock pins aimed at %.1f ps." \
  $register_low $register_high $target]

# Tap arrivals, at the output of each tap's driver.
set taps [dict create]
foreach net $tap_nets {
  set driver [net_driver $net]
  if {$driver ne ""} {
    dict set taps $net [db_pin_arrival $driver]
  }
}

# Each join measures the delay from the tap's driver to the macros' clock
# pins; that delay picks the next tap, up to six joins, and the tap whose
# measured mean arrival is nearest the target stays.
set delay    120.0
set tried    {}
set best_tap ""
for {set attempt 0} {$attempt < 6} {incr attempt} {
  set choice ""
  dict for {net arrival} $taps {
    if {$net in $tried} {
      continue
    }
    set error [expr {abs($arrival + $delay - $target)}]
    if {$choice eq "" || $error < $choice_error} {
      set choice $net
      set choice_error $error
    }
  }
  if {$choice eq "" || ($best_tap ne "" && $choice_error >= abs($best_mean - $target))} {
    break
  }
  join_root $choice
  lappend tried $choice
  lassign [sram_arrivals] mean low high
  set delay [expr {$mean - [dict get $taps $choice]}]
  utl::info FLW 53 [format "SRAM clock root on %s: SRAM clock pins at %.1f ps mean, %.1f to %.1f ps." \
    [$choice getName] $mean $low $high]
  if {$best_tap eq "" || abs($mean - $target) < abs($best_mean - $target)} {
    set best_tap  $choice
    set best_mean $mean
  }
  if {abs($mean - $target) <= 5.0} {
    break
  }
}
if {[[$feed findITerm A] getNet] ne $best_tap} {
  join_root $best_tap
}
detailed_placement
estimate_parasitics -placement
lassign [sram_arrivals] mean low high
utl::info FLW 51 [format "SRAM clock root on %s after legalisation: SRAM clock pins at %.1f ps mean, %.1f to %.1f ps, registers %.1f to %.1f ps (SS, estimated wires)." \
  [$best_tap getName] $mean $low $high $register_low $register_high]

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the SDC is read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_sdc func

report_clock_skew -setup -corner ss -digits 1 > $reports/5_cts_skew_pre_repair.rpt

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal

# Scan enable is released for hold repair so that the shift paths into SI
# are repaired together with the functional ones. The kit's hold buffers
# are freed here only, because each gives several times the delay of a
# BUFx2 and the SRAM inputs need 50 ps of hold.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_buffer_percent 25
set_case_analysis 0 [get_ports scan_en]
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/5_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The shift mode is timed by sign-off only: OpenSTA cannot take back the
# func exceptions within one session.
set report [open $reports/5_cts.rpt w]
report_stage_figures $report $started
report_mode_figures $report func
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_cts_func_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/5_cts_func_hold_ff.rpt
report_clock_skew -setup -corner ss -digits 1 > $reports/5_cts_skew_ss.rpt
report_clock_skew -hold -corner ff -digits 1 > $reports/5_cts_skew_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt
report_cell_usage -verbose -file $reports/5_cts_cells.rpt

close $report

