# ============================================================================
# wire_type.tcl : a routed net's wire written again as FIXED or ROUTED
# ============================================================================

# A patch's four offsets. The decoder's own accessor is not callable from
# Tcl, so they are read from the wire's operands: the patch's operation at
# its junction index holds the first, the three operands after it the rest.
proc rect_operands {wire index} {
  return [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
}

# The wire's raw stream, one {opcode datum} an entry
proc wire_stream {wire} {
  set stream {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend stream [list [$wire getOpcode $index] [$wire getData $index]]
  }
  return $stream
}

# A routed net's wire as a list of operations, as its decoder gives them.
# The router writes each wire as paths of points, vias and patches, with
# no junctions, shorts or virtual wires; any of those stops the stage.
proc wire_operations {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set operations {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH      { lappend operations [list path [$decoder getLayer] [$decoder getWireType]] } \
      $::odb::dbWireDecoder_POINT     { lappend operations [list point {*}[$decoder getPoint]] } \
      $::odb::dbWireDecoder_POINT_EXT { lappend operations [list point_ext {*}[$decoder getPoint_ext]] } \
      $::odb::dbWireDecoder_VIA       { lappend operations [list via [$decoder getVia]] } \
      $::odb::dbWireDecoder_TECH_VIA  { lappend operations [list tech_via [$decoder getTechVia]] } \
      $::odb::dbWireDecoder_RECT      { lappend operations [list rect {*}[rect_operands $wire [$decoder getJunctionId]]] } \
      $::odb::dbWireDecoder_ITERM     { lappend operations [list iterm [$decoder getITerm]] } \
      $::odb::dbWireDecoder_BTERM     { lappend operations [list bterm [$decoder getBTerm]] } \
      $::odb::dbWireDecoder_RULE      { lappend operations [list rule [$decoder getRule]] } \
      $::odb::dbWireDecoder_END_DECODE { break } \
      default {
        error "wire of net [[$wire getNet] getName]: operation $opcode (a junction, short or virtual wire) is not handled"
      }
  }
  return $operations
}

# A routed net's wire written again with every path of the given type,
# FIXED or ROUTED. The router reads a net whose wire is FIXED as a routed
# net and checks every rule against its shapes, which it does not do for
# the shapes of a special net; the mark does not keep the router from
# changing the wire (flow/route_repair.tcl counts such changes). The wire
# is compared, operation by operation, with the one it replaces.
proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] has no wire"
  }
  set before  [wire_operations $wire]
  set stream  [wire_stream $wire]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set count [llength $before]
  for {set index 0} {$index < $count} {incr index} {
    set operation [lindex $before $index]
    switch -- [lindex $operation 0] {
      path {
        set next [lindex $before [expr {$index + 1}]]
        if {[lindex $next 0] eq "rule"} {
          $encoder newPath [lindex $operation 1] $type [lindex $next 1]
          incr index
        } else {
          $encoder newPath [lindex $operation 1] $type
        }
      }
      point     { $encoder addPoint [lindex $operation 1] [lindex $operation 2] }
      point_ext { $encoder addPoint [lindex $operation 1] [lindex $operation 2] [lindex $operation 3] }
      via       { $encoder addVia [lindex $operation 1] }
      tech_via  { $encoder addTechVia [lindex $operation 1] }
      rect      { $encoder addRect {*}[lrange $operation 1 4] }
      iterm     { $encoder addITerm [lindex $operation 1] }
      bterm     { $encoder addBTerm [lindex $operation 1] }
      rule      { error "net [$net getName]: a rule that follows no path" }
    }
  }
  $encoder end
  # The raw streams must be equal but for the type bits (the top three)
  # of each path's opcode (the low five bits 0).
  set written [wire_stream [$net getWire]]
  if {[llength $written] != [llength $stream]} {
    error "net [$net getName]: the wire written as $type has [llength $written] entries, not [llength $stream]"
  }
  set bits [dict get {FIXED 0x40 ROUTED 0x60} $type]
  foreach old $stream new $written {
    lassign $old old_opcode old_datum
    lassign $new new_opcode new_datum
    if {$old_datum != $new_datum || ($old_opcode & 0x1f) != ($new_opcode & 0x1f)} {
      error "net [$net getName]: the wire written as $type differs from the one it replaces"
    }
    if {($old_opcode & 0x1f) == 0 && ($new_opcode & 0xe0) != $bits} {
      error "net [$net getName]: a path of the wire written as $type has opcode $new_opcode"
    }
    if {($old_opcode & 0x1f) != 0 && $old_opcode != $new_opcode} {
      error "net [$net getName]: the wire written as $type differs from the one it replaces"
    }
  }
  foreach operation [wire_operations [$net getWire]] {
    if {[lindex $operation 0] eq "path" && [lindex $operation 2] ne $type} {
      error "net [$net getName]: a path of the wire written as $type reads [lindex $operation 2]"
    }
  }
}
