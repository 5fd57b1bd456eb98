#!/usr/bin/env bash
# Model-checks the Murphi models of the register transfer and the write pipeline.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
mkdir -p "$work"

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

status=0
for model in cfg_handshake cfg_progress pipeline; do
  log=$work/$model.log
  if ! rumur --threads "$threads" "$root/model/$model.m" -o "$work/$model.c" >"$log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread >>"$log" 2>&1; then
    echo "FAIL: $model does not build (see $log)"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$work/$model" >"$log" 2>&1
  result=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states,' "$log" | tr -d ',')

  if [ "$result" -eq 124 ]; then
    echo "FAIL: $model ran past ${limit} s"
    status=1
  elif [ "$result" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "FAIL: $model ($(grep -m1 -E 'Assertion failed|invariant .* failed|liveness|deadlock|error' "$log"))"
    status=1
  else
    echo "PASS: $model, $states in ${seconds} s"
  fi
done
exit $status
