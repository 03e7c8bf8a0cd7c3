# ============================================================================
# sram_clock_probe.tcl : clock arrival at the registers and the SRAM clock
# pins of a database before routing, as the clock tree stage times them
# (a diagnosis, not part of make)
# ============================================================================
# Run from the repository with DESIGN, BUILD, PLATFORM_DIR and THREADS set,
# and PROBE_INPUT (a database from the clock tree stage on). Times mode
# func with the flow's corners, derates and estimated wires (clock wires
# on M5), as flow/cts.tcl does, and prints the latest arrival at SS and the
# earliest at FF at the register clock pins of clk (clock gates left out)
# and at every SRAM clock pin, with the chain of drivers from each SRAM
# clock buffer up to the clock port. Used on run 25's placement to compare
# ways of joining the SRAM clock pins to the tree (run record *SRAM clock
# pins as leaves of the tree*).
source flow/common.tcl
load_stage $::env(PROBE_INPUT)
set ::clock_tree_built 1
read_mode_sdc func
# The estimate is made after the constraints are read; made before, it
# leaves the wires out of the clock arrivals.
estimate_parasitics -placement
set block [ord::get_db_block]

proc window {pins kind} {
  set low ""; set high ""; set sum 0.0; set early_low ""; set early_high ""
  foreach pin $pins {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      error "no arrival at [get_full_name $pin]"
    }
    if {$low eq "" || $late < $low} { set low $late }
    if {$high eq "" || $late > $high} { set high $late }
    if {$early_low eq "" || $early < $early_low} { set early_low $early }
    if {$early_high eq "" || $early > $early_high} { set early_high $early }
    set sum [expr {$sum + $late}]
  }
  puts [format "%-9s %5d pins  SS latest %.1f to %.1f ps, mean %.1f, spread %.1f  FF earliest %.1f to %.1f ps, spread %.1f" \
    $kind [llength $pins] $low $high [expr {$sum / [llength $pins]}] [expr {$high - $low}] \
    $early_low $early_high [expr {$early_high - $early_low}]]
}

set registers {}
set srams {}
foreach pin [get_pins [all_registers -clock [get_clocks clk] -clock_pins]] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {![string match ICG* [$master getName]] && ![$master isBlock]} {
    lappend registers $pin
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    set pin  [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin ne "" && [sta::is_clock $pin]} {
      lappend srams $pin
    }
  }
}
if {[llength $registers] == 0 || [llength $srams] == 0} {
  error "[llength $registers] register and [llength $srams] SRAM clock pins found"
}
window $registers registers
window $srams "SRAM"
window [concat $registers $srams] "all"

foreach inst [$block getInsts] {
  if {![string match sram_clock_buffer_* [$inst getName]]} {
    continue
  }
  set chain {}
  set current $inst
  while {1} {
    set input [$current findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set name [string map {\\ {}} "[$current getName]/A"]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    lassign [$current getLocation] x y
    lappend chain [format "%s (%.1f, %.1f) %.1f ps" [$current getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [get_property $pin arrival_max_rise]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength $chain] > 4} {
      break
    }
    set current [$driver getInst]
  }
  puts "chain: [join $chain { <- }]"
}
