#!/bin/bash
# ============================================================================
# pin_covered.sh : abstract with one signal pin under an obstruction
# ============================================================================
source "$(dirname "$0")/common.sh"

lef=$good_build/views/bantry_vsu.lef
[[ -f $lef ]] || conclude FAIL "the good abstract $lef does not exist"
grep -q '^  OBS$' "$lef" || conclude FAIL "$lef has no OBS section"

# Every port shape of dr_valid is copied into the obstructions on its own
# layer, as a writer that merged the pin into its wires would leave it.
pin=dr_valid
awk -v pin="$pin" '
  $1 == "PIN" && $2 == pin { inside = 1 }
  inside && ($1 == "LAYER" || $1 == "RECT") { shapes[++count] = $0 }
  $1 == "END" && $2 == pin { inside = 0 }
  { lines[NR] = $0 }
  END {
    if (count < 2) {
      exit 1
    }
    for (number = 1; number <= NR; number++) {
      print lines[number]
      if (lines[number] == "  OBS") {
        for (shape = 1; shape <= count; shape++) {
          print shapes[shape]
        }
      }
    }
    for (shape = 1; shape <= count; shape++) {
      print "CHANGED " shapes[shape] > "/dev/stderr"
    }
  }' "$lef" > "$BUILD/bantry_vsu.lef" 2> "$BUILD/cover.log" ||
  conclude FAIL "pin $pin has no shape in $lef"
echo "    changed: $(grep -c RECT "$BUILD/cover.log") port shapes of $pin copied to the obstructions"

# ----------------------------------------------------------------------------
# Top route on both abstracts
# ----------------------------------------------------------------------------
BUILD=$BUILD/original scripts/top_route.tcl "$lef" > "$BUILD/original.log" 2>&1
good_line=$(grep -E '^(PASS|FAIL) +top_route ' "$BUILD/original/top_route/top_route.txt" 2> /dev/null | head -n 1)
scripts/top_route.tcl "$BUILD/bantry_vsu.lef" > "$BUILD/check.log" 2>&1
status=$?
line=$(grep -E '^(PASS|FAIL) +top_route ' "$BUILD/top_route/top_route.txt" 2> /dev/null | head -n 1)
echo "    good: ${good_line:-no top_route line for $lef, see $BUILD/original.log}"
echo "    bad:  ${line:-no top_route line, see $BUILD/check.log}"

note=""
[[ $good_line == PASS* ]] || note=", but the original abstract fails it too"
[[ -n $line ]] || conclude FAIL "the top route gave no verdict on the covered pin (status $status)"
[[ $line == FAIL* ]] || conclude FAIL "the top route passed with pin $pin covered"
[[ $status -ne 0 ]] || conclude FAIL "the top route failed but exited with status 0"
conclude PASS "the covered pin fails top_route$note"
