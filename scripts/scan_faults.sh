#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/scan/faults
top=
partition=
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --partition) partition=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "scan faults: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ -z "$top" ] || [ -z "$partition" ]; then
  echo "scan faults: --top and --partition name the two netlists" >&2
  exit 2
fi

# fault, level, chain
faults=(
  "invert xtc_partition scan_out[0]"
  "open sorrento_xtc scan_out[9]"
  "bypass xtc_partition scan_out[1]"
)

caught=0
missed=0
for entry in "${faults[@]}"; do
  read -r fault design chain <<< "$entry"
  folder=$out/$fault
  rm -rf "$folder" && mkdir -p "$folder"

  # scratch copy of one netlist with the fault
  faulty_top=$top
  faulty_partition=$partition
  if [ "$design" = xtc_partition ]; then
    faulty_partition=$folder/xtc_partition.v
    python3 scripts/scan_fault.py "$fault" --netlist "$partition" --design "$design" --chain "$chain" \
      --out "$faulty_partition" | tee "$folder/fault.log"
  else
    faulty_top=$folder/sorrento_xtc.v
    python3 scripts/scan_fault.py "$fault" --netlist "$top" --design "$design" --partition "$partition" \
      --chain "$chain" --out "$faulty_top" | tee "$folder/fault.log"
  fi

  # Both checks must fail on the fault on their own.
  tools/scan_shift.sh --top "$faulty_top" --partition "$faulty_partition" --out "$folder" \
    > "$folder/run.log" 2>&1 || true
  grep -E '^  chain [0-9]+: FAIL|^  FAIL|^(rules|shift):' "$folder/run.log" | cut -c 1-220 || true
  if grep -qx 'rules FAIL' "$folder/verdict" 2>/dev/null && grep -qx 'shift FAIL' "$folder/verdict" \
      && grep -qE '^chain [0-9]+: FAIL,' "$folder/shift.log"; then
    echo "caught: $fault on the $chain chain of $design"
    caught=$((caught + 1))
  else
    echo "MISSED: $fault on the $chain chain of $design, see $folder"
    missed=$((missed + 1))
  fi
  echo
done

echo "scan faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
