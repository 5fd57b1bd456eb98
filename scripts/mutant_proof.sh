#!/usr/bin/env bash
# usage: scripts/mutant_proof.sh MUTANT   (20 or 33, numbered as in the sign-off command's mutants.csv)
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

mutant=${1:-20}
limit=${PROOF_WALL_S:-1800}
work=${PROOF_DIR:-build/mutant_proof/m$mutant}

# The mutant is written into a copy of its file, and only in its own generate instance.
case "$mutant" in
  20)
    file=rtl/cpr_merge.sv
    line=103
    from='~|(overwrite_row[slot] & c3_slot_valid)'
    to="~|(overwrite_row[slot] & c3_slot_valid & ~(slot == 24 ? SLOTS'(1) << 25 : SLOTS'(0)))"
    ;;
  33)
    file=rtl/cpr_merge.sv
    line=85
    from='c3_slot_y[6*older +: 6] == c3_slot_y[6*younger +: 6]'
    to='(c3_slot_y[6*older +: 6] == c3_slot_y[6*younger +: 6] & !(younger == 23 && older == 0))'
    ;;
  *)
    echo "mutant proof: no patch for mutant $mutant" >&2
    exit 1
    ;;
esac

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

LINE=$line FROM=$from TO=$to perl -pe 'if ($. == $ENV{LINE}) { s/\Q$ENV{FROM}\E/$ENV{TO}/ or die "line $. does not hold the mutated text\n" }' \
  "$file" > "$work/$(basename "$file")"
if [ "$(diff "$file" "$work/$(basename "$file")" | grep -c '^>')" -ne 1 ]; then
  echo "mutant proof: the patch must change exactly one line of $file" >&2
  exit 1
fi

# file lists: the proof models take the place of the memory wrappers
for copy in reference mutant; do
  python3 - "$root" "$copy" "$file" "$work" > "$work/$copy.f" <<'EOF'
import json, os, sys
root, copy, mutated, work = sys.argv[1:]
print(f"{root}/rtl/macros/fakeregfile_128x64.sv")
print(f"{root}/rtl/macros/fakeram7_256x32.sv")
print(f"{root}/scripts/mutant_proof_cut.sv")
for name in json.load(open(os.path.join(root, "design.json")))["files"]:
    if name in ("rtl/cpr_sram_tile.sv", "rtl/cpr_sram_rate.sv"):
        continue
    if name == mutated and copy == "mutant":
        print(f"{work}/{os.path.basename(name)}")
    else:
        print(f"{root}/{name}")
EOF
done

cd "$work"
start=$SECONDS
yosys -q -l yosys.log -s "$root/scripts/mutant_proof.ys" > /dev/null 2>&1 || { tail -n 5 yosys.log; exit 1; }
build_s=$((SECONDS - start))

# Two ABC engines run side by side, bounded by wall-clock time only. The proof merges the
# registers that the mutant leaves equal (lcorr) and runs pdr, which ends with an inductive
# invariant or a difference. The search runs bmc3 on the held copy, whose first beats follow the
# clear pass some 140 cycles after reset, a depth that pdr on the full model reaches only slowly.
start=$SECONDS
rm -f proof.rc search.rc
{ timeout "$limit" yosys-abc -c "read_aiger miter.aig; strash; scleanup; print_stats; lcorr; print_stats; pdr" \
  > proof.log 2>&1; echo $? > proof.rc; } 2> /dev/null &
proof_pid=$!
{ timeout "$limit" yosys-abc -c "read_aiger search.aig; strash; scleanup; print_stats; bmc3 -F 300; write_cex -n search_cex.txt" \
  > search.log 2>&1; echo $? > search.rc; } 2> /dev/null &
search_pid=$!

verdict=
while [ -z "$verdict" ]; do
  sleep 2
  if grep -q '^Property proved' proof.log; then
    verdict="PROVED: no output of idrija_cpr and no used memory pin differs from reset"
  elif grep -q 'was asserted in frame' proof.log; then
    verdict="DIFFERENCE: pdr, $(grep -o 'asserted in frame [0-9]*' proof.log | head -n 1)"
  elif grep -q 'was asserted in frame' search.log; then
    verdict="DIFFERENCE: bmc3 on the held copy, $(grep -o 'asserted in frame [0-9]*' search.log | head -n 1)"
  elif [ -f proof.rc ] && [ -f search.rc ]; then
    verdict="UNDECIDED: no answer within $limit s (pdr exit $(cat proof.rc))"
  fi
done
solve_s=$((SECONDS - start))
pkill -P "$proof_pid" 2> /dev/null || true
pkill -P "$search_pid" 2> /dev/null || true
wait 2> /dev/null || true

{
  echo "mutant $mutant: $file:$line"
  echo "patch: $from -> $to"
  echo "solver: Yosys $(yosys -V | awk '{print $2}') miter; ABC (yosys-abc) lcorr and pdr on it, bmc3 on the held copy; wall-clock limit $limit s"
  grep -h 'i/o =' proof.log search.log | sed 's/\x1b\[[0-9;]*m//g' | awk '{$1 = $1; print "model: " $0}'
  grep -h -E '^Invariant|asserted in frame' proof.log search.log | sed 's/^/result: /' || true
  echo "time: build ${build_s} s, engines ${solve_s} s"
  echo "$verdict"
} > result.txt
cat result.txt

case "$verdict" in
  PROVED*) exit 0 ;;
  *) exit 1 ;;
esac
