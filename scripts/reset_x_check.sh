#!/usr/bin/env bash
# usage: SIM="simulator command and options" scripts/reset_x_check.sh [NETLIST]   (default build/synth/idrija_cpr.v)
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/synth/idrija_cpr.v}
work=${RESET_X_DIR:-build/dft/reset_x}
model_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if [ -z "${SIM:-}" ]; then
  echo "reset check: SIM names no simulator (run it through make reset-x-check)" >&2
  exit 1
fi
if [ ! -r "$netlist" ]; then
  echo "reset check: cannot read $netlist" >&2
  exit 1
fi
mkdir -p "$work"

# The kit models only the regular threshold flavour; the others share its functions,
# so renamed copies serve them.
models=()
for model in "$model_dir"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_TT_201020.v "$model_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [ -r "$model" ] || { echo "reset check: missing $model" >&2; exit 1; }
  models+=("$model")
  for flavour in L SL; do
    copy=$work/$(basename "$model" .v)_$flavour.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
    models+=("$copy")
  done
done

printf '%s\n' rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram7_256x32.sv "${models[@]}" \
  "$netlist" tb/reset_x_tb.sv > "$work/files.f"

start=$SECONDS
status=0
$SIM -f "$work/files.f" --top reset_x_tb > "$work/run.log" 2>&1 || status=$?
echo "reset check: $((SECONDS - start)) s"
tail -n 12 "$work/run.log"
[ "$status" -eq 0 ] && grep -q '^RESET X PASS' "$work/run.log"
