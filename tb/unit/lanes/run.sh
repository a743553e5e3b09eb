#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/lanes}
mkdir -p "$build"

sources=(
  "$root/tb/cells/ICGx1_ASAP7_75t_R.v"
  "$root/rtl/common/ldm_clock_gate.sv"
  "$root/rtl/engine/ldm_lane_pick.sv"
  "$root/rtl/engine/ldm_lane_choose.sv"
  "$root/rtl/engine/ldm_lane_entry.sv"
  "$root/rtl/engine/ldm_lane.sv"
  "$root/rtl/engine/ldm_lanes.sv"
  "$root/tb/unit/lanes/tb_lanes.sv"
)

# one model per lane count, entry count and candidate port count; the engine has two entries and one port
build_model() {
  local lanes=$1 entries=$2 ports=$3
  local name=lanes${lanes}_entries${entries}_ports${ports}
  if ! verilator --binary --timing -Wno-fatal -O2 -j 4 \
      --top-module tb_lanes -GLANES="$lanes" -GENTRIES="$entries" -GPORTS="$ports" \
      --Mdir "$build/$name" -o tb_lanes "${sources[@]}" > "$build/$name.build.log" 2>&1; then
    tail -20 "$build/$name.build.log"
    exit 1
  fi
}

for model in "4 3 1" "3 3 1" "2 3 1" "4 3 4" "2 3 2" "2 2 1"; do
  build_model $model
done

failed=0

run_model() {
  local name=$1 mode=$2 seed=$3 count=$4
  local log=$build/$name.$mode.log
  if "$build/$name/tb_lanes" +mode="$mode" +seed="$seed" +candidates="$count" > "$log" 2>&1; then
    grep -E "^(FIGURE|random run|throughput run)" "$log"
  else
    failed=1
    echo "FAIL $name $mode (see $log)"
    grep -E "ERROR|FIGURE" "$log" | head -10
  fi
}

run_model lanes4_entries3_ports1 random 1 8000
run_model lanes3_entries3_ports1 random 2 6000
run_model lanes2_entries3_ports1 random 3 6000
run_model lanes4_entries3_ports4 random 4 8000
run_model lanes2_entries3_ports2 random 5 6000
run_model lanes2_entries2_ports1 random 8 6000
run_model lanes4_entries3_ports4 throughput 6 6000
run_model lanes2_entries3_ports2 throughput 7 4000

if [ "$failed" -ne 0 ]; then
  echo "lanes unit test: FAIL"
  exit 1
fi
echo "lanes unit test: PASS"
