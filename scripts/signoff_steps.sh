#!/usr/bin/env bash
# the whole sign-off: the command on the final layout, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
pnr=build/pnr
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

signoff_verdict() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN)' "$log"
}

floorplan_final() {
  PLACED_DEF=$pnr/final.def SCAN_DEF=$pnr/2_scan.def RESULTS_DIR=$pnr \
    openroad -no_init -exit scripts/check_floorplan.tcl
}

design_checks_final() {
  LAYOUT_DEF=$pnr/final.def SCAN_DEF=$pnr/2_scan.def RESULTS_DIR=$pnr \
    openroad -no_init -exit scripts/design_checks.tcl
}

eco_estimate_final() {
  LAYOUT_DEF=$pnr/final.def RESULTS_DIR=$pnr openroad -no_init -threads 4 -exit scripts/eco_estimate.tcl
}

mkdir -p build/checks

# the sign-off command reads at most 4 cores, since a whole run needs most of the memory
step "sign-off, revision A" signoff_verdict build/checks/signoff.log signoff/idrija_cpr.toml -j 4
step "floorplan and scan check, final layout" floorplan_final
step "scan shift through every chain, final netlist" make scan-shift SCAN_NETLIST=$pnr/final.v THREADS="$threads"
step "four-state reset check, synthesized netlist" make reset-x-check
step "SLVT share, hold-buffer area, outline" design_checks_final
step "clock slew at every clock pin, every corner and mode" make check-clock-slew LAYOUT_DEF=$pnr/final.def
step "ECO estimate for revision B (report only)" eco_estimate_final

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
