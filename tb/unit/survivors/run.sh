#!/usr/bin/env bash
# usage: tb/unit/survivors/run.sh [TEST ...], every test of the table below unless named
#        tb/unit/survivors/run.sh --bench BENCH PLUSARGS..., one run of one bench, with the files in $RTL, if set,
#        in place of those of the same name
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/survivors
build=${BUILD_DIR:-$root/build/survivors}
mkdir -p "$build"

# sources of each bench; a file of the same name in a mutant's folder replaces the one in rtl/
lanes_sources="tb/cells/ICGx1_ASAP7_75t_R.v rtl/common/ldm_clock_gate.sv rtl/engine/ldm_lane_pick.sv
  rtl/engine/ldm_lane_choose.sv rtl/engine/ldm_lane_entry.sv rtl/engine/ldm_lane.sv rtl/engine/ldm_lanes.sv
  tb/unit/survivors/tb_lanes_ports.sv"
tracker_sources="tb/cells/ICGx1_ASAP7_75t_R.v tb/macros/fakeregfile_64x64.v rtl/common/ldm_clock_gate.sv
  rtl/common/ldm_collar_rf.sv rtl/engine/ldm_fifo.sv rtl/engine/ldm_skid_out.sv rtl/engine/ldm_tracker.sv
  tb/unit/survivors/tb_tracker_ports.sv"
engine_sources="tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v tb/cells/ICGx1_ASAP7_75t_R.v
  rtl/common/ldm_collar_sp.sv rtl/common/ldm_collar_rf.sv rtl/common/ldm_clock_gate.sv rtl/common/ldm_march.sv
  rtl/engine/ldm_context.sv rtl/engine/ldm_engine.sv rtl/engine/ldm_fifo.sv rtl/engine/ldm_front.sv
  rtl/engine/ldm_history.sv rtl/engine/ldm_input.sv rtl/engine/ldm_lane.sv rtl/engine/ldm_lane_choose.sv
  rtl/engine/ldm_lane_entry.sv rtl/engine/ldm_lane_pick.sv rtl/engine/ldm_lanes.sv rtl/engine/ldm_mbist_engine.sv
  rtl/engine/ldm_record.sv rtl/engine/ldm_skid_out.sv rtl/engine/ldm_slice.sv rtl/engine/ldm_tracker.sv
  tb/unit/survivors/tb_engine_restore.sv"
front_sources="rtl/engine/ldm_front.sv tb/unit/survivors/tb_front_queue.sv"
order_sources="tb/macros/fakeram_256x64.v rtl/common/ldm_collar_sp.sv rtl/top/ldm_round_robin.sv
  rtl/top/ldm_record_queue.sv rtl/top/ldm_record_order.sv tb/unit/survivors/tb_record_owed.sv"
mover_sources="rtl/top/ldm_round_robin.sv rtl/top/ldm_reg_slice.sv rtl/top/ldm_mover_job.sv rtl/top/ldm_mover.sv
  tb/unit/survivors/tb_mover_restore.sv"
slice_sources="tb/macros/fakeram_256x128.v tb/cells/ICGx1_ASAP7_75t_R.v rtl/common/ldm_collar_sp.sv
  rtl/common/ldm_clock_gate.sv rtl/engine/ldm_fifo.sv rtl/engine/ldm_slice.sv tb/unit/survivors/tb_slice_ports.sv"

