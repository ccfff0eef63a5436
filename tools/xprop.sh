#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xprop
replacements=()
seeds=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    --two-state) seeds+=("$2"); shift 2 ;;
    *) echo "xprop: unknown argument $1" >&2; exit 2 ;;
  esac
done

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sim=${SIM:-poppy}
mkdir -p "$out"

# sources: every RTL file, a replacement taking the place of the file of its name
rtl=$(find rtl -name '*.v' | sort)
for replacement in "${replacements[@]}"; do
  name=$(basename "$replacement")
  grep -q "/$name\$" <<< "$rtl" || { echo "xprop: no RTL file named $name" >&2; exit 2; }
  rtl=$(sed "s|^.*/$name\$|$replacement|" <<< "$rtl")
done

{
  echo "$rtl"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "tests/xprop/xtc_xprop_tb.sv"
} > "$out/files.f"

# a run passes on exit code 0 with the bench's pass line as its verdict, and
# a two-state run only with the output signatures of the four-state run
reference=
run() {
  local name=$1
  shift
  local log="$out/$name.log"
  local code=0
  $sim sim -f "$out/files.f" -DFUNCTIONAL --timescale 1ns/1ps --top xtc_xprop_tb --seed 1 "$@" > "$log" 2>&1 || code=$?
  local signatures
  signatures=$(grep -m 1 '^signatures ' "$log" || true)
  if [ "$code" -ne 0 ] || ! grep -q '^XPROP PASS$' "$log" || grep -q 'XPROP FAIL' "$log"; then
    echo "FAIL  $name  exit $code, see $log"
    grep -m 8 -e 'XPROP FAIL' -e 'rror' "$log" | sed 's/^/      /' || true
    return 1
  fi
  if [ -z "$signatures" ]; then
    echo "FAIL  $name  no signatures in $log"
    return 1
  fi
  if [ -z "$reference" ]; then
    reference=$signatures
  elif [ "$signatures" != "$reference" ]; then
    echo "FAIL  $name  outputs differ from the four-state run"
    echo "      four-state: $reference"
    echo "      this run:   $signatures"
    return 1
  fi
  echo "PASS  $name  $(grep -m 1 '^checked ' "$log")"
}

failed=0
run four_state || failed=1
if [ -z "$reference" ] && [ "${#seeds[@]}" -gt 0 ]; then
  echo "xprop: no four-state reference, the two-state runs are not judged" >&2
  failed=1
else
  for seed in "${seeds[@]}"; do
    run "two_state_$seed" "--two-state=random:$seed" --two-state-module sorrento_xtc || failed=1
  done
fi

if [ "$failed" -ne 0 ]; then
  echo "xprop: FAIL" >&2
  exit 1
fi
echo "xprop: all runs passed"
