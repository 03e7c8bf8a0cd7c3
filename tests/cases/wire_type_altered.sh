#!/bin/bash
# ============================================================================
# wire_type_altered.sh : a trunk wire that comes back altered when written
# as FIXED
# ============================================================================
source "$(dirname "$0")/common.sh"

# The repair stage writes each trunk net's wire again as FIXED, and back as
# ROUTED, and compares the written stream with the old one. Here the first
# trunk net is written both ways unaltered, which must pass; then the
# stream read back after a writing is altered by one unit in its last
# datum, which the comparison must refuse.
cat > "$BUILD/check.tcl" <<TCL
read_db {$good}
source flow/rules.tcl
source flow/wire_type.tcl
set net [lindex [clock_trunk_nets] 0]
set_wire_type \$net FIXED
set_wire_type \$net ROUTED
puts "PASS wire_type_unaltered [\$net getName] written as FIXED and as ROUTED again"
rename wire_stream wire_stream_read
set calls 0
proc wire_stream {wire} {
  set stream [wire_stream_read \$wire]
  if {[incr ::calls] == 2} {
    lset stream end 1 [expr {[lindex \$stream end 1] + 1}]
  }
  return \$stream
}
if {[catch {set_wire_type \$net FIXED} message]} {
  puts "FAIL wire_type \$message"
  exit 1
}
puts "PASS wire_type the altered stream was not seen"
TCL

openroad -exit -no_init -no_splash "$BUILD/check.tcl" > "$BUILD/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$BUILD/check.log" > "$BUILD/reports/wire_type.txt"
grep -E '^PASS wire_type_unaltered ' "$BUILD/reports/wire_type.txt" | sed 's/^/    good: /' ||
  conclude FAIL "the unaltered writing did not pass, see $BUILD/check.log"
expect_failure $status "$BUILD/reports/wire_type.txt" wire_type