# test, mutation, bench, mutated file, plusargs
table="engine101 engine101 lanes rtl/engine/ldm_lane.sv +test=stall +seed=1
engine96 engine96 lanes rtl/engine/ldm_lanes.sv +test=reads +seed=1
top4_entry0 top4_entry0 lanes rtl/engine/ldm_lanes.sv +test=order +seed=1
top4_entry1 top4_entry1 lanes rtl/engine/ldm_lanes.sv +test=order +seed=1
top8 top8 tracker rtl/engine/ldm_tracker.sv +test=arbiter +seed=1
top90 top90 tracker rtl/engine/ldm_tracker.sv +test=restore +seed=1
top90_engine top90 engine rtl/engine/ldm_tracker.sv +seed=1
top108 top108 engine rtl/engine/ldm_engine.sv +test=empty +engine=2 +seed=1
engine94 engine94 front rtl/engine/ldm_front.sv +seed=1
top32 top32 order rtl/top/ldm_record_order.sv +seed=1
top96 top96 mover rtl/top/ldm_mover.sv +seed=1
slice24 slice24 slice rtl/engine/ldm_slice.sv +test=aside +seed=1
slice24_head slice24_head slice rtl/engine/ldm_slice.sv +test=aside +seed=1
slice107 slice107 slice rtl/engine/ldm_slice.sv +test=victim +seed=1"

build_bench() {
  local bench=$1 folder=$2 replace=${3:-}
  local list=${bench}_sources
  local files=() file
  for file in ${!list}; do
    if [ -n "$replace" ] && [ -f "$replace/$(basename "$file")" ]; then
      files+=("$replace/$(basename "$file")")
    else
      files+=("$root/$file")
    fi
  done
  local top
  top=$(basename "${files[-1]}" .sv)
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --top-module "$top" -Mdir "$folder" -o bench "${files[@]}" > "$folder.build.log" 2>&1; then
    grep -E "%Error" "$folder.build.log" | head -20
    echo "build of $folder failed"
    exit 1
  fi
}

if [ "${1:-}" = "--bench" ]; then
  bench=$2
  shift 2
  build_bench "$bench" "$build/$bench.run" "${RTL:-}"
  log=$build/$bench.run.log
  result=0
  "$build/$bench.run/bench" "$@" > "$log" 2>&1 && grep -qx PASS "$log" || result=1
  grep -v -e '^- ' -e '%' -e '^Aborting' "$log" | tail -n 14
  exit $result
fi

status=0
built=""
caught=0

while read -r name mutation bench file plusargs; do
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi

  # clean RTL, one build for each bench
  if ! echo "$built" | grep -qw "$bench"; then
    build_bench "$bench" "$build/$bench.clean"
    built="$built $bench"
  fi
  log=$build/$name.clean.log
  # shellcheck disable=SC2086
  if "$build/$bench.clean/bench" $plusargs > "$log" 2>&1 && grep -qx PASS "$log"; then
    echo "$name: clean RTL passes ($plusargs)"
  else
    echo "$name: FAIL, the test fails on the clean RTL ($plusargs)"
    grep -E "ERROR|Error" "$log" | head -5
    status=1
  fi

  # the mutation, written into a copy of the one file that it changes
  copy=$build/$name.rtl
  mkdir -p "$copy"
  sed -f "$here/mutants/$mutation.sed" "$root/$file" > "$copy/$(basename "$file")"
  if cmp -s "$root/$file" "$copy/$(basename "$file")"; then
    echo "$name: FAIL, the mutation no longer applies to $file"
    status=1
    continue
  fi
  build_bench "$bench" "$build/$bench.$name" "$copy"
  log=$build/$name.mutant.log
  # shellcheck disable=SC2086
  if "$build/$bench.$name/bench" $plusargs > "$log" 2>&1 && grep -qx PASS "$log"; then
    echo "$name: FAIL, the mutant passes ($plusargs)"
    status=1
  else
    echo "$name: mutant $mutation caught ($plusargs)"
    caught=$((caught + 1))
    grep -E "ERROR" "$log" | head -2 | sed 's/^/    /'
  fi
done <<< "$table"

if [ "$caught" -eq 0 ] && [ "$status" -eq 0 ]; then
  echo "survivor tests: FAIL, no test of the table was named"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "survivor tests: FAIL"
  exit 1
fi
echo "survivor tests: PASS, $caught tests pass on the clean RTL and fail on their mutant"
