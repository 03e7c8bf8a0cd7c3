#!/bin/bash
# ============================================================================
# run_bad_inputs.sh : every bad-input case on one good database
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

good=${1:-build/bantry_vsu/6_final.odb}
cases=(off_outline slvt_swap clock_pin_skew sram_clock_late padding_removed reserved_shape clock_m3 trunk_patch wire_type_altered chain_cut reset_lost power_toggle views_bloated views_uncovered views_unbannered pin_covered)
missed=0

# The placement check's case reads the placed database beside the good one.
placed=$(dirname "$good")/4_place.odb
cases+=(floorplan_chain_cut)

for name in "${cases[@]}"; do
  started=$SECONDS
  database=$good
  [[ $name == floorplan_* ]] && database=$placed
  timeout --kill-after=60 14400 tests/cases/$name.sh "$database"
  status=$?
  if [[ $status -eq 124 || $status -eq 137 ]]; then
    printf "FAIL %-18s timed out\n" "$name"
  fi
  [[ $status -eq 0 ]] || missed=$((missed + 1))
  echo "    run time $((SECONDS - started)) s"
done

echo
if [[ $missed -gt 0 ]]; then
  echo "$missed of ${#cases[@]} bad inputs were not caught by their check"
  exit 1
fi
echo "every one of ${#cases[@]} bad inputs failed its check"
