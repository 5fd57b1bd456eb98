#!/usr/bin/env bash
# usage: scripts/clock_slew.sh LAYOUT [SPEF]
# SPEF is one file for every corner, or a folder that holds SS.spef, TT.spef and FF.spef.
set -uo pipefail
cd "$(dirname "$0")/.."

layout=${1:?usage: scripts/clock_slew.sh LAYOUT [SPEF]}
spef=${2:-}
openroad=${OPENROAD:-openroad}
checks=${CHECKS_DIR:-build/checks}
report=$checks/clock_slew.rpt
logs=$checks/clock_slew

if [ ! -r "$layout" ]; then
  echo "clock slew: cannot read $layout" >&2
  exit 1
fi
mkdir -p "$logs"
: > "$report"

failed=0
for corner in SS TT FF; do
  corner_spef=$spef
  if [ -d "$spef" ]; then
    corner_spef=$spef/$corner.spef
  fi
  for mode in func shift; do
    log=$logs/${corner}_$mode.log
    start=$SECONDS
    LAYOUT=$layout SPEF=$corner_spef CORNER=$corner MODE=$mode NUM_CORES=${THREADS:-4} \
      timeout 1800 $openroad -no_init -no_splash -exit scripts/clock_slew.tcl > "$log" 2>&1
    status=$?
    summary=$(grep -E "^$corner $mode: " "$log")
    # a run counts only with its exit status and its summary line agreeing
    if [ "$status" -eq 0 ] && [[ "$summary" == *": ok" ]]; then
      echo "$summary ($((SECONDS - start)) s)" >> "$report"
      grep -E "^  worst $corner $mode: " "$log" >> "$report"
    elif [ "$status" -eq 1 ] && [[ "$summary" == *": FAIL" ]]; then
      echo "$summary ($((SECONDS - start)) s)" >> "$report"
      grep -E "^  (worst|over|unreached|empty) $corner $mode: " "$log" >> "$report"
      failed=1
    else
      echo "$corner $mode: did not run to its end (exit $status, $((SECONDS - start)) s), see $log: FAIL" >> "$report"
      grep -E '^\[ERROR|^Error' "$log" | head -n 5 | sed 's/^/  /' >> "$report"
      failed=1
    fi
  done
done

if [ "$failed" -eq 0 ]; then
  echo "clock slew: pass" >> "$report"
else
  echo "clock slew: FAIL" >> "$report"
fi
# the worst pin of each run, with its net, stands under the run's line
awk '/^  (over|unreached) / { next } /^  worst / && seen[$2 $3]++ { next } { print }' "$report"
echo "clock slew: $(grep -cE '^  over ' "$report") pins over the limit in all runs, listed in $report"
exit "$failed"
