#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/murphi
mkdir -p "$build"

status=0
for name in ldm_messages ldm_pipeline; do
  rumur --threads 2 --deadlock-detection stuck --pack-state off --colour off \
    --output "$build/$name.c" "$root/murphi/$name.m"
  cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  # a model that runs past five minutes fails, like one that reports an error
  start=$(date +%s)
  if timeout 300 "$build/$name" > "$build/$name.log" 2>&1 \
      && grep -q "No error found" "$build/$name.log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -n 1 || true)
  echo "$name: $result in ${seconds} s (${states:-no state count}), log $build/$name.log"
done
exit $status
