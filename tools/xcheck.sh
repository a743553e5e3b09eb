#!/usr/bin/env bash
# four-state run of skerry_ldm's RTL through reset, idle inputs
#   tools/xcheck.sh [FILE...]   files given are read ahead of the RTL, for a patched module
#   XCHECK_OUT names the folder for the file list and log (default build/checks/xcheck)
set -euo pipefail

patched=()
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "FAIL  xcheck skerry_ldm: no file $file"
    exit 1
  fi
  patched+=("$(realpath "$file")")
done
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${XCHECK_OUT:-$root/build/checks/xcheck}")
cd "$root"
mkdir -p "$out"

{
  [ ${#patched[@]} -gt 0 ] && printf '%s\n' "${patched[@]}"
  printf '%s\n' -y rtl/common -y rtl/engine -y rtl/top -y tb/macros -y tb/cells +libext+.sv+.v
  echo tests/xcheck/xcheck_tb.sv
} > "$out/files.f"

status=0
poppy sim -f "$out/files.f" --top xcheck_tb --seed "${SEED:-1}" --threads 1 > "$out/xcheck.log" 2>&1 || status=$?
grep -v "^rtl/.*: warning:" "$out/xcheck.log" | tail -n 25

# poppy exits 1 on $error or $fatal; the closing line is checked as well
if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$out/xcheck.log"; then
  echo "FAIL  xcheck skerry_ldm, log in $out/xcheck.log"
  exit 1
fi
echo "pass  xcheck skerry_ldm, log in $out/xcheck.log"
