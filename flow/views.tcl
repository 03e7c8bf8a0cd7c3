# ============================================================================
# views.tcl : hand-off views of the routed block
# ============================================================================
# Timing models are given for the func mode only. In shift mode scan_en
# holds every clock gate open, and OpenSTA passes no clock edge through a
# gate whose enable is tied high, so a shift model would leave out every
# register behind a gate. The scan ports are timed in func mode as well,
# so the func models carry their setup, hold and clock-to-output arcs.
source flow/common.tcl
source flow/rules.tcl
source flow/release.tcl

load_stage $build/6_final.odb

set block   [ord::get_db_block]
set views   $build/views
set scratch $build/views_work
set started [clock seconds]
file delete -force $views $scratch
file mkdir $views $scratch $build/logs

# ----------------------------------------------------------------------------
# GDS and netlists
# ----------------------------------------------------------------------------
# The SRAM cells stream empty, as in the GDS of the finish stage. The copy
# follows a link, so that the view holds the data itself.
exec cp --dereference $build/6_final.gds $views/$design.gds

set physical {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/${design}_pg.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The obstructions that reserve every fourth M6 and M7 track keep this
# block's own router off them. The abstract leaves those tracks to the
# core, so the obstructions are removed in this session, which writes no
# database.
set reserved [dict create]
foreach layer_name {M6 M7} {
  foreach centre [reserved_track_centres $layer_name] {
    dict set reserved $layer_name $centre 1
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[$layer getName] ni {M6 M7}} {
    continue
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[dict exists $reserved [$layer getName] $centre]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
utl::info FLW 70 "Removed $removed reserved-track obstructions from the abstract."

# The default bloat of ten pitches merges the wires on both sides of a
# reserved track and closes it. M6 and M7 therefore take the drawn shapes
# from a second abstract without bloat, and the other layers keep the
# merged shapes of the first.
write_abstract_lef $scratch/merged.lef
write_abstract_lef -bloat_factor 0 $scratch/drawn.lef

set dbu [$block getDbUnitsPerMicron]

proc abstract_obstructions {file} {
  set obstructions [dict create]
  set channel [open $file r]
  set section ""
  set layer_name ""
  while {[gets $channel line] >= 0} {
    if {$line eq "  OBS"} {
      set section obstructions
    } elseif {$section eq "obstructions" && $line eq "  END"} {
      break
    } elseif {$section eq "obstructions"} {
      if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        dict lappend obstructions $layer_name [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]
      } elseif {![regexp {^\s*LAYER (\S+) ;} $line -> layer_name]} {
        close $channel
        error "unparsed line in $file: $line"
      }
    }
  }
  close $channel
  return $obstructions
}

set obstructions [abstract_obstructions $scratch/merged.lef]
set drawn        [abstract_obstructions $scratch/drawn.lef]
foreach layer_name {M6 M7} {
  if {![dict exists $drawn $layer_name]} {
    error "the abstract without bloat has no $layer_name obstructions"
  }
  dict set obstructions $layer_name [dict get $drawn $layer_name]
}

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------
# The merged obstructions on a pin layer reach into each pin over the wire
# that meets it, so a top router finds no access point. They are cut back
# around every signal pin by the spacing that the layer asks of its widest
# metal, because the kit measures obstructions at their drawn width
# (USEMINSPACING OBS OFF). Inside the cut-out the wire of the pin's own net
# becomes further port shapes, and drawn shapes of other nets stay
# obstructed as drawn. The rest of that wire stays under the merged
# obstructions, since a port deep inside the block draws the global router
# in after it.
source scripts/wire_shapes.tcl
source flow/wire_type.tcl
source scripts/wire_patches.tcl

proc rects_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# The parts of rectangle a outside the rectangles in cutters
proc rect_minus {a cutters} {
  set pieces [list $a]
  foreach cutter $cutters {
    lassign $cutter bx0 by0 bx1 by1
    set left {}
    foreach piece $pieces {
      lassign $piece ax0 ay0 ax1 ay1
      if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
        lappend left $piece
        continue
      }
      set low  [expr {max($ay0, $by0)}]
      set high [expr {min($ay1, $by1)}]
      if {$by0 > $ay0} {
        lappend left [list $ax0 $ay0 $ax1 $by0]
      }
      if {$by1 < $ay1} {
        lappend left [list $ax0 $by1 $ax1 $ay1]
      }
      if {$bx0 > $ax0} {
        lappend left [list $ax0 $low $bx0 $high]
      }
      if {$bx1 < $ax1} {
        lappend left [list $bx1 $low $ax1 $high]
      }
    }
    set pieces $left
  }
  return $pieces
}

# Rectangles filed by the 2 um tiles that they touch
proc tile_index {rects} {
  set index [dict create]
  set size  [expr {2 * $::dbu}]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    for {set column [expr {$x0 / $size}]} {$column <= $x1 / $size} {incr column} {
      for {set row [expr {$y0 / $size}]} {$row <= $y1 / $size} {incr row} {
        dict lappend index "$column $row" $rect
      }
    }
  }
  return $index
}

