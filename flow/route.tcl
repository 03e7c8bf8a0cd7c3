# ============================================================================
# route.tcl : signal nets around the held clock trunks
# ============================================================================
source flow/common.tcl
source flow/rules.tcl
source flow/trunk_route.tcl

load_stage $build/6_route_trunks.odb
set ::clock_tree_built 1
read_mode_sdc func

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set started [clock seconds]
set report  [open $reports/6_route.rpt a]
apply_clock_layers

# ----------------------------------------------------------------------------
# Signal nets
# ----------------------------------------------------------------------------
# The routed trunks stay special nets here, so the router keeps off them.
set trunks    [clock_trunk_nets]
set trunk_set [dict create]
foreach net $trunks {
  dict set trunk_set $net 1
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $trunk_set $net]} {
    $net clearSpecial
  }
}
read_guides $build/6_route.guide
foreach net $trunks {
  $net clearGuides
}

# Run 13 reached one violation at the 21st iteration and kept it to the
# 50th, which cost an hour. The route ends at the 30th iteration, and the
# repair stage (flow/route_repair.tcl) routes again any net still in
# violation.
clear_access_points
detailed_route \
  -output_drc      $reports/6_route_drc.rpt \
  -droute_end_iter 30 \
  -verbose         1

foreach net $trunks {
  release_net $net
}
check_antennas -report_file $reports/6_route_antenna.rpt

# The database is written before extraction, which drops the router's
# patches.
write_db $build/6_route.odb

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
# The extracted parasitics take effect only once read back as SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef
puts $report "after detailed route, extracted"
report_stage_figures $report $started
report_mode_figures $report func
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/6_route_func_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/6_route_func_hold_ff.rpt
report_clock_skew -setup -corner ss -digits 1 > $reports/6_route_skew_ss.rpt
report_clock_skew -hold -corner ff -digits 1 > $reports/6_route_skew_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route_electrical.rpt

close $report
