#!/bin/bash
# ============================================================================
# trunk_patch.sh : clock trunk net with a patch on M4 away from its pins
# ============================================================================
source "$(dirname "$0")/common.sh"

# A patch, the kind of rectangle the router adds to a via landing short of
# the minimum area, is appended to the first routed trunk net at the
# centre of one of its M5 wires at least 1 um from each of its pins. Its
# paths stay as they are, so only a report that reads patches sees a
# shape below M5 there.
derive <<'TCL'
source flow/rules.tcl
source scripts/wire_shapes.tcl
set m4 [[ord::get_db_tech] findLayer M4]
set changed ""
foreach net [clock_trunk_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach shape [signal_shapes $net] {
    lassign $shape layer x0 y0 x1 y1 kind
    if {$kind ne "wire" || [$layer getName] ne "M5"} {
      continue
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set near 0
    foreach box $pins {
      if {$x > [$box xMin] - 1000 && $x < [$box xMax] + 1000 && $y > [$box yMin] - 1000 && $y < [$box yMax] + 1000} {
        set near 1
        break
      }
    }
    if {$near} {
      continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath $m4 ROUTED
    $encoder addPoint $x $y
    $encoder addRect -36 -12 36 12
    $encoder end
    set changed [$net getName]
    puts "CHANGED patch on M4 at ($x, $y) appended to trunk net $changed"
    break
  }
  if {$changed ne ""} {
    break
  }
}
if {$changed eq ""} {
  error "no trunk net has an M5 wire 1 um from its pins"
}
TCL

scripts/rules_report.tcl "$bad" > "$BUILD/check.log" 2>&1
expect_failure $? "$BUILD/reports/rules_report.txt" clock_layers
