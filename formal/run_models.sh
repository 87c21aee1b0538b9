#!/bin/sh
# Murphi model checks
# Any error, time-out or missing tool fails the run.
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/formal}
mkdir -p "$out"
status=0
for model in round_protocol slice_pipeline; do
  rumur --threads 2 --deadlock-detection stuck -o "$out/$model.c" "$here/$model.m" || { echo "$model: rumur failed"; status=1; continue; }
  cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread || { echo "$model: compile failed"; status=1; continue; }
  timeout 300 "$out/$model" > "$out/$model.log" 2>&1
  rc=$?
  tail -4 "$out/$model.log"
  if [ $rc -ne 0 ] || ! grep -q "No error found" "$out/$model.log"; then
    echo "$model: FAIL (exit $rc)"
    status=1
  else
    echo "$model: PASS"
  fi
done
exit $status
