#!/bin/bash
# usage: route_overflow.sh GLOBAL_ROUTE_LOG REPORT_DIR
# The first global route prints its congestion table in the log. The
# incremental routes after each repair print none, but write a congestion
# report wherever an edge is over, so a non-empty report fails too. The
# numbered reports of the first route's iterations are left out, since its
# table gives the end of that route.
set -u
log=$1
reports=$2

total=$(awk '/^Total / {overflow = $NF} END {print overflow}' "$log")
if [ -z "$total" ]; then
  echo "global route overflow: no congestion table in $log"
  exit 1
fi
echo "global route overflow $total"

# Where the reroutes after the repairs left edges over, the whole design was
# routed again; its table is then the last in the log, and its report stands
# for theirs.
over=0
if [ -e "$reports"/congestion_reroute.rpt ]; then
  for report in "$reports"/congestion_post_*.rpt; do
    [ -s "$report" ] || continue
    echo "global route overflow: $(grep -c '^violation type' "$report") edges over in $(basename "$report"), routed again"
  done
  checked=("$reports"/congestion.rpt "$reports"/congestion_reroute.rpt)
else
  checked=("$reports"/congestion.rpt "$reports"/congestion_post_*.rpt)
fi
for report in "${checked[@]}"; do
  [ -s "$report" ] || continue
  echo "global route overflow: $(grep -c '^violation type' "$report") edges over in $(basename "$report")"
  over=1
done
[ "$total" = 0 ] && [ $over = 0 ]
