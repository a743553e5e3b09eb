#!/usr/bin/env bash
# usage, from the repository's root:
#   tools/equiv.sh [--clock NAME].. [--blackbox MODULE].. [--lib LIBERTY].. [--hold PORT=VALUE].. [--drop PORT]..
#                  [--cloned-gates] LEVEL STAGE SOURCES...
# proves BUILD/LEVEL/STAGE.v equal to the RTL with eqcheck; exit 0 only on a proof
# --cloned-gates: the netlist's clock tree holds copies of the RTL's clock gates (laypnr's clock_tree_synthesis
# -clone_clock_gates), which scripts/merge_gate_copies joins back into their originals in the netlist copy, so that
# the proof holds from the first cycle in which the gates' latches have captured their enables. With the copies in
# place (cloned_gates: allow, with or without a reset of 4 or 8 cycles), eqcheck found no relation between the
# registers of either level within its budget at two threads (2,343 s for the engine, 2,289 s for the top)

set -euo pipefail

clocks=()
boxes=()
box_libraries=()
holds=()
drops=()
cloned_gates=no
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --cloned-gates) cloned_gates=yes; shift; continue ;;
    --clock) clocks+=("$2") ;;
    --blackbox) boxes+=("$2") ;;
    --lib) box_libraries+=("$2") ;;
    --hold) holds+=("$2") ;;
    --drop) drops+=("$2") ;;
    *) echo "equiv: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done
if [[ $# -lt 3 ]]; then
  echo "equiv: usage: tools/equiv.sh [options] LEVEL STAGE SOURCES..." >&2
  exit 2
fi
level=$1
stage=$2
shift 2
sources=("$@")
if [[ ${#clocks[@]} -eq 0 ]]; then
  echo "equiv: no clock given" >&2
  exit 2
fi

build=${BUILD:-build}
threads=${THREADS:-2}
budget=${EQUIV_BUDGET:-3600}
netlist=$build/$level/$stage.v
stages=${EQUIV_HINTS:-$build/$level/stages}
for file in "$netlist" "$stages/ladder.txt" "${box_libraries[@]}" "${sources[@]}"; do
  if [[ ! -s $file ]]; then
    echo "equiv: $level $stage: missing input $file" >&2
    exit 2
  fi
done

# the checker refuses a path through a symbolic link and inputs in its own folder
work=$(realpath -m "${EQUIV_OUT:-$build/$level/equiv/$stage}")
mkdir -p "$work"
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eq.log" "$work/eqcheck.out" "$work/ref.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
for library in "${box_libraries[@]}"; do
  cp "$library" "$work/in/"
done

# slow-corner Liberty as synthesis reads it; function alone matters here
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
  libraries+=("$nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libraries+=("$nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64; do
  libraries+=("$nldm/$macro.lib")
done

# reference
ref_args=(--top "$level" --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/ref_findings.txt")
for library in "${libraries[@]}"; do ref_args+=(--lib "$library"); done
for box in "${boxes[@]}"; do ref_args+=(--blackbox "$box"); done
for port in "${drops[@]}"; do ref_args+=(--remove-port "$port"); done
if ! gatesyn ref "${ref_args[@]}" "${sources[@]}" > "$work/ref.log" 2>&1; then
  echo "equiv: $level $stage: the reference could not be written, see $work/ref.log" >&2
  exit 2
fi

# netlist copy: dropped outputs become wires, and cells with no connection at all (taps, fill) go
python3 - "$netlist" "$work/in/netlist.v" "$level" "${drops[@]}" <<'EOF'
import re
import sys

source, target, top, *drops = sys.argv[1:]
text = open(source).read()
header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f'equiv: no module {top} in {source}')
ports = [name.strip() for name in header.group(1).split(',')]
for port in drops:
    if port not in ports:
        sys.exit(f'equiv: {source} has no port {port}')
    ports.remove(port)
    text, count = re.subn(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;)', r'\1wire\2', text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f'equiv: no output declaration of {port} in {source}')
text = text[:header.start(1)] + ',\n    '.join(ports) + text[header.end(1):]
text, taps = re.subn(r'^\s*[A-Za-z_][\w$]*\s+[A-Za-z_\\][^\s(]*\s*\(\s*\)\s*;\n', '', text, flags=re.M)
open(target, 'w').write(text)
print(f'equiv: netlist copy without {len(drops)} output(s) and {taps} unconnected cell(s)')
EOF
if [[ $cloned_gates == yes ]]; then
  scripts/merge_gate_copies "$work/in/netlist.v" "$work/in/netlist_joined.v" | sed 's/^merge_gate_copies/equiv/'
  mv "$work/in/netlist_joined.v" "$work/in/netlist.v"
fi

# an x of the RTL (a read past an end, an x constant) is a don't care, where the reference has one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref_findings.txt"; then
  golden_x=dont_care
fi

# a black box is read from its own Liberty where one is given, since the stages name it too
designs=("'in/ref.v'" "'in/netlist.v'")
if [[ ${#box_libraries[@]} -eq 0 ]]; then
  designs=("['in/ref.v', 'in/ref.v.boxes']" "['in/netlist.v', 'in/ref.v.boxes']")
fi
checker_libraries=("${libraries[@]}")
for library in "${box_libraries[@]}"; do
  checker_libraries+=("in/$(basename "$library")")
done

quoted() {
  local list=() item
  for item in "$@"; do list+=("'$item'"); done
  local IFS=,
  echo "[${list[*]}]"
}

{
  echo "input_paths:"
  echo "  - ${designs[0]}"
  echo "  - ${designs[1]}"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: $(quoted "${checker_libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  # several clocks: glitches and crossings are left to the crossing checks
  if [[ ${#clocks[@]} -gt 1 ]]; then
    echo "control_rule: off"
  fi
  if [[ ${#holds[@]} -gt 0 ]]; then
    pairs=()
    for hold in "${holds[@]}"; do pairs+=("${hold%%=*}: ${hold#*=}"); done
    (IFS=,; echo "constants: {${pairs[*]}}")
  fi
  # the synthesis stages lead the search past the layout's buffers and resizing
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eq.log'"
} > "$work/job.yaml"

start=$SECONDS
status=0
(cd "$work" && timeout $((budget + 600)) eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
elapsed=$((SECONDS - start))
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -1 || true)

if [[ $status -eq 0 ]] && python3 - "$work/report.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
counted = report.get('counted', {})
if report.get('verdict') != 'EQUIVALENT' or report.get('exit_code') != 0:
    sys.exit(1)
print(f"equiv: {counted.get('outputs_compared', '?')} outputs and {counted.get('box_pins_compared', '?')} "
      f"box pins compared, stores {counted.get('stores', '?')}")
EOF
then
  echo "equiv: $level $stage: $verdict"
  echo "equiv: $level $stage: proved in $elapsed s, job and logs in $work"
  exit 0
fi

echo "equiv: $level $stage: FAILED (exit $status after $elapsed s): ${verdict:-no verdict}" >&2
grep -o 'diagnosis: .*' "$work/eqcheck.out" | cut -c1-300 | sed 's/^/equiv: /' >&2 || true
for file in "${sources[@]}"; do
  if [[ $file -nt $build/$level/synth.v ]]; then
    echo "equiv: note: $file is newer than $build/$level/synth.v" >&2
  fi
done
echo "equiv: see $work/eqcheck.out and $work/eq.log" >&2
exit 1
