# ============================================================================
# eco_apply.tcl : the ECO's swaps applied to the routed database
# ============================================================================
# Reads the swap list that flow/eco.tcl wrote and swaps each cell to its
# SLVT twin on a fresh copy of the routed database, whose wires keep the
# router's patches. The twins share every pin and outline shape, so no wire
# changes.
source flow/common.tcl

read_db $build/6_mend.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set list_file $reports/6_eco_swaps.txt
if {![file exists $list_file]} {
  error "the swap list $list_file does not exist"
}
set channel [open $list_file]
set lines [split [string trim [read $channel]] "\n"]
close $channel

set applied 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign $line name old reason
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "swap list names $name, which is not in the routed database"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "$name is [[$inst getMaster] getName] in the routed database, not $old"
  }
  if {![regexp {^(.*)_ASAP7_75t_L$} $old -> base]} {
    error "$old of $name is not an LVT cell"
  }
  set master [$db findMaster ${base}_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    error "no SLVT twin of $old"
  }
  if {![$inst swapMaster $master]} {
    error "$name could not be swapped to [$master getName]"
  }
  incr applied
}
utl::info FLW 64 "Applied $applied swaps to SLVT on the routed database."
write_db $build/6_eco.odb
