#!/bin/bash
# ============================================================================
# run_checks.sh : the project's own checks on one database
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -m -s --relative-to="$root" "${1:-build/bantry_vsu/6_final.odb}")
build=$(realpath -m -s --relative-to="$root" "${BUILD:-build/bantry_vsu}")
cd "$root"
export BUILD=$build

reports=$build/reports
logs=$build/checks/logs
summary=$reports/checks.txt
mkdir -p "$reports" "$logs"
name=$(basename "$database")
name=${name%.*}
failed=0

# ----------------------------------------------------------------------------
# Verdict of one check
# ----------------------------------------------------------------------------
# A report holds verdict lines (PASS or FAIL, item, text), header lines
# that name the input, indented detail lines and blank lines. Any other
# line, a missing or repeated item, a report that was not written, a
# time-out or an exit status that disagrees with the verdicts fails the
# check.
judge() {
  local check=$1 status=$2 seconds=$3 limit=$4 items=$5
  shift 5
  local reason="" missing="" first_failure="" passes=0 failures=0
  local -A seen=() texts=()
  local file line verdict item text

  if [[ $status -eq 124 || $status -eq 137 ]]; then
    reason="timed out after $limit s"
  fi
  for file in "$@"; do
    [[ -n $reason ]] && break
    if [[ ! -f $file ]]; then
      missing+=" $file"
      continue
    fi
    while IFS= read -r line || [[ -n $line ]]; do
      if [[ $line =~ ^(PASS|FAIL)\ +([^ ]+)\ +(.+)$ ]]; then
        verdict=${BASH_REMATCH[1]}
        item=${BASH_REMATCH[2]}
        text=${BASH_REMATCH[3]}
        seen[$item]=$(( ${seen[$item]:-0} + 1 ))
        texts[$item]=$text
        details+=("    $line")
        if [[ $verdict == PASS ]]; then
          passes=$((passes + 1))
        else
          failures=$((failures + 1))
          [[ -z $first_failure ]] && first_failure="$item: $text"
        fi
      elif [[ -z $line || $line =~ ^[[:space:]] || $line =~ ^(Database|Input):\  ]]; then
        continue
      else
        reason="unparsed line in $file: ${line:0:80}"
        break
      fi
    done < "$file"
  done

  if [[ -z $reason && $failures -gt 0 ]]; then
    reason="$failures of $((passes + failures)) items fail, first $first_failure"
  fi
  if [[ -z $reason && -n $missing ]]; then
    reason="no report${missing} (exit status $status), see $logs/$check.log"
  fi
  if [[ -z $reason ]]; then
    for item in $items; do
      if [[ ${seen[$item]:-0} -ne 1 ]]; then
        reason="item $item reported ${seen[$item]:-0} times, once expected"
        break
      fi
    done
  fi
  if [[ -z $reason && $status -ne 0 ]]; then
    reason="exit status $status with every item passing, see $logs/$check.log"
  fi

  if [[ -z $reason ]]; then
    item=${items%% *}
    printf "PASS %-12s %5d s  %s: %s\n" "$check" "$seconds" "$item" "${texts[$item]}"
  else
    printf "FAIL %-12s %5d s  %s\n" "$check" "$seconds" "$reason"
  fi
}

