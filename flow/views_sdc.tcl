# ============================================================================
# views_sdc.tcl : one mode's constraints as the block is timed
# ============================================================================
source flow/common.tcl
source flow/release.tcl

set mode    $::env(VIEWS_MODE)
set views   $build/views
set scratch $build/views_work

load_stage $build/6_final.odb
set ::clock_tree_built 1

# The SPEF is read before the SDC, so that the port budgets take the routed
# tree's arrivals, and again after it, so that the loads are timed right.
read_spef $views/$design.spef
read_mode_sdc $mode
read_spef $views/$design.spef
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $views/${design}_$mode.sdc

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------
# The budgets are written against a register near the mean clock arrival,
# a pin that the timing model does not have, so the mean arrival at each
# corner is added as a comment for the top's clock tree.
set sdc [open $views/${design}_$mode.sdc a]
puts $sdc ""
puts $sdc "# Mean clock arrival at the registers (ps), for the top's clock tree"
foreach clock {clk ring_clk} {
  foreach corner {ss ff} {
    puts $sdc [format "#   %-9s %-3s %8.1f" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $sdc
prepend_line $views/${design}_$mode.sdc "# [view_banner "constraints of mode $mode"]"

# ----------------------------------------------------------------------------
# Constraints of the timing models
# ----------------------------------------------------------------------------
# The models are written without set_driving_cell, because the timing
# model writer counts the clock port's driver into every arc. Port delays,
# loads and derates do not reach the models.
set source [open $views/${design}_$mode.sdc r]
set model  [open $scratch/${mode}_model.sdc w]
set command ""
while {[gets $source line] >= 0} {
  append command $line
  if {[string index $command end] eq "\\"} {
    set command [string range $command 0 end-1]
    continue
  }
  if {![string match "set_driving_cell *" [string trimleft $command]]} {
    puts $model $command
  }
  set command ""
}
close $source
close $model
