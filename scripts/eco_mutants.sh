#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

src=build/eco1/src
out=build/eco1/mutants
changed=rtl/top/xtc_shot_ctrl.v
design=eco/design.json

if [ ! -f "$src/done" ] || [ ! -f "$src/$changed" ]; then
  echo "eco mutants: $src is not built, run make eco-sources first" >&2
  exit 1
fi
if ! grep -q "\"$src/$changed\"" "$design"; then
  echo "eco mutants: $design does not list $src/$changed" >&2
  exit 1
fi

# name, then the sed script that makes the mutant from the patched file.
# The release 1.3 file itself is run as well.
mutants=(
  "no_clear|/end else if (long_event) begin/,+1d"
  "inverted|s/end else if (long_event) begin/end else if (!long_event) begin/"
  "stuck_one|/end else if (long_event) begin/{n;s/adapt_current  <= 1'b0;/adapt_current  <= 1'b1;/}"
  "completed|s/end else if (long_event) begin/end else if (completed) begin/"
  "one_late|s/end else if (long_event) begin/end else if (long_event \& corr_valid) begin/"
  "previous|/end else if (long_event) begin/{n;s/adapt_current  <= 1'b0;/adapt_previous <= 1'b0;/}"
)

rm -rf "$out" && mkdir -p "$out"
summary=$out/summary.log
: > "$summary"

# tb/run_bench.sh builds the bench in build/tb of the folder above its own,
# so every run gets a folder of links shaped like the repository, with the
# patched bench and sources and its own copy of the changed file
run() {
  local name=$1 file=$2
  local folder=$out/$name
  mkdir -p "$folder/tb" "$folder/build/eco1" "$folder/mutant"
  ln -s "$root/tb/run_bench.sh" "$folder/tb/run_bench.sh"
  ln -s "$root/$src/tb/sorrento_xtc_tb.sv" "$folder/tb/sorrento_xtc_tb.sv"
  ln -s "$root/rtl" "$folder/rtl"
  ln -s "$root/$src" "$folder/build/eco1/src"
  cp "$file" "$folder/mutant/xtc_shot_ctrl.v"
  sed "s|\"$src/$changed\"|\"mutant/xtc_shot_ctrl.v\"|" "$design" > "$folder/design.json"

  local started=$SECONDS code=0
  "$folder/tb/run_bench.sh" design.json > "$folder/bench.log" 2>&1 || code=$?
  local passed failed
  passed=$(grep -c '^PASS ' "$folder/bench.log" || true)
  failed=$(grep '^FAIL ' "$folder/bench.log" | awk '{print $2}' | sed 's/^+test=//' | paste -sd ' ' - || true)
  if [ $((passed + $(wc -w <<< "$failed"))) -ne 12 ]; then
    tail -5 "$folder/bench.log" >&2
    echo "eco mutants: $name did not give a verdict for all 12 runs, see $folder/bench.log" >&2
    exit 1
  fi
  printf '%-10s %3d s  exit %d  passed %2d  failed: %s\n' "$name" $((SECONDS - started)) "$code" \
    "$passed" "${failed:-none}" | tee -a "$summary"
  grep -h -m 1 MISMATCH "$folder"/build/tb/run.*.log 2>/dev/null | head -3 | sed 's/^/    /' | tee -a "$summary" || true
  [ -z "$failed" ]
}

# the patched RTL must pass every run
if ! run patched "$src/$changed"; then
  echo "eco mutants: the patched RTL fails the patched bench" | tee -a "$summary" >&2
  exit 1
fi

missed=0
if run release13 "$changed"; then
  missed=$((missed + 1))
fi
for entry in "${mutants[@]}"; do
  name=${entry%%|*}
  script=${entry#*|}
  sed "$script" "$src/$changed" > "$out/$name.v"
  if cmp -s "$out/$name.v" "$src/$changed"; then
    echo "eco mutants: $name leaves the file unchanged" >&2
    exit 1
  fi
  if run "$name" "$out/$name.v"; then
    missed=$((missed + 1))
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "eco mutants: $missed mutants pass every run" | tee -a "$summary" >&2
  exit 1
fi
echo "eco mutants: every mutant fails a run" | tee -a "$summary"