proc nearby {index rect} {
  lassign $rect x0 y0 x1 y1
  set size  [expr {2 * $::dbu}]
  set found {}
  for {set column [expr {$x0 / $size}]} {$column <= $x1 / $size} {incr column} {
    for {set row [expr {$y0 / $size}]} {$row <= $y1 / $size} {incr row} {
      if {[dict exists $index "$column $row"]} {
        lappend found {*}[dict get $index "$column $row"]
      }
    }
  }
  return [lsort -unique $found]
}

set widest     [[$block getDieArea] maxDXDY]
set ports      [dict create]
set owned      [dict create]
set cutouts    [dict create]
set clearances [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net    [$bterm getNet]
  set shapes [signal_shapes $net]
  if {[$net getWire] ne "NULL"} {
    lappend shapes {*}[wire_patches [$net getWire]]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer      [$box getTechLayer]
      set layer_name [$layer getName]
      set clearance  [$layer getSpacing $widest $widest]
      set cut [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
      lassign $cut cx0 cy0 cx1 cy1
      dict set clearances $layer_name $clearance
      dict lappend cutouts $layer_name $cut

      # Wire of the net inside the cut-out, clipped to it, and kept where
      # it joins the pin on this layer
      set group [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      set rest  {}
      foreach shape $shapes {
        lassign $shape shape_layer x0 y0 x1 y1
        set piece [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
        if {$shape_layer eq $layer && [lindex $piece 0] < [lindex $piece 2] && [lindex $piece 1] < [lindex $piece 3]} {
          lappend rest $piece
        }
      }
      set grown 1
      while {$grown} {
        set grown 0
        set left  {}
        foreach rect $rest {
          set joined 0
          foreach member $group {
            if {[rects_touch $rect $member]} {
              set joined 1
              break
            }
          }
          if {$joined} {
            lappend group $rect
            set grown 1
          } else {
            lappend left $rect
          }
        }
        set rest $left
      }

      foreach rect [lsort -unique [lrange $group 1 end]] {
        dict lappend ports [$bterm getName] [list $layer_name {*}$rect]
      }
      dict lappend owned $layer_name {*}$group
    }
  }
}

set port_shapes 0
dict for {name shapes} $ports {
  incr port_shapes [llength $shapes]
}
dict for {layer_name cuts} $cutouts {
  set cut_index [tile_index $cuts]
  set own_index [tile_index [dict get $owned $layer_name]]
  set kept {}
  foreach rect [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}] {
    lappend kept {*}[rect_minus $rect [nearby $cut_index $rect]]
  }
  foreach rect [expr {[dict exists $drawn $layer_name] ? [dict get $drawn $layer_name] : {}}] {
    lassign $rect x0 y0 x1 y1
    foreach cut [nearby $cut_index $rect] {
      lassign $cut cx0 cy0 cx1 cy1
      set piece [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
      if {[lindex $piece 0] < [lindex $piece 2] && [lindex $piece 1] < [lindex $piece 3]} {
        lappend kept {*}[rect_minus $piece [nearby $own_index $piece]]
      }
    }
  }
  dict set obstructions $layer_name [lsort -unique $kept]
  set clearance [expr {[dict get $clearances $layer_name] / double($dbu)}]
  utl::info FLW 76 "$layer_name obstructions cut back by $clearance um around [llength $cuts] pins."
}
utl::info FLW 77 "$port_shapes wire shapes added to [dict size $ports] signal pins as port shapes."

# ----------------------------------------------------------------------------
# Abstract file
# ----------------------------------------------------------------------------
proc lef_rect {indent rect} {
  return "${indent}RECT  [join [lmap value $rect {format %.11g [expr {$value / double($::dbu)}]}]] ;"
}

set source [open $scratch/merged.lef r]
set lef    [open $views/$design.lef w]
set section ""
set pin ""
while {[gets $source line] >= 0} {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set section pin
  } elseif {$section eq "pin" && $line eq "    END" && [dict exists $ports $pin]} {
    set layer_name ""
    foreach shape [lsort -index 0 [dict get $ports $pin]] {
      if {[lindex $shape 0] ne $layer_name} {
        set layer_name [lindex $shape 0]
        puts $lef "      LAYER $layer_name ;"
      }
      puts $lef [lef_rect "        " [lrange $shape 1 4]]
    }
    dict unset ports $pin
  } elseif {$line eq "  END $pin"} {
    set section ""
  } elseif {$line eq "  OBS"} {
    puts $lef $line
    dict for {layer_name rects} $obstructions {
      puts $lef "    LAYER $layer_name ;"
      foreach rect $rects {
        puts $lef [lef_rect "     " $rect]
      }
    }
    set section obstructions
    continue
  } elseif {$section eq "obstructions" && $line eq "  END"} {
    set section ""
  }
  if {$section ne "obstructions"} {
    puts $lef $line
  }
}
close $source
close $lef
file delete $scratch/merged.lef $scratch/drawn.lef
prepend_line $views/$design.lef "# [view_banner {abstract}]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extracted here with the kit's rules, as in flow/route.tcl. The rules hold
# one process corner, so every timing corner reads this SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$design.spef

# ----------------------------------------------------------------------------
# Rules report
# ----------------------------------------------------------------------------
# The report is copied whatever its verdicts. It exits with 1 when a rule
# fails, and any other failure leaves items out, which stops this script.
set rules_build $scratch/rules
set rules_log   $build/logs/views_rules.log
catch {exec env BUILD=$rules_build scripts/rules_report.tcl $build/6_final.odb >& $rules_log}
set rules_items {}
if {[file exists $rules_build/reports/rules_report.txt]} {
  set channel [open $rules_build/reports/rules_report.txt r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(PASS|FAIL) +(\S+)} $line -> verdict item]} {
      lappend rules_items $item
    }
  }
  close $channel
}
if {[lsort $rules_items] ne [lsort {clock_layers padding tracks_M6 tracks_M7}]} {
  error "the rules report has items {$rules_items}, see $rules_log"
}
file copy $rules_build/reports/rules_report.txt $views/rules_report.txt
prepend_line $views/rules_report.txt "# [view_banner {rules report}]"

# ----------------------------------------------------------------------------
# Constraints and timing models
# ----------------------------------------------------------------------------
# Each runs in a session of its own. The constraints session also writes
# the models' SDC, and each model session loads one corner alone.
foreach mode {func shift} {
  set ::env(VIEWS_MODE) $mode
  set log $build/logs/views_sdc_$mode.log
  if {[catch {exec openroad -exit -no_init -no_splash flow/views_sdc.tcl >& $log} message]} {
    error "the $mode constraints were not written, see $log: $message"
  }
}

set ::env(VIEWS_MODE) func
foreach corner {ss tt ff} {
  set ::env(VIEWS_CORNER) $corner
  set log $build/logs/views_model_func_$corner.log
  if {[catch {exec openroad -exit -no_init -no_splash flow/views_model.tcl >& $log} message]} {
    error "the func model at $corner was not written, see $log: $message"
  }
}

utl::info FLW 71 "Views written to $views in [expr {[clock seconds] - $started}] s."
