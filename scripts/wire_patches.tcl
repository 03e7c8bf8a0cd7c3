# ============================================================================
# wire_patches.tcl : the router's patches of a routed wire
# ============================================================================
# signal_shapes (wire_shapes.tcl) walks a wire's paths, which leave out
# the patches: rectangles that the router adds, for instance to a via
# landing short of the minimum area. Needs wire_operations from
# flow/wire_type.tcl. wire_shapes.tcl itself is left as it is, since the
# route and keep-out stages read it and would be built again.

# A wire's patches, each {layer x0 y0 x1 y1 patch}. The router writes a
# patch as a path of its own: the layer, one point, and the rectangle's
# four offsets from that point.
proc wire_patches {wire} {
  set patches {}
  set layer ""
  set last  ""
  foreach operation [wire_operations $wire] {
    set kind [lindex $operation 0]
    switch -- $kind {
      path {
        set layer [lindex $operation 1]
      }
      point - point_ext {
        lassign [lrange $operation 1 2] x y
      }
      rect {
        if {$last ni {point point_ext}} {
          error "wire of net [[$wire getNet] getName]: a patch that follows no point"
        }
        lassign [lrange $operation 1 4] dx0 dy0 dx1 dy1
        lappend patches [list $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
          [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}] patch]
      }
    }
    set last $kind
  }
  return $patches
}
