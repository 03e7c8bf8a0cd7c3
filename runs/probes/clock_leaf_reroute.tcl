# ============================================================================
# clock_leaf_reroute.tcl : one clock leaf net routed again alone, over the
# SRAM column on M5 to M7, with every other net held (probe, not a stage)
# ============================================================================
# Run from the repository's top, in the flow's environment (FLOW_HOME,
# PLATFORM_DIR, DESIGN, THREADS), with BUILD a scratch folder:
#   INPUT=<routed database> NET=<leaf net> BUILD=<scratch> [GUIDES=stage] \
#     openroad -exit -no_init -threads 6 runs/probes/clock_leaf_reroute.tcl
# Guides: a via stack M1 to M6 in each pin's global-route cell, and from
# the driver to each load a row on M4 and M6 along the driver's row and a
# column on M5 and M7 up the load's column (the repair stage's star guides
# with M6 and M7 added and M2/M3 strips left out, since the SRAMs block
# M1 to M4). Writes $BUILD/leaf.odb and $BUILD/reports/leaf_drc.rpt.
source flow/common.tcl
source flow/rules.tcl
source flow/trunk_route.tcl
source flow/wire_type.tcl
source scripts/wire_shapes.tcl
source scripts/wire_patches.tcl
load_stage $::env(INPUT)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
apply_clock_layers
set target [$block findNet $::env(NET)]
if {$target eq "NULL"} {
  error "net $::env(NET) is not in $::env(INPUT)"
}
# GUIDES=stage: the keep-out stage's clock_leaf_guides instead of the
# probe's own guides below
if {[info exists ::env(GUIDES)] && $::env(GUIDES) eq "stage"} {
  set channel [open flow/route_keepout.tcl]
  set text [read $channel]
  close $channel
  if {![regexp {\nproc source_proc .*?\n\}\n} $text loader]} {
    error "procedure source_proc not found in flow/route_keepout.tcl"
  }
  eval $loader
  source_proc flow/route_repair.tcl star_guides
  source_proc flow/route_keepout.tcl clock_leaf_guides
}
set grid [$block getGCellGrid]
set xs   [$grid getGridX]
set ys   [$grid getGridY]
set die  [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
proc cell_of {coordinates value} {
  expr {max(0, min([llength $coordinates] - 2, [lsearch -integer -sorted -bisect $coordinates $value]))}
}
proc span {c0 r0 c1 r1} {
  global xs ys
  list [lindex $xs [expr {min($c0, $c1)}]] [lindex $ys [expr {min($r0, $r1)}]] \
    [lindex $xs [expr {max($c0, $c1) + 1}]] [lindex $ys [expr {max($r0, $r1) + 1}]]
}
set driver {}
set loads  {}
foreach iterm [$target getITerms] {
  set box   [$iterm getBBox]
  set point [list [cell_of $xs [expr {([$box xMin] + [$box xMax]) / 2}]] [cell_of $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {[$iterm isOutputSignal]} {
    set driver $point
  } else {
    lappend loads $point
  }
}
lassign $driver dc dr
set guides {}
foreach point [concat [list $driver] $loads] {
  lassign $point c r
  set box [span $c $r $c $r]
  lappend guides [list M1 M2 $box 1] [list M2 M3 $box 0] [list M3 M4 $box 0] [list M4 M5 $box 0] [list M5 M6 $box 0] [list M6 M6 $box 0]
  if {$point eq $driver} {
    continue
  }
  set corner [span $c $dr $c $dr]
  lappend guides [list M4 M5 $corner 0] [list M5 M6 $corner 0] [list M6 M7 $corner 0]
  lappend guides [list M4 M4 [span $dc $dr $c $dr] 0] [list M6 M6 [span $dc $dr $c $dr] 0] \
    [list M5 M5 [span $c $dr $c $r] 0] [list M7 M7 [span $c $dr $c $r] 0]
}
$target clearGuides
if {[info commands clock_leaf_guides] ne ""} {
  clock_leaf_guides $target
} else {
  foreach guide [lsort -unique $guides] {
    lassign $guide layer via_layer box connected
    set made [odb::dbGuide_create $target [$tech findLayer $layer] [$tech findLayer $via_layer] [odb::new_Rect {*}$box] 0]
    $made setIsConnectedToTerm $connected
  }
}
# Every other net held as a special net with its wire and patches
set held    {}
set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net eq $target} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    $net setSpecial
    lappend unwired $net
    continue
  }
  set patches [wire_patches [$net getWire]]
  hold_routed_net $net
  set swire [lindex [$net getSWires] 0]
  foreach patch $patches {
    lassign $patch layer x0 y0 x1 y1
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
  }
  lappend held $net
}
odb::dbWire_destroy [$target getWire]
utl::info FLW 999 "Probe: [$target getName] routed again, [llength $held] nets held, [llength [$target getGuides]] guides."
clear_access_points
detailed_route -output_drc $reports/leaf_drc.rpt -droute_end_iter 64 -verbose 1
foreach net $unwired {
  $net clearSpecial
}
foreach net $held {
  release_net $net
}
write_db $build/leaf.odb
