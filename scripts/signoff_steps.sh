#!/usr/bin/env bash
# the whole sign-off: the command and the project's own checks on revision A, the ECO to revision
# B and the same on it, and their hand-off views, with the fast grade's flow and checks beside them
# in build/fast, revision C's ECO on revision B with its checks once revision B is built, and
# revision D's flow and checks in build/revd. With an argument (base, fast, revc or revd) only that
# part runs.
set -uo pipefail
cd "$(dirname "$0")/.."

part=${1:-all}
if [ "$part" = all ]; then
  mkdir -p build/checks
  rm -f build/checks/*.done build/checks/*_steps.result build/checks/signoff_slot.*
  SIGNOFF_PARTS=all bash "$0" fast > build/checks/fast_steps.log 2>&1 &
  fast_pid=$!
  SIGNOFF_PARTS=all bash "$0" revc > build/checks/revc_steps.log 2>&1 &
  revc_pid=$!
  SIGNOFF_PARTS=all bash "$0" revd > build/checks/revd_steps.log 2>&1 &
  revd_pid=$!
  SIGNOFF_PARTS=all bash "$0" base
  status=$?
  wait "$fast_pid" || status=1
  wait "$revc_pid" || status=1
  wait "$revd_pid" || status=1
  total_passed=0
  total_failed=0
  for other in fast revc revd; do
    echo
    echo "=== part $other (build/checks/${other}_steps.log)"
    grep -E '^(===|failed:|signoff:)' build/checks/${other}_steps.log
  done
  for result in base fast revc revd; do
    read -r passed failed < <(grep -E '^signoff: ' build/checks/${result}_steps.result 2>/dev/null | sed -E 's/signoff: ([0-9]+) passed, ([0-9]+) failed/\1 \2/')
    if [ -z "${passed:-}" ]; then
      echo "part $result left no result"
      passed=0
      failed=1
    fi
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
    unset passed failed
  done
  echo "signoff: $total_passed passed, $total_failed failed"
  [ "$status" -eq 0 ] && [ "$total_failed" -eq 0 ]
  exit
fi

threads=${THREADS:-8}

# RECORD=1 writes the run's main figures to runs/signoff.csv, for a run after a change that moves them
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
pnr=build/pnr
fast=build/fast/pnr
revc=build/revc/pnr
revd=build/revd/pnr
REVC_REFERENCE=build/revc/synth/idrija_cpr.v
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

# at most two sign-off runs at once, since each takes close to half the memory
signoff_verdict() {
  local log=$1
  shift
  local lock slot
  while true; do
    for slot in 1 2; do
      exec {lock}> build/checks/signoff_slot.$slot
      flock -n "$lock" && break 2
      exec {lock}>&-
    done
    sleep 30
  done
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  exec {lock}>&-
  [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN)' "$log"
}

# waits for a file that another part writes, or for that part's end
wait_for() {
  local marker=$1 result=$2
  while [ "${SIGNOFF_PARTS:-}" = all ] && [ ! -e "$marker" ] && [ ! -e "$result" ]; do
    sleep 30
  done
}

# a layout's folder, then the folder of its scan netlist and its grade if not revision A's
floorplan_check() {
  GRADE=${3:-base} PLACED_DEF=$1/final.def SCAN_DEF=${2:-$pnr}/2_scan.def RESULTS_DIR=$1 \
    openroad -no_init -exit scripts/check_floorplan.tcl
}

# revision C's spare cells that its ECO uses are connected, every other one as placed
revc_floorplan_check() {
  SPARES_USED=$revc/spares_used.txt floorplan_check $revc
}

design_checks() {
  GRADE=${3:-base} LAYOUT_DEF=$1/final.def SCAN_DEF=${2:-$pnr}/2_scan.def RESULTS_DIR=$1 \
    openroad -no_init -exit scripts/design_checks.tcl
}

# every hand-off delivers the committed pin list
pin_lists() {
  local status=0
  for list in build/handoff/reva/pins.csv build/handoff/revb/pins.csv build/handoff/revc/pins.csv \
    build/fast/handoff/fast/pins.csv build/revd/handoff/revd/pins.csv; do
    if cmp doc/pins.csv "$list"; then
      echo "$list: the same as doc/pins.csv"
    else
      status=1
    fi
  done
  return $status
}

# the reset sweeps (and revision D's rate_off) exceed the design description's twelve runs, so they
# run here at the grade's period
sweeps() {
  local scenario
  for scenario in reset_both_sweep reset_gpu_sweep "${@:2}"; do
    make GRADE=$1 sim T=$scenario || return 1
  done
}

# revision A's and revision D's power at TT on the workload by group, from their sign-off reports
power_groups() {
  wait_for build/checks/signoff_a.done build/checks/base_steps.result
  python3 scripts/power_groups.py build/signoff/idrija_cpr build/signoff/idrija_cpr_revd
}

eco_estimate() {
  local spef=build/signoff/idrija_cpr/parasitics
  LAYOUT_DEF=$pnr/final.def SPEF_SS=$spef/SS.spef SPEF_FF=$spef/FF.spef RESULTS_DIR=$pnr \
    openroad -no_init -threads 4 -exit scripts/eco_estimate.tcl
}

mkdir -p build/checks

if [ "$part" = base ]; then
# revision A
step "revision A flow to GDS" make final THREADS="$threads"
# the sign-off command reads at most 4 cores, since a whole run needs most of the memory
step "sign-off, revision A" signoff_verdict build/checks/signoff.log signoff/idrija_cpr.toml -j 4 "${record[@]}"
touch build/checks/signoff_a.done
step "floorplan and scan check, revision A" floorplan_check $pnr
step "scan shift through every chain, revision A" make scan-shift SCAN_NETLIST=$pnr/final.v THREADS="$threads"
step "four-state reset check, synthesized netlist" make reset-x-check
step "ready group's change proved equal to release 1.1's RTL" make equiv-release
step "reset sweeps in the simulator, gpu_clk 1.0 ns" sweeps base
step "SLVT share, hold-buffer area, outline, revision A" design_checks $pnr
step "clock slew at every clock pin, revision A" \
  make check-clock-slew LAYOUT_DEF=$pnr/final.def SPEF_DIR=build/signoff/idrija_cpr/parasitics
step "ECO estimate for revision B on revision A's sign-off extraction (report only)" eco_estimate

# revision B, the ECO on revision A's final database and sign-off extraction
step "revision B ECO" make revb THREADS="$threads"
touch build/checks/revb_eco.done
step "sign-off, revision B" signoff_verdict build/checks/signoff_revb.log signoff/idrija_cpr_revb.toml -j 4 "${record[@]}"
step "equivalence of revision B to revision A" make equiv-revb
step "floorplan and scan check, revision B" floorplan_check build/revb
step "scan shift through every chain, revision B" make scan-shift SCAN_NETLIST=build/revb/final.v THREADS="$threads"
step "SLVT share, hold-buffer area, outline, revision B" design_checks build/revb
step "clock slew at every clock pin, revision B" \
  make check-clock-slew LAYOUT_DEF=build/revb/final.def SPEF_DIR=build/signoff/idrija_cpr-revb/parasitics CHECKS_DIR=build/checks/revb

# views for the GPU top level
step "hand-off views of both revisions" make handoff THREADS="$threads"
touch build/checks/reva_handoff.done
step "routing margin, revision A (report)" make route-margin THREADS="$threads"
fi

if [ "$part" = fast ]; then
# the fast grade, from the same sources in build/fast
step "fast grade flow to GDS" make GRADE=fast final THREADS="$threads"
step "own proof of mutant 20" make mutant-proof
step "sign-off, fast grade" signoff_verdict build/checks/signoff_fast.log signoff/idrija_cpr_fast.toml -j 4 "${record[@]}"
step "floorplan and scan check, fast grade" floorplan_check $fast $fast fast
step "scan shift through every chain, fast grade" make GRADE=fast scan-shift SCAN_NETLIST=$fast/final.v THREADS="$threads"
step "four-state reset check, fast grade's synthesized netlist" make GRADE=fast reset-x-check
step "reset sweeps in the simulator, gpu_clk 0.9 ns" sweeps fast
step "SLVT share, hold-buffer area, outline, fast grade" design_checks $fast $fast fast
step "clock slew at every clock pin, fast grade" \
  make GRADE=fast check-clock-slew LAYOUT_DEF=$fast/final.def SPEF_DIR=build/signoff/idrija_cpr_fast/parasitics
# the fast grade's hand-off compares its abstract with revision A's, so it waits for that one
wait_for build/checks/reva_handoff.done build/checks/base_steps.result
step "hand-off views of the fast grade" make GRADE=fast handoff THREADS="$threads"
step "routing margin, fast grade (report)" make GRADE=fast route-margin THREADS="$threads"
fi

if [ "$part" = revc ]; then
# revision C, the metal-only ECO on revision B's final database
wait_for build/checks/revb_eco.done build/checks/base_steps.result
step "revision C's patched sources and reference netlist" make revc-sources $REVC_REFERENCE THREADS="$threads"
step "revision C ECO" make revc THREADS="$threads"
step "sign-off, revision C" signoff_verdict build/checks/signoff_revc.log signoff/idrija_cpr_revc.toml -j 4 "${record[@]}"
step "equivalence of revision C to revision B where the kill term is false" make equiv-revc
step "that equivalence finds a decode that also takes modes 5 and 6" make equiv-revc EQUIV_REVC_BAD=1
step "floorplan, scan and used spares, revision C" revc_floorplan_check
step "scan shift through every chain, revision C" make scan-shift SCAN_NETLIST=$revc/final.v SCAN_SHIFT_DIR=build/revc/dft/scan_shift THREADS="$threads"
step "four-state reset check, revision C's reference netlist" \
  make reset-x-check RESET_X_NETLIST=$REVC_REFERENCE RESET_X_DIR=build/revc/dft/reset_x
step "SLVT share, hold-buffer area, outline, revision C" design_checks $revc
step "clock slew at every clock pin, revision C" \
  make check-clock-slew LAYOUT_DEF=$revc/final.def SPEF_DIR=build/signoff/idrija_cpr-revc/parasitics CHECKS_DIR=build/checks/revc
# its abstract is compared with revision B's
wait_for build/checks/reva_handoff.done build/checks/base_steps.result
step "hand-off views of revision C" make handoff-revc THREADS="$threads"
fi

if [ "$part" = revd ]; then
# revision D, a layout of its own from its patched sources in build/revd
step "revision D's patched sources" make GRADE=revd revd-sources
step "revision D flow to GDS" make GRADE=revd final THREADS="$threads"
step "setup slack of the memory clock gates' enables at placement (report)" make GRADE=revd gate-enable-slack
step "sign-off, revision D" signoff_verdict build/checks/signoff_revd.log signoff/idrija_cpr_revd.toml -j 4 "${record[@]}"
step "equivalence of revision D's memory wrappers to revision C's" make equiv-revd-wrappers
step "that equivalence finds a gate enabled one cycle early" make equiv-revd-wrappers EQUIV_REVD_BAD=1
step "floorplan and scan check, revision D" floorplan_check $revd $revd revd
step "scan shift through every chain, revision D" make GRADE=revd scan-shift SCAN_NETLIST=$revd/final.v THREADS="$threads"
step "four-state reset check, revision D's synthesized netlist" make GRADE=revd reset-x-check
step "reset sweeps and rate_off in the simulator, revision D" sweeps revd rate_off
step "SLVT share, hold-buffer area, outline, revision D" design_checks $revd $revd revd
step "clock slew at every clock pin, revision D" \
  make GRADE=revd check-clock-slew LAYOUT_DEF=$revd/final.def SPEF_DIR=build/signoff/idrija_cpr_revd/parasitics
step "power by group, revision A against revision D (report)" power_groups
# its abstract is compared with revision A's
wait_for build/checks/reva_handoff.done build/checks/base_steps.result
step "hand-off views of revision D" make GRADE=revd handoff THREADS="$threads"
step "routing margin, revision D (report)" make GRADE=revd route-margin THREADS="$threads"
fi

if [ "$part" = base ]; then
  # the other parts' hand-offs must be there for the pin lists
  wait_for build/checks/fast_steps.result build/checks/fast_steps.result
  wait_for build/checks/revc_steps.result build/checks/revc_steps.result
  wait_for build/checks/revd_steps.result build/checks/revd_steps.result
  step "pin lists of revisions A, B, C and D and the fast grade" pin_lists
fi

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed" | tee build/checks/${part}_steps.result
[ "$failed" -eq 0 ]