# ----------------------------------------------------------------------------
# One check
# ----------------------------------------------------------------------------
# Arguments: name, time limit in s, expected items, needed tools, reports,
# then -- and the command. Old reports are removed first, so that none is
# taken for a result of this run. The verdict and its detail lines go to
# standard output.
run_check() {
  local check=$1 limit=$2 items=$3 tools=$4
  shift 4
  local files=()
  while [[ $# -gt 0 && $1 != -- ]]; do
    files+=("$1")
    shift
  done
  shift
  rm -f "${files[@]}"

  local tool
  for tool in $tools; do
    if ! command -v "$tool" > /dev/null; then
      printf "FAIL %-12s %5d s  %s\n" "$check" 0 "tool $tool is not installed"
      return
    fi
  done

  local started=$SECONDS
  timeout --kill-after=60 "$limit" "$@" > "$logs/$check.log" 2>&1
  local status=$?
  details=()
  judge "$check" "$status" $((SECONDS - started)) "$limit" "$items" "${files[@]}"
  printf "%s\n" "${details[@]}"
}

# Every check runs in the background, at most CHECK_JOBS (4) at a time for
# the memory, its verdict in a file of its own that the summary takes in
# the order of the calls below. A check that leaves no verdict line fails.
order=()
check() {
  local check=$1
  while [[ $(jobs -rp | wc -l) -ge ${CHECK_JOBS:-4} ]]; do
    wait -n
  done
  order+=("$check")
  rm -f "$logs/$check.verdict"
  run_check "$@" > "$logs/$check.verdict" 2>&1 &
}

collect() {
  local check verdict
  wait
  for check in "${order[@]}"; do
    verdict=$(head -n 1 "$logs/$check.verdict" 2>/dev/null)
    if [[ $verdict =~ ^PASS\ +$check\  ]]; then
      echo "$verdict"
      cat "$logs/$check.verdict" >> "$summary"
    elif [[ $verdict =~ ^FAIL\ +$check\  ]]; then
      failed=$((failed + 1))
      echo "$verdict"
      cat "$logs/$check.verdict" >> "$summary"
    else
      failed=$((failed + 1))
      printf "FAIL %-12s %5d s  %s\n" "$check" 0 "no verdict, see $logs/$check.verdict" | tee -a "$summary"
      cat "$logs/$check.verdict" >> "$summary" 2>/dev/null
    fi
  done
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
{
  echo "Database: $database"
  echo "Build:    $build"
  echo
} > "$summary"

if [[ ! -f $database ]]; then
  echo "FAIL database     $database does not exist" | tee -a "$summary"
  exit 1
fi
: "${FLOW_HOME:?FLOW_HOME is not set}"

check outline 900 "outline floorplan_util placed_util inside signal_layers supply_layers" openroad \
  "$reports/outline.txt" -- scripts/outline.tcl "$database"

check vt_share 900 "slvt_share vt_known" openroad \
  "$reports/vt_share.txt" -- scripts/vt_share.tcl "$database"

corners=""
for corner in ss ff; do
  corners+=" skew_clk_$corner skew_ring_clk_$corner port_skew_clk_$corner port_skew_ring_clk_$corner"
done
check clock_skew 3600 "${corners# }" openroad \
  "$reports/clock_skew_ss.txt" "$reports/clock_skew_ff.txt" -- scripts/clock_skew.tcl "$database"

check rules 3600 "clock_layers padding tracks_M6 tracks_M7" openroad \
  "$reports/rules_report.txt" -- scripts/rules_report.tcl "$database"

check views 3600 "files gds lef_pins lef_tracks lib_ss lib_tt lib_ff lib_corners netlist spef netlist_pg sdc_func sdc_shift rules_report" \
  "openroad sta timeout cmp" "$reports/check_views.txt" -- scripts/check_views.tcl "$database"

check scan_shift 7200 "balance chain_0 chain_1 chain_2 chain_3 chain_4 chain_5 chain_6 chain_7 chain_7_head" \
  "openroad iverilog vvp" "$reports/scan_shift.txt" -- scripts/scan_shift.sh "$database"

outputs=""
for output in st_ready ld_ready viol_valid dr_valid ring_out_valid sram_enables; do
  outputs+=" $name:$output"
done
check reset_x 3600 "${outputs# }" "openroad iverilog vvp" \
  "$reports/reset_x.txt" -- scripts/reset_x.sh "$database"

check power 14400 "idle_ratio activity power_full power_idle" "openroad verilator python3" \
  "$reports/power_activity.txt" "$reports/power_ratio.txt" -- \
  bash -c 'scripts/power_activity.sh "$1" && scripts/power_ratio.tcl "$1"' power "$database"

collect

echo
if [[ $failed -gt 0 ]]; then
  echo "$failed of ${#order[@]} checks failed on $database, summary in $summary"
  exit 1
fi
echo "every check passed on $database, summary in $summary"
