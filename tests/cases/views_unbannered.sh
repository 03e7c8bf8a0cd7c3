#!/bin/bash
# ============================================================================
# views_unbannered.sh : Liberty model at FF without its release banner
# ============================================================================
source "$(dirname "$0")/common.sh"

# The good views are linked into the case's own folder, and the fast model
# is copied without its first line, the comment that names the make target
# and the release run.
views_but bantry_vsu_func_ff.lib
good_model=$good_build/views/bantry_vsu_func_ff.lib
head -1 "$good_model" | grep -q 'written by make views' ||
  conclude FAIL "the good fast model has no banner to leave out"
tail -n +2 "$good_model" > "$views/bantry_vsu_func_ff.lib"
echo "    changed: left out the first line of bantry_vsu_func_ff.lib"

scripts/check_views.tcl "$good" "$views" > "$BUILD/check.log" 2>&1
expect_failure $? "$BUILD/reports/check_views.txt" banners
