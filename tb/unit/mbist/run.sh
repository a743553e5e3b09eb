#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/bist/unit
mkdir -p "$build"

build_bench() {
  top=$1
  shift
  verilator --binary --timing -j 2 --timescale 1ns/1ps \
    --top-module "$top" -Mdir "$build/$top" -o "$top" \
    "$@" \
    "$root/rtl/common/ldm_collar_sp.sv" \
    "$root/rtl/common/ldm_collar_rf.sv" \
    "$root/rtl/common/ldm_march.sv" \
    "$root/rtl/engine/ldm_mbist_engine.sv" \
    "$root/tb/unit/mbist/tb_march_monitor.sv" \
    "$root/tb/unit/mbist/tb_engine_bist.sv" \
    "$root/tb/unit/mbist/$top.sv" > "$build/$top.log" 2>&1 || {
    tail -n 30 "$build/$top.log"
    echo "build of $top failed"
    exit 1
  }
}

build_bench tb_mbist_engine \
  "$root/tb/macros/fakeram_256x128.v" \
  "$root/tb/macros/fakeregfile_64x64.v"

build_bench tb_mbist_top \
  "$root/tb/macros/fakeram_256x128.v" \
  "$root/tb/macros/fakeregfile_64x64.v" \
  "$root/tb/macros/fakeram_256x64.v" \
  "$root/tb/macros/fakeram7_64x256.v" \
  "$root/tb/macros/fakeregfile_128x64.v" \
  "$root/rtl/top/ldm_mbist_top.sv"

passed=0
failed=0

# bench, case name, then plusargs
run_case() {
  top=$1
  name=$2
  shift 2
  log=$build/$top.$name.log
  if "$build/$top/$top" "$@" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    passed=$((passed + 1))
    echo "pass  $top $name  $(grep '^mbist cycles' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL  $top $name"
    grep -E 'ERROR|FAIL|Fatal' "$log" | head -n 5
  fi
}

# engine controller: one stuck-at-0 bit in each macro, seen on its own fail bit only
engine_macros='g_history[0]. g_history[1]. g_history[2]. g_history[3].
               g_slice[0]. g_slice[1]. g_slice[2]. g_slice[3].
               g_payload[0]. g_payload[1].'

run_case tb_mbist_engine good
bit=0
for macro in $engine_macros; do
  run_case tb_mbist_engine "fault_$bit" "+mbist_fault=$macro" "+expect_fail_bit=$bit"
  bit=$((bit + 1))
done

# faults at the far ends of the word and address ranges
run_case tb_mbist_engine slice3_last "+mbist_fault=g_slice[3]." +mbist_fault_word=255 +mbist_fault_bit=127 +expect_fail_bit=7
run_case tb_mbist_engine history0_first "+mbist_fault=g_history[0]." +mbist_fault_word=0 +mbist_fault_bit=64 +expect_fail_bit=0
run_case tb_mbist_engine payload1_last "+mbist_fault=g_payload[1]." +mbist_fault_word=63 +mbist_fault_bit=63 +expect_fail_bit=9

# all 49 macros under the top's sequencer
run_case tb_mbist_top good
bit=0
for engine in 0 1 2 3; do
  for macro in $engine_macros; do
    run_case tb_mbist_top "fault_$bit" "+mbist_fault=g_engine[$engine].u_engine.$macro" "+expect_fail_bit=$bit"
    bit=$((bit + 1))
  done
done
for macro in 'g_order[0].' 'g_order[1].' 'g_order[2].' 'g_order[3].' 'u_table.' \
             'g_return[0].' 'g_return[1].' 'g_return[2].' 'g_return[3].'; do
  run_case tb_mbist_top "fault_$bit" "+mbist_fault=$macro" "+expect_fail_bit=$bit"
  bit=$((bit + 1))
done
run_case tb_mbist_top table_last "+mbist_fault=u_table." +mbist_fault_word=63 +mbist_fault_bit=255 +expect_fail_bit=44
run_case tb_mbist_top return3_last "+mbist_fault=g_return[3]." +mbist_fault_word=127 +mbist_fault_bit=63 +expect_fail_bit=48

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
