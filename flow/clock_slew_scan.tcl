# ============================================================================
# clock_slew_scan.tcl : clock pins over the clock slew limit at TT, on the
# repaired database's extracted wires
# ============================================================================
# A session of the keep-out stage, after its extraction session (which
# writes 6_keepout_split.spef from 6_repair.odb) and before its first
# round. The limit on clock slew is 60 ps at the typical corner; the stage
# scans at that limit less the stages' 5% margin (57 ps). The stages'
# sessions load the slow and fast corners only, so this session loads the
# typical views alone.
#
# Why: run 27's sign-off found 65.0 ps at TT at two clock pins of the leaf
# net clknet_leaf_103_clk_pipe. Its global-route guide takes two loads
# east of the SRAM g_data_bank[1] round the macro's south end (123 um of
# wire for loads within 24 by 35 um); routed again alone with guides over
# the macro on M5 to M7 the net had 69.6 um and 19.5 to 20.7 ps at TT
# (run record *SRAM clock pins as leaves of the tree*, section 9).
#
# Writes reports/6_keepout_clock_slew.rpt (the pins over the scan limit
# and the 20 worst) and reports/6_keepout_clock_nets.txt (the leaf nets
# of the pins over it, one a line), which the keep-out stage's first round
# routes again over the macros. A pin over the limit on a net that is not
# a leaf net (one that also drives a clock buffer or gate) stops the stage,
# since the keep-out stage routes no trunk.
source flow/rules.tcl

set build    $::env(BUILD)
set reports  $build/reports
set platform $::env(PLATFORM_DIR)
set nldm     $platform/lib/NLDM
set limit    60.0
set margin   0.95
set scan     [expr {$limit * $margin}]
set spef     $build/6_keepout_split.spef
set input    $build/6_repair.odb
set output   $reports/6_keepout_clock_nets.txt
file delete $output $reports/6_keepout_clock_slew.rpt
foreach file [list $input $spef] {
  if {![file exists $file]} {
    error "clock slew scan: $file does not exist"
  }
}

source $platform/liberty_suppressions.tcl
foreach flavour {LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
read_liberty $nldm/fakeregfile_64x64.lib
read_db $input
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef

set trunk_set [dict create]
foreach net [clock_trunk_nets] {
  dict set trunk_set [$net getName] 1
}
set rows {}
foreach pin [get_pins [all_registers -clock_pins]] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lappend rows [list $slew $pin]
}
if {[llength $rows] == 0} {
  error "clock slew scan: the timer lists no clock pin"
}
set rows [lsort -real -decreasing -index 0 $rows]
set nets [dict create]
set over 0
set report [open $reports/6_keepout_clock_slew.rpt w]
puts $report "Clock slew at TT on $input with $spef, mode func: [llength $rows] clock pins, scan limit [format %.1f $scan] ps ($limit ps less 5%)"
foreach row $rows {
  lassign $row slew pin
  if {$slew <= $scan} {
    break
  }
  incr over
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[dict exists $trunk_set [$net getName]]} {
    close $report
    error "clock slew scan: [get_full_name $pin] sees [format %.1f $slew] ps at TT on [$net getName], a trunk net, which the keep-out stage does not route"
  }
  dict set nets [$net getName] 1
  puts $report [format "over  %6.1f ps  %s  %s" $slew [get_full_name $pin] [$net getName]]
}
foreach row [lrange $rows 0 19] {
  lassign $row slew pin
  puts $report [format "worst %6.1f ps  %s  %s" $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
}
puts $report "$over clock pins over [format %.1f $scan] ps on [dict size $nets] leaf nets"
close $report
set channel [open $output w]
foreach name [dict keys $nets] {
  puts $channel $name
}
close $channel
utl::info FLW 87 "Clock slew scan: $over clock pins over [format %.1f $scan] ps at TT on [dict size $nets] leaf nets."
