#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

src=build/eco2/src
out=${ECO_MUTANT_OUT:-build/eco2/mutants}
design=build/eco2/designs/sorrento_xtc.json
fast_design=build/eco2/designs/sorrento_xtc_150mhz.json
changed=(rtl/partition/xtc_cancel.v rtl/partition/xtc_partition.v rtl/partition/xtc_zone_stats.v)
jobs=${ECO_MUTANT_JOBS:-4}
limit=${ECO_MUTANT_TIMEOUT:-1800}

if [ ! -f "$src/done" ]; then
  echo "eco mutants: $src is not built, run make eco-sources first" >&2
  exit 1
fi
for file in "$design" "$fast_design"; do
  if [ ! -f "$file" ]; then
    echo "eco mutants: $file not found, run scripts/eco_design.py first" >&2
    exit 1
  fi
done
for file in "${changed[@]}"; do
  if ! grep -q "\"$src/$file\"" "$design"; then
    echo "eco mutants: $design does not list $src/$file" >&2
    exit 1
  fi
done
if [ "$jobs" -lt 1 ] || [ "$jobs" -gt 8 ]; then
  echo "eco mutants: ECO_MUTANT_JOBS must lie between 1 and 8" >&2
  exit 1
fi

# name, changed file, then the sed script that makes the mutant from the
# patched file. Release 2.0's own files are run as well.
mutants=(
  "only_high|xtc_cancel.v|s/(own_delay2 == 12'h7ff) | (own_delay2 == 12'h800)/(own_delay2 == 12'h7ff)/"
  "only_low|xtc_cancel.v|s/(own_delay2 == 12'h7ff) | (own_delay2 == 12'h800)/(own_delay2 == 12'h800)/"
  "high_2046|xtc_cancel.v|s/(own_delay2 == 12'h7ff)/(own_delay2 == 12'h7fe)/"
  "low_2047|xtc_cancel.v|s/(own_delay2 == 12'h800)/(own_delay2 == 12'h801)/"
  "early|xtc_cancel.v|s/(own_delay2 == 12'h7ff) | (own_delay2 == 12'h800)/(own_delay1 == 12'h7ff) | (own_delay1 == 12'h800)/"
  "late|xtc_cancel.v|s/(own_delay2 == 12'h7ff) | (own_delay2 == 12'h800)/(own_delay3 == 12'h7ff) | (own_delay3 == 12'h800)/"
  "p_gated_only|xtc_zone_stats.v|s/^  reg  \[7:0\]  y8_delay3;/&\n  reg  [7:0]  y8_whole;/; s/^      y8_delay3 <= clipped ? 8'd0 : y8_delay2;/&\n      y8_whole <= y8_delay2;/; s/e_term = y8_signed \* y8_signed;/e_term = \$signed(y8_whole) * \$signed(y8_whole);/"
  "e_gated_only|xtc_zone_stats.v|s/^  reg  \[7:0\]  y8_delay3;/&\n  reg  [7:0]  y8_whole;/; s/^      y8_delay3 <= clipped ? 8'd0 : y8_delay2;/&\n      y8_whole <= y8_delay2;/; s/p_term = r8_signed \* y8_signed;/p_term = r8_signed * \$signed(y8_whole);/"
  "other_channel|xtc_partition.v|s/\.clipped    (clipped\[pair\/2\])/.clipped    (clipped[1 - pair\/2])/"
  "low_pair_only|xtc_partition.v|s/\.clipped    (clipped\[pair\/2\])/.clipped    (clipped[pair\/2] \& (pair % 2 == 0))/"
  "ungated|xtc_zone_stats.v|s/y8_delay3 <= clipped ? 8'd0 : y8_delay2;/y8_delay3 <= y8_delay2;/"
)
# a change that leaves the logic as it is, which no run can catch, so that
# a run of the script with it shows that the script fails
if [ -n "${ECO_MUTANT_COMMENT:-}" ]; then
  mutants+=("comment_only|xtc_zone_stats.v|s/^  \/\/ products\$/  \/\/ products of the bin, zero for a clipped one/")
fi

rm -rf "$out" && mkdir -p "$out"
summary=$out/summary.log
: > "$summary"

# tb/run_bench.sh builds the bench in build/tb of the folder above its own,
# so every run gets a folder of links shaped like the repository, with the
# patched bench, the patched sources and its own copies of the changed files
prepare() {
  local name=$1 from=$2
  local folder=$out/$name
  mkdir -p "$folder/tb" "$folder/build/eco2" "$folder/mutant"
  ln -s "$root/tb/run_bench.sh" "$folder/tb/run_bench.sh"
  ln -s "$root/$src/tb/sorrento_xtc_tb.sv" "$folder/tb/sorrento_xtc_tb.sv"
  ln -s "$root/$src" "$folder/build/eco2/src"
  local script="" file
  for file in "${changed[@]}"; do
    cp "$from/$(basename "$file")" "$folder/mutant/"
    script+="s|\"$src/$file\"|\"mutant/$(basename "$file")\"|;"
  done
  sed "$script" "$design" > "$folder/design.json"
  for file in "${changed[@]}"; do
    if ! grep -q "\"mutant/$(basename "$file")\"" "$folder/design.json"; then
      echo "eco mutants: $name: $folder/design.json does not take mutant/$(basename "$file")" >&2
      return 1
    fi
  done
}

