#!/usr/bin/env bash
# steps of the landing check, each one counted; a step that cannot run fails
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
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

cases_current() {
  local scratch
  scratch=$(mktemp -d)
  python3 tests/gen/gen_cases.py --out "$scratch" > /dev/null && diff -rq "$scratch" tests/cases
}

signoff_verdict() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# revision C's scenarios pass on its patched RTL and fail on the released one
revc_scenarios() {
  local status=0
  for scenario in rate_ring reset_both_sweep rate_off; do
    make revc-sim T=$scenario > build/ci/revc_$scenario.log 2>&1 || { echo "$scenario fails on revision C's RTL"; status=1; }
    if make revc-sim-b T=$scenario > build/ci/revb_$scenario.log 2>&1; then
      echo "$scenario passes on revision B's RTL"
      status=1
    fi
  done
  [ $status -eq 0 ] && echo "rate_ring, reset_both_sweep, rate_off: pass on revision C's RTL, fail on revision B's"
  return $status
}

# revision C's design description reads the patched copies
revc_bench() {
  make revc-sources > build/ci/revc_sources.log 2>&1 || { cat build/ci/revc_sources.log; return 1; }
  signoff_verdict build/ci/bench_revc.log signoff/idrija_cpr_revc.toml --only lock,design,bench --out build/signoff/ci_bench_revc -j "$threads"
}

# revision D's design description reads its patched copies
revd_bench() {
  make GRADE=revd revd-sources > build/ci/revd_sources.log 2>&1 || { cat build/ci/revd_sources.log; return 1; }
  signoff_verdict build/ci/bench_revd.log signoff/idrija_cpr_revd.toml --only lock,design,bench --out build/signoff/ci_bench_revd -j "$threads"
}

revd_floorplan_check() {
  GRADE=revd PLACED_DEF=build/revd/pnr/5_stitch.def SCAN_DEF=build/revd/pnr/2_scan.def RESULTS_DIR=build/revd/pnr \
    openroad -no_init -exit scripts/check_floorplan.tcl
}

mkdir -p build/ci

step "reference model self-test" python3 tests/gen/test_ref.py
step "scenarios match their generator" cases_current
step "revision C's scenarios match its generator" make revc-cases-check
step "revision C's scenarios against revisions C and B" revc_scenarios
floorplan_check() {
  PLACED_DEF=build/pnr/5_stitch.def SCAN_DEF=build/pnr/2_scan.def RESULTS_DIR=build/pnr \
    openroad -no_init -exit scripts/check_floorplan.tcl
}

step "sign-off lock, design, bench, mutants, coverage" signoff_verdict build/ci/bench.log signoff/idrija_cpr.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench -j "$threads"
step "sign-off lock, design, bench, fast grade" signoff_verdict build/ci/bench_fast.log signoff/idrija_cpr_fast.toml --only lock,design,bench --out build/signoff/ci_bench_fast -j "$threads"
step "sign-off lock, design, bench, revision C" revc_bench
step "flow to global placement and scan stitching" make stitch THREADS="$threads"
step "floorplan and scan check" floorplan_check
step "equivalence of the placed netlist" make equiv EQUIV_NETLIST=build/pnr/5_stitch.v
step "early sign-off on the placed design" signoff_verdict build/ci/early.log signoff/idrija_cpr.toml --early build/pnr/5_stitch.def -j "$threads"
step "sign-off lock, design, bench, revision D" revd_bench
step "equivalence of revision D's memory wrappers to revision C's" make equiv-revd-wrappers
step "revision D flow to global placement and scan stitching" make GRADE=revd stitch THREADS="$threads"
step "floorplan and scan check, revision D" revd_floorplan_check
step "setup slack of revision D's memory clock gate enables at placement" make GRADE=revd gate-enable-slack
step "equivalence of revision D's placed netlist" make GRADE=revd equiv EQUIV_NETLIST=build/revd/pnr/5_stitch.v
step "early sign-off on revision D's placed design" signoff_verdict build/ci/early_revd.log signoff/idrija_cpr_revd.toml --early build/revd/pnr/5_stitch.def -j "$threads"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
