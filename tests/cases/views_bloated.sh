#!/bin/bash
# ============================================================================
# views_bloated.sh : abstract with whole-layer obstructions
# ============================================================================
source "$(dirname "$0")/common.sh"

# The good views are linked into the case's own folder, and the abstract is
# written again with every occupied layer obstructed whole, which also
# covers the reserved M6 and M7 tracks.
views_but bantry_vsu.lef

cat > "$BUILD/abstract.tcl" <<TCL
read_db {$good}
write_abstract_lef -bloat_occupied_layers {$BUILD/views/bantry_vsu.lef}
TCL
openroad -exit -no_init -no_splash "$BUILD/abstract.tcl" > "$BUILD/abstract.log" 2>&1 &&
  [[ -f $BUILD/views/bantry_vsu.lef ]] || conclude FAIL "the bloated abstract could not be written, see $BUILD/abstract.log"
echo "    changed: bantry_vsu.lef written by write_abstract_lef -bloat_occupied_layers"

scripts/check_views.tcl "$good" "$BUILD/views" > "$BUILD/check.log" 2>&1
expect_failure $? "$BUILD/reports/check_views.txt" lef_tracks
