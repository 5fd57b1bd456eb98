#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [NETLIST]   (default build/pnr/5_stitch.v)
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/pnr/5_stitch.v}
chains=${SCAN_CHAINS:-build/pnr/reports/scan_chains.rpt}
work=${SCAN_SHIFT_DIR:-build/dft/scan_shift}
threads=${THREADS:-4}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

for file in "$netlist" "$chains"; do
  if [ ! -r "$file" ]; then
    echo "scan shift: cannot read $file" >&2
    exit 1
  fi
done
mkdir -p "$work"

# cell models from the Liberty functions, all three threshold flavours
reads=""
for vt in RVT LVT SLVT; do
  for lib in "$lib_dir"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_${vt}_SS_nldm_*.lib.gz "$lib_dir"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
    [ -r "$lib" ] || { echo "scan shift: missing $lib" >&2; exit 1; }
    reads+="read_liberty -ignore_miss_func $lib; "
  done
done
yosys -q -p "$reads write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || { tail -n 20 "$work/cells.log"; exit 1; }

# chain table: index, length, parity (1 when the chain inverts)
awk '$1 ~ /^[0-9]+$/ { print $1, $3, ($4 == "odd") }' "$chains" > "$work/chains.txt"
if [ ! -s "$work/chains.txt" ]; then
  echo "scan shift: no chains in $chains" >&2
  exit 1
fi

start=$SECONDS
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-assign unique --x-initial unique -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
  tb/scan_shift_tb.sv rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram7_256x32.sv \
  "$work/cells.v" "$netlist" > "$work/build.log" 2>&1 \
  || { tail -n 30 "$work/build.log"; exit 1; }
echo "scan shift: built in $((SECONDS - start)) s"

start=$SECONDS
"$work/obj/scan_shift" +chains="$work/chains.txt" +verilator+rand+reset+2 > "$work/run.log" 2>&1 || true
echo "scan shift: ran in $((SECONDS - start)) s"
tail -n 20 "$work/run.log"
grep -q '^SCAN SHIFT PASS' "$work/run.log"
