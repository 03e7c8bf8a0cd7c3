#!/bin/bash
# ============================================================================
# sram_clock_late.sh : the SRAM clocks about 60 ps late, as in release 1.1
# ============================================================================
# The SRAM clock root is reached through four extra BUFx12f, placed at the
# root and left without wires, so that the twenty SRAM clock pins arrive
# about 60 ps later at SS, as far after the registers' mean as release 1.1
# clocked them (98.0 ps over all leaves at SS). The skew check must fail
# skew_clk_ss over all leaves.
source "$(dirname "$0")/common.sh"

derive <<'TCL'
set root [$block findInst sram_clock_root]
if {$root eq "NULL"} {
  error "no SRAM clock root in the database"
}
set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set input  [$root findITerm A]
set net    [$input getNet]
lassign [$root getLocation] x y
$input disconnect
for {set index 0} {$index < 4} {incr index} {
  set inst [odb::dbInst_create $block $buffer sram_late_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block sram_late_net_$index]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
}
$input connect $net
puts "CHANGED SRAM clock root reached through 4 BUFx12f"
TCL

scripts/clock_skew.tcl "$bad" > "$BUILD/check.log" 2>&1
expect_failure $? "$BUILD/reports/clock_skew_ss.txt" skew_clk_ss
