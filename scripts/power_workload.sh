#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

design=${1:-${DESIGN:-design.json}}
report=${REPORT:-runs/power_workload.rst}
out=build/power_workload
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
period_ns=7.5
cores=8-11

# REVISION takes the design file and its sources from a commit instead of the
# work tree, exported under the build folder
if [ -n "${REVISION:-}" ]; then
  commit=$(git rev-parse --short "$REVISION^{commit}")
  rm -rf "$out/src"
  mkdir -p "$out/src"
  git archive "$commit" | tar -x -C "$out/src"
  design=$out/src/$design
  SOURCE_LABEL=${SOURCE_LABEL:-commit $commit}
fi

if [ ! -f "$design" ]; then
  echo "power_workload: $design not found" >&2
  exit 1
fi

mkdir -p "$out"
rm -rf "$out/obj" "$out/workload.vcd"

# sources, include folders and defines, read as the bench script reads them. Paths
# are taken from the design file's folder, so that a design.json in an exported
# tree brings its own sources.
python3 - "$design" > "$out/design.args" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
base = os.path.dirname(sys.argv[1]) or "."
def place(path):
    return path if os.path.isabs(path) else os.path.normpath(os.path.join(base, path))
bench = design.get("bench") or {}
def listed(value):
    return [] if value is None else value if isinstance(value, list) else [value]
def defines(table):
    value = table.get("defines")
    return [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else listed(value)
for folder in listed(design.get("inc")) + listed(bench.get("inc")):
    print(f"-I{place(folder)}")
for define in defines(design) + defines(bench):
    print(f"-D{define}")
for path in listed(design.get("files")):
    print(place(path))
PY
mapfile -t design_args < "$out/design.args"

# build, the bench's options plus tracing and the bound dump module
start=$(date +%s)
taskset -c "$cores" verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module sorrento_xtc_tb -o bench --Mdir "$out/obj" -j 4 \
  --output-split-cfuncs 1000 -CFLAGS -O1 \
  --trace \
  "${design_args[@]}" \
  tb/sorrento_xtc_tb.sv \
  scripts/power_workload_dump.sv \
  -y "$kit/sg13g2_sram/verilog" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "power_workload: build failed, see $out/build.log" >&2; exit 1; }
built=$(date +%s)

# workload run with the dump
log=$out/run.workload.log
code=0
taskset -c "$cores" "$out/obj/bench" +verilator+seed+1 +test=workload ${BENCH_ARGS:-} \
  +period_ns=$period_ns +vcd="$out/workload.vcd" > "$log" 2>&1 || code=$?
verdict=$(grep -v -e '^- ' -e '^$' -e '^FIGURE ' "$log" | tail -n 1 || true)
if [ "$code" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e '\$readmem file not found' "$log"; then
  grep -m 5 -e MISMATCH -e 'CASE ERROR' -e WATCHDOG -e '%Error' "$log" >&2 || true
  echo "power_workload: the workload run did not pass, see $log" >&2
  exit 1
fi
ran=$(date +%s)
echo "power_workload: BENCH PASS, $(du -m "$out/workload.vcd" | cut -f1) MB of VCD"

# analysis, with the sources named by their commit where git knows them
base=$(dirname "$design")
if [ -z "${SOURCE_LABEL:-}" ] && commit=$(git -C "$base" rev-parse --short HEAD 2>/dev/null); then
  SOURCE_LABEL="commit $commit"
  if [ -n "$(git status --porcelain -- $(sed -n '/^[^-]/p' "$out/design.args"))" ]; then
    SOURCE_LABEL="$SOURCE_LABEL with uncommitted changes to its sources"
  fi
fi
taskset -c "$cores" python3 scripts/power_workload.py --vcd "$out/workload.vcd" --log "$log" \
  --design "$design" --source "${SOURCE_LABEL:-$design}" --output "$report"
done_at=$(date +%s)
echo "power_workload: build $((built - start)) s, run $((ran - built)) s, analysis $((done_at - ran)) s"