# the fast grade's runs, on the bench that run_bench.sh built, at the
# period of the fast cases
fast_runs() {
  local folder=$1
  local bench=$folder/build/tb/obj/bench
  [ -x "$bench" ] || return 1
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$fast_design" > "$folder/fast.runs"
  local period
  period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$fast_design")
  local run name log code verdict
  while read -r run; do
    name=$(echo "$run" | sed 's/^+test=\([^ ]*\).*/\1/')
    log=build/tb/fast.$name.log
    code=0
    (cd "$folder" && timeout "$limit" build/tb/obj/bench +verilator+seed+1 $run +period_ns="$period" > "$log" 2>&1) || code=$?
    verdict=$(grep -v -e '^- ' -e '^$' -e '^FIGURE ' "$folder/$log" | tail -n 1 || true)
    if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] \
        && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e '\$readmem file not found' "$folder/$log"; then
      printf 'PASS  fast %s\n' "$name"
    else
      printf 'FAIL  fast %s\n' "$name"
    fi
  done < "$folder/fast.runs"
}

# runs one folder and writes its verdict: caught, passed, or an error when
# any of the 24 runs gave no verdict
run() {
  local name=$1
  local folder=$out/$name
  local started=$SECONDS code=0
  (cd "$folder" && timeout "$limit" tb/run_bench.sh design.json) > "$folder/bench.log" 2>&1 || code=$?
  if [ -x "$folder/build/tb/obj/bench" ]; then
    fast_runs "$folder" > "$folder/fast.log" 2>&1 || true
  else
    : > "$folder/fast.log"
  fi
  local standard fast passed failed
  standard=$(grep -c -E '^(PASS|FAIL)  \+test=' "$folder/bench.log" || true)
  fast=$(grep -c -E '^(PASS|FAIL)  fast ' "$folder/fast.log" || true)
  passed=$(cat "$folder/bench.log" "$folder/fast.log" | grep -c '^PASS ' || true)
  failed=$( (grep '^FAIL  +test=' "$folder/bench.log" | awk '{print $2}' | sed 's/^+test=//';
             grep '^FAIL  fast ' "$folder/fast.log" | awk '{print "fast:" $3}') | paste -sd ' ' - || true)
  if [ "$standard" -ne 12 ] || [ "$fast" -ne 12 ]; then
    printf '%-14s %4d s  no verdict for every run (%d standard, %d fast), see %s\n' "$name" \
      $((SECONDS - started)) "$standard" "$fast" "$folder/bench.log" > "$folder/verdict"
    tail -5 "$folder/bench.log" >> "$folder/verdict"
    echo error >> "$folder/verdict"
    return
  fi
  printf '%-14s %4d s  exit %d  passed %2d of 24  failed: %s\n' "$name" $((SECONDS - started)) "$code" \
    "$passed" "${failed:-none}" > "$folder/verdict"
  grep -h -m 1 MISMATCH "$folder"/build/tb/run.*.log "$folder"/build/tb/fast.*.log 2>/dev/null | head -3 \
    | sed 's/^/    /' >> "$folder/verdict" || true
  if [ -z "$failed" ]; then
    echo passed >> "$folder/verdict"
  else
    echo caught >> "$folder/verdict"
  fi
}

outcome() {
  local verdict=$out/$1/verdict
  if [ ! -f "$verdict" ]; then
    echo "eco mutants: $1 left no verdict" >> "$summary"
    echo error
    return
  fi
  sed '$d' "$verdict" >> "$summary"
  tail -n 1 "$verdict"
}

# the patched RTL must pass every run at both grades
mkdir -p "$out/patched_files" "$out/release20_files"
for file in "${changed[@]}"; do
  cp "$src/$file" "$out/patched_files/"
  cp "$file" "$out/release20_files/"
done
prepare patched "$out/patched_files"
run patched
result=$(outcome patched)
cat "$summary"
shown=$(wc -l < "$summary")
if [ "$result" != passed ]; then
  echo "eco mutants: the patched RTL does not pass every run of the patched bench" | tee -a "$summary" >&2
  exit 1
fi

names=(release20)
prepare release20 "$out/release20_files"
for entry in "${mutants[@]}"; do
  IFS='|' read -r name file script <<< "$entry"
  mkdir -p "$out/${name}_files"
  cp "$out/patched_files/"* "$out/${name}_files/"
  sed "$script" "$src/rtl/partition/$file" > "$out/${name}_files/$file"
  if cmp -s "$out/${name}_files/$file" "$src/rtl/partition/$file"; then
    echo "eco mutants: $name leaves $file unchanged" | tee -a "$summary" >&2
    exit 1
  fi
  diff "$src/rtl/partition/$file" "$out/${name}_files/$file" > "$out/$name.diff" || true
  prepare "$name" "$out/${name}_files"
  names+=("$name")
done

# at most $jobs folders at a time, each building its own bench
for name in "${names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run "$name" &
done
wait

missed=0
broken=0
for name in "${names[@]}"; do
  result=$(outcome "$name")
  case $result in
    caught) ;;
    passed) missed=$((missed + 1)) ;;
    *) broken=$((broken + 1)) ;;
  esac
done
tail -n +$((shown + 1)) "$summary"

if [ "$broken" -ne 0 ]; then
  echo "eco mutants: $broken mutants gave no verdict for every run" | tee -a "$summary" >&2
  exit 1
fi
if [ "$missed" -ne 0 ]; then
  echo "eco mutants: $missed mutants pass every run" | tee -a "$summary" >&2
  exit 1
fi
echo "eco mutants: release 2.0 and all ${#mutants[@]} mutants fail a run" | tee -a "$summary"
