#!/bin/bash
# ============================================================================
# route_repair_access.sh : a repair round that stopped, handed to the next
# ============================================================================
# Called when a session of flow/route_repair.tcl fails. If the router
# stopped on pins without an access point (DRT-1231), their names go to
# the round's access file, which the next round reads to route those pins'
# nets again too; the round's violation report and the database stay as
# the round found them, and the nets of the slew splits that the round was
# to route are handed on to the next round. Any other failure stops the
# stage.
set -euo pipefail
round=$1
build=${BUILD:?BUILD is not set}
reports=$build/reports
log=$build/logs/6_repair_$round.log

# The names keep their backslashes, as in the database.
pins=$(grep -oP '\[ERROR DRT-1231\] Pin \K\S+(?= does not have access point)' "$log" | sort -u || true)
if [[ -z $pins ]]; then
  echo "repair round $round failed without DRT-1231, see $log" >&2
  exit 1
fi

if [[ $round -eq 1 ]]; then
  previous=$reports/6_route_drc.rpt
  split=$reports/6_split_nets.txt
  cp "$build/6_split.odb" "$build/6_repair.odb"
else
  previous=$reports/6_route_repair_$((round - 1))_drc.rpt
  split=$reports/6_route_repair_$((round - 1))_pending_split.txt
fi
if [[ -f $split ]]; then
  cp "$split" "$reports/6_route_repair_${round}_pending_split.txt"
fi
{
  if [[ $round -gt 1 && -f $reports/6_route_repair_$((round - 1))_access.txt ]]; then
    cat "$reports/6_route_repair_$((round - 1))_access.txt"
  fi
  echo "$pins"
} | sort -u > "$reports/6_route_repair_${round}_access.txt"
cp "$previous" "$reports/6_route_repair_${round}_drc.rpt"
echo "repair round $round: stopped on pins without access point ($(echo $pins)); their nets are routed again in the next round" >> "$reports/6_route.rpt"
echo "repair round $round stopped on pins without access point: $(echo $pins)"
