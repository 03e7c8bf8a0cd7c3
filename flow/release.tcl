# ============================================================================
# release.tcl : release that the hand-off views belong to
# ============================================================================
set release_name "release 1.2"
set release_run  "run 28"

# Every view starts with this line in its own comment syntax, so that a
# committed copy names the target and the run that wrote it.
proc view_banner {what} {
  return "$::env(DESIGN) $what, written by make views ($::release_name, $::release_run)"
}

proc prepend_line {path line} {
  set channel [open $path r]
  set body [read $channel]
  close $channel
  set channel [open $path w]
  puts $channel $line
  puts -nonewline $channel $body
  close $channel
}
