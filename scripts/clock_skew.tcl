#!/bin/sh
# ============================================================================
# clock_skew.tcl : clock arrival spread at the leaves of each clock tree
# ============================================================================
# restart under openroad, one session a corner \
status=0; for corner in ss ff; do env BUILD="${BUILD:-build/bantry_vsu}" CHECK_INPUT="${1:-build/bantry_vsu/6_final.odb}" CHECK_CORNER=$corner openroad -exit -no_init -no_splash -threads "${THREADS:-4}" "$0" || status=1; done; exit $status

set input   $::env(CHECK_INPUT)
set corner  $::env(CHECK_CORNER)
set reports $::env(BUILD)/reports
set platform $::env(FLOW_HOME)/platforms/asap7
set skew_limit 80.0
file mkdir $reports
set report [open $reports/clock_skew_$corner.txt w]
set misses 0

proc verdict {item pass text} {
  set line [format "%s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
  puts $line
  puts $::report $line
  if {!$pass} {
    incr ::misses
  }
}

proc finish {} {
  close $::report
  exit [expr {$::misses > 0 ? 1 : 0}]
}

if {![file exists $input]} {
  verdict database_$corner 0 "$input does not exist"
  finish
}

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------
set tag [dict get {ss SS ff FF} $corner]
set nldm $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach flavour {LVT SLVT} {
  foreach library [list AO_${flavour}_${tag}_nldm_211120.lib.gz INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                        OA_${flavour}_${tag}_nldm_211120.lib.gz SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
                        SEQ_${flavour}_${tag}_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$library
  }
}
read_liberty $nldm/fakeregfile_64x64.lib
read_db $input
puts $report "Database: $input, corner $corner\n"

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# A clock has a tree when its port reaches at least one buffer or inverter
# that drives further clock pins. Dummy loads that the tree builder adds
# for balance drive nothing and do not count.
proc tree_buffers {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return -1
  }
  set buffers 0
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {![regexp {^(BUF|INV|ICG)} $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
          lappend queue [$output getNet]
          if {![string match ICG* $master]} {
            incr buffers
          }
        }
      }
    }
  }
  return $buffers
}

set clocks {clk ring_clk}
set built 1
foreach clock $clocks {
  set buffers [tree_buffers $clock]
  if {$buffers < 0} {
    verdict tree_${clock}_$corner 0 "clock port $clock is missing or unconnected"
    set built 0
  } elseif {$buffers == 0} {
    verdict tree_${clock}_$corner 0 "no clock tree is built: $clock reaches its registers through no buffer"
    set built 0
  } else {
    puts $report "    $clock: $buffers tree buffers and inverters"
  }
}
if {!$built} {
  finish
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Derates are removed, so that the spread is that of the tree itself.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The timer uses extracted parasitics only once they are read back as SPEF;
# extract_parasitics alone leaves the wires out of the timing.
if {$routed} {
  set spef $reports/clock_skew_$corner.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    verdict parasitics_$corner 0 "no SPEF was written to $spef"
    finish
  }
  read_spef $spef
  puts $report "    Parasitics: extracted from the routing and read back from $spef"
} else {
  estimate_parasitics -placement
  puts $report "    Parasitics: estimated from the placement"
}

# ----------------------------------------------------------------------------
# Arrival spread
# ----------------------------------------------------------------------------
# The leaves of a tree are the clock pins of the registers (flops and
# latches, the lockup latch included) and of the SRAM macros. Clock gates
# sit inside the tree and are not leaves.
proc spread {pins} {
  set low  ""
  set high ""
  set low_pin  ""
  set high_pin ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      return [list "" "" "" "no arrival at [get_full_name $pin]"]
    }
    if {$low eq "" || $arrival < $low} {
      set low $arrival
      set low_pin [get_full_name $pin]
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
      set high_pin [get_full_name $pin]
    }
  }
  return [list $low $high [llength $pins] "earliest $low_pin, latest $high_pin"]
}

proc macro_pin {pin} {
  return [[[sta::sta_to_db_pin $pin] getInst] getMaster]
}

# The timer lists one clock pin of each SRAM among the registers; its
# other clock pins are found on the macro as the input pins that the clock
# reaches.
proc leaf_pins {clock} {
  set pins   {}
  set macros {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    if {[$master isBlock]} {
      if {$inst ni $macros} {
        lappend macros $inst
      }
      continue
    }
    lappend pins $pin
  }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      set pin  [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin ne "" && [sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc judge {item pins} {
  if {[llength $pins] == 0} {
    verdict $item 0 "no leaf clock pins found"
    return
  }
  lassign [spread $pins] low high count where
  if {$low eq ""} {
    verdict $item 0 $where
    return
  }
  set macros 0
  foreach pin $pins {
    if {[[macro_pin $pin] isBlock]} {
      incr macros
    }
  }
  set skew [expr {$high - $low}]
  verdict $item [expr {$skew <= $::skew_limit}] \
    [format "%.1f ps over %d leaves (%d registers, %d SRAM clock pins), arrivals %.1f to %.1f ps, limit %.0f ps" \
       $skew $count [expr {$count - $macros}] $macros $low $high $::skew_limit]
  puts $::report "    $where"
}

# The arrival windows of the registers and of the SRAM clock pins are
# listed apart, for diagnosis; the verdict is the one over all leaves.
proc windows {clock pins} {
  foreach kind {registers SRAM} {
    set part {}
    foreach pin $pins {
      if {[[macro_pin $pin] isBlock] == ($kind eq "SRAM")} {
        lappend part $pin
      }
    }
    if {[llength $part] == 0} {
      continue
    }
    lassign [spread $part] low high count
    if {$low eq ""} {
      continue
    }
    set sum 0.0
    foreach pin $part {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    puts $::report [format "    %s %s: %d pins, %.1f to %.1f ps, mean %.1f ps" $clock $kind $count $low $high \
      [expr {$sum / $count}]]
  }
}

foreach clock $clocks {
  set pins [leaf_pins $clock]
  judge skew_${clock}_$corner $pins
  windows $clock $pins
}

# Port registers: the first registers behind the data inputs and the last
# ones ahead of the outputs, found through the logic between them in the
# database. Clock and scan ports are left out.
proc sequential {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc port_registers {} {
  set found [dict create]
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(clk|ring_clk|scan_)} $name] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set queue [list $net]
    set seen  [dict create]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $queue] > 0} {
      set net   [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[sequential $master] && ![string match ICG* [$master getName]]} {
          dict set found [string map {\\ {}} [$inst getName]] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} {
            continue
          }
          if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

set port_instances [port_registers]
puts $report "    Port registers: [dict size $port_instances]"
foreach clock $clocks {
  set pins {}
  foreach pin [leaf_pins $clock] {
    # The database escapes brackets in names and the timer does not.
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[dict exists $port_instances [string range $name 0 [string last / $name]-1]]} {
      lappend pins $pin
    }
  }
  judge port_skew_${clock}_$corner $pins
}

finish
