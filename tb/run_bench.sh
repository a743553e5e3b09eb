#!/usr/bin/env bash
# usage: tb/run_bench.sh [all | build | RUN ...], RUN being a +test name
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/tb}
period_ns=0.7407
mkdir -p "$build/logs"

# one line per run, as the sign-off configuration lists them, except the dense run at one anchor per 32 bytes and the
# directed runs after it: the sign-off takes at most twelve runs, so these run here alone
runs=(
  "+test=workload"
  "+test=mbist"
  "+test=mbist_fault +mbist_fault=u_engine2.u_slice.g_bank[1] +fault_bit=25"
  "+test=mbist_fault +mbist_fault=u_macro +fault_bit=all"
  "+test=reset_core"
  "+test=reset_ctrl"
  "+test=switches"
  "+test=memory"
  "+test=dense"
  "+test=dense +long_latency"
  "+test=edges"
  "+test=reuse"
  "+test=dense +anchor_every=32"
  "+test=order_release"
  "+test=order_waiting"
  "+test=order_deep"
  "+test=discard_commit"
  "+test=discard_reset"
  "+test=ctrl_reset_readback"
  "+test=write_bursts"
  "+test=workload_dram +read_latency=180:220 +write_latency=100:200"
  "+test=writeback_stall"
  "+test=switch_time"
)

run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

verilator --binary --timing --assert -j 4 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
  --top-module skerry_ldm_tb -f tb/bench.f \
  -Mdir "$build/obj" -o skerry_ldm_tb > "$build/build.log" 2>&1 || {
  grep -E "%Error" "$build/build.log" | head -40
  echo "build failed, see $build/build.log"
  exit 1
}

if [ "${1:-all}" = build ]; then
  exit 0
fi

status=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(run_name "$plusargs")
  test=$(echo "$plusargs" | sed 's/^+test=\([a-z_]*\).*/\1/')
  if [ "${1:-all}" != all ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
    continue
  fi
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/skerry_ldm_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  printf '%-70s %-4s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
printf 'all runs: %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
