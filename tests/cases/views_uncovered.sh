#!/bin/bash
# ============================================================================
# views_uncovered.sh : abstract with one obstruction left out
# ============================================================================
source "$(dirname "$0")/common.sh"

# The good views are linked into the case's own folder, and the abstract is
# copied without its first M6 obstruction. M6 obstructions are the drawn
# shapes themselves, so the block metal under that one is left bare.
views_but bantry_vsu.lef

awk '
  $0 == "  OBS" { obstructions = 1 }
  obstructions && $1 == "LAYER" { layer = $2 }
  obstructions && layer == "M6" && $1 == "RECT" && !dropped {
    dropped = 1
    print "CHANGED M6 " $0 > "/dev/stderr"
    next
  }
  { print }
  END { exit !dropped }' "$good_build/views/bantry_vsu.lef" > "$views/bantry_vsu.lef" 2> "$BUILD/drop.log" ||
  conclude FAIL "the good abstract has no M6 obstruction to leave out"
sed 's/  */ /g; s/^CHANGED M6 /    changed: left out M6 obstruction /' "$BUILD/drop.log"

scripts/check_views.tcl "$good" "$views" > "$BUILD/check.log" 2>&1
expect_failure $? "$BUILD/reports/check_views.txt" lef_cover
