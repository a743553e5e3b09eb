#!/bin/sh
# Builds the engine testbench in Verilator and runs it: with arguments one run with those plusargs,
# without them the set of runs below. LANES in the environment sets the lane count (4 unless given),
# BUILD the build folder and RTL a folder whose files replace those of rtl/engine.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
lanes=${LANES:-4}
build=${BUILD:-$root/build/engine/smoke$lanes}
mkdir -p "$build"
sources=""
for file in "$root"/rtl/engine/*.sv; do
  if [ -n "${RTL:-}" ] && [ -f "$RTL/$(basename "$file")" ]; then
    file=$RTL/$(basename "$file")
  fi
  sources="$sources $file"
done
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  -GLANES="$lanes" --top-module ldm_engine_tb -Mdir "$build" \
  "$root"/tb/macros/fakeram_256x128.v "$root"/tb/macros/fakeregfile_64x64.v "$root"/tb/cells/ICGx1_ASAP7_75t_R.v \
  "$root"/rtl/common/ldm_collar_sp.sv "$root"/rtl/common/ldm_collar_rf.sv "$root"/rtl/common/ldm_clock_gate.sv \
  "$root"/rtl/common/ldm_march.sv $sources "$root"/tb/unit/engine/ldm_engine_tb.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

if [ $# -gt 0 ]; then
  exec "$build"/Vldm_engine_tb "$@"
fi

passed=0
failed=0
while read -r run; do
  if "$build"/Vldm_engine_tb $run > "$build/run.log" 2>&1 && grep -q "ENGINE SMOKE PASS" "$build/run.log"; then
    passed=$((passed + 1))
    echo "pass: $run"
  else
    failed=$((failed + 1))
    echo "FAIL: $run"
    grep -E "Error|FAIL" "$build/run.log" | head -3
  fi
done <<RUNS
+seed=1
+seed=2
+seed=3 +min_match=40
+seed=4 +mask=1f
+seed=5 +mask=1f +min_match=40
+seed=6 +stall=5000
+seed=7 +release
+seed=8 +discard
+seed=9 +min_match=36 +release
+seed=10 +mask=1f +stall=4000
+seed=11 +mask=1f +ready_late=5
+seed=12 +full
+seed=13 +mask=1f +beat_gap
+seed=14 +busy_other
RUNS
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
