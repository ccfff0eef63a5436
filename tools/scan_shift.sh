#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/scan/shift
top=
partition=
logs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --partition) partition=$2; shift 2 ;;
    --layout-log) logs=("$2" "$3"); shift 3 ;;
    --out) out=$2; shift 2 ;;
    *) echo "scan: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ -z "$top" ] || [ -z "$partition" ]; then
  echo "scan: --top and --partition name the two netlists" >&2
  exit 2
fi
for netlist in "$top" "$partition"; do
  if [ ! -s "$netlist" ]; then
    echo "scan: no netlist $netlist" >&2
    exit 1
  fi
done

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sim=${SIM:-poppy}
mkdir -p "$out"
rm -f "$out/lengths.f" "$out/verdict"
echo "scan: top $top, partition $partition"

# chain rules, which also give each chain's length from the flops of its clock
rules=PASS
python3 scripts/scan_rules.py --top "$top" --partition "$partition" ${logs[@]+--layout-log "${logs[@]}"} \
  --lengths "$out/lengths.f" --record "$out/chains.txt" > "$out/rules.log" 2>&1 || rules=FAIL
grep -E '^FAIL ' "$out/rules.log" | cut -c 1-300 | sed 's/^/  /' || true
echo "rules: $rules, $(grep -E '^scan rules: ' "$out/rules.log" || echo "no verdict, see $out/rules.log")"

# shift simulation of four partitions under the top
# The SRAMs are on no chain and run on the kit's functional models.
{
  echo "$partition"
  echo "$top"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "tests/scan/xtc_scan_tb.sv"
} > "$out/files.f"

shifting=FAIL
if [ -s "$out/lengths.f" ]; then
  start=$(date +%s%N)
  code=0
  $sim sim -f "$out/files.f" -f "$out/lengths.f" -DFUNCTIONAL -nospecify --timescale 1ns/1ps \
    --top xtc_scan_tb --seed 1 > "$out/shift.log" 2>&1 || code=$?
  elapsed=$(( ($(date +%s%N) - start) / 1000000 ))
  grep -E '^chain [0-9]+: ' "$out/shift.log" | sed 's/^/  /' || true
  chains=$(grep -cE '^chain [0-9]+: PASS,' "$out/shift.log" || true)
  if [ "$code" -eq 0 ] && [ "$chains" -eq 10 ] && grep -q '^SCAN PASS$' "$out/shift.log" \
      && ! grep -q 'SCAN FAIL' "$out/shift.log"; then
    shifting=PASS
  fi
  echo "shift: $shifting, exit $code, $chains of 10 chains pass, $(grep -m 1 '^shifted ' "$out/shift.log" || echo 'no shift'), $((elapsed / 1000)).$(printf '%03d' $((elapsed % 1000))) s"
  if [ "$shifting" = FAIL ]; then
    grep -vE '^chain [0-9]+: ' "$out/shift.log" | grep -m 5 -iE 'SCAN FAIL|error|fatal' | cut -c 1-300 \
      | sed 's/^/  /' || true
  fi
else
  echo "shift: FAIL, the rule check gave no chain lengths, see $out/rules.log"
fi

printf 'rules %s\nshift %s\n' "$rules" "$shifting" > "$out/verdict"
if [ "$rules" != PASS ] || [ "$shifting" != PASS ]; then
  echo "scan: FAIL, see $out" >&2
  exit 1
fi
echo "scan: all ten chains shift intact"
