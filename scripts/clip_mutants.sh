#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

out=${CLIP_MUTANT_OUT:-build/clip_mutants}
design=design.json
fast_design=designs/sorrento_xtc_150mhz.json
changed=(rtl/partition/xtc_cancel.v rtl/partition/xtc_partition.v rtl/partition/xtc_replica.v rtl/partition/xtc_zone_stats.v)
jobs=${CLIP_MUTANT_JOBS:-4}
limit=${CLIP_MUTANT_TIMEOUT:-1800}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

dry=0
case ${1:-} in
  "") ;;
  --dry-run) dry=1 ;;
  *) echo "usage: $0 [--dry-run]" >&2; exit 2 ;;
esac

if [ "$jobs" -lt 1 ] || [ "$jobs" -gt 8 ]; then
  echo "clip mutants: CLIP_MUTANT_JOBS must lie between 1 and 8" >&2
  exit 1
fi
for file in "$design" "$fast_design" tb/run_bench.sh tb/sorrento_xtc_tb.sv "${changed[@]}"; do
  if [ ! -f "$file" ]; then
    echo "clip mutants: $file not found" >&2
    exit 1
  fi
done

# one bench serves both grades, so both descriptions must list the same RTL
python3 - "$design" "$fast_design" "${changed[@]}" <<'EOF'
import json, sys
standard, fast = (json.load(open(path)) for path in sys.argv[1:3])
if standard["files"] != fast["files"]:
    sys.exit(f"clip mutants: {sys.argv[1]} and {sys.argv[2]} list different files")
for path in sys.argv[3:]:
    if path not in standard["files"]:
        sys.exit(f"clip mutants: {sys.argv[1]} does not list {path}")
EOF

# name, changed file, then the sed script that makes the mutant from main's file
mutants=(
  # own-sample detect
  "only_high|xtc_cancel.v|s/(own_delay2 == 12'h7ff) | (own_delay2 == 12'h800)/(own_delay2 == 12'h7ff)/"
  "only_low|xtc_cancel.v|s/(own_delay2 == 12'h7ff) | (own_delay2 == 12'h800)/(own_delay2 == 12'h800)/"
  "high_2046|xtc_cancel.v|s/(own_delay2 == 12'h7ff)/(own_delay2 == 12'h7fe)/"
  "low_2047|xtc_cancel.v|s/(own_delay2 == 12'h800)/(own_delay2 == 12'h801)/"
  "early|xtc_cancel.v|s/(own_delay2 == 12'h7ff) | (own_delay2 == 12'h800)/(own_delay1 == 12'h7ff) | (own_delay1 == 12'h800)/"
  "late|xtc_cancel.v|s/(own_delay2 == 12'h7ff) | (own_delay2 == 12'h800)/(own_delay3 == 12'h7ff) | (own_delay3 == 12'h800)/"

  # gate and its channel
  "p_gated_only|xtc_zone_stats.v|s/^  reg  \[7:0\]  y8_delay3;/&\n  reg  [7:0]  y8_whole;/; s/^      y8_delay3 <= clipped ? 8'd0 : y8_delay2;/&\n      y8_whole <= y8_delay2;/; s/e_term = y8_signed \* y8_signed;/e_term = \$signed(y8_whole) * \$signed(y8_whole);/"
  "e_gated_only|xtc_zone_stats.v|s/^  reg  \[7:0\]  y8_delay3;/&\n  reg  [7:0]  y8_whole;/; s/^      y8_delay3 <= clipped ? 8'd0 : y8_delay2;/&\n      y8_whole <= y8_delay2;/; s/p_term = r8_signed \* y8_signed;/p_term = r8_signed * \$signed(y8_whole);/"
  "other_channel|xtc_partition.v|s/\.clipped    (clipped\[pair\/2\])/.clipped    (clipped[1 - pair\/2])/"
  "low_pair_only|xtc_partition.v|s/\.clipped    (clipped\[pair\/2\])/.clipped    (clipped[pair\/2] \& (pair % 2 == 0))/"
  "ungated|xtc_zone_stats.v|s/y8_delay3 <= clipped ? 8'd0 : y8_delay2;/y8_delay3 <= y8_delay2;/"

  # neighbour detect
  "own_only|xtc_cancel.v|s/clipped <= own_full_scale | neighbour_delay2;/clipped <= own_full_scale;/"
  "nbr_high_2046|xtc_replica.v|s/(picked\[12\*slot +: 12\] == 12'h7ff)/(picked[12*slot +: 12] == 12'h7fe)/"
  "nbr_low_2047|xtc_replica.v|s/(picked\[12\*slot +: 12\] == 12'h800)/(picked[12*slot +: 12] == 12'h801)/"
  "nbr_first_slot|xtc_replica.v|/full_scale = 1'b0;/{n;s/slot = 0;/slot = 1;/}"
  "nbr_last_slot|xtc_replica.v|/full_scale = 1'b0;/{n;s/slot < NUM_LAGS;/slot < NUM_LAGS - 1;/}"
  "nbr_any_slot|xtc_replica.v|s/^  reg full_scale;/&\n  reg [12*NUM_LAGS-1:0] any_picked;\n\n  always @* begin\n    any_picked = {12*NUM_LAGS{1'b0}};\n    for (slot = 0; slot < NUM_LAGS; slot = slot + 1)\n      for (tap = 0; tap < 17; tap = tap + 1)\n        if (slot_tap[5*slot +: 5] == tap[4:0])\n          any_picked[12*slot +: 12] = any_picked[12*slot +: 12] | taps[12*tap +: 12];\n  end/; s/full_scale | (picked\[12\*slot +: 12\] == 12'h7ff) | (picked\[12\*slot +: 12\] == 12'h800)/full_scale | (any_picked[12*slot +: 12] == 12'h7ff) | (any_picked[12*slot +: 12] == 12'h800)/"
  "nbr_low_pair_only|xtc_cancel.v|s/neighbour_delay1 <= clipped_low | clipped_high;/neighbour_delay1 <= clipped_low;/"
  "nbr_high_pair_only|xtc_cancel.v|s/neighbour_delay1 <= clipped_low | clipped_high;/neighbour_delay1 <= clipped_high;/"
  "nbr_other_channel|xtc_partition.v|s/(replica_clipped\[0\])/(replica_clipped[@2])/; s/(replica_clipped\[1\])/(replica_clipped[@3])/; s/(replica_clipped\[2\])/(replica_clipped[0])/; s/(replica_clipped\[3\])/(replica_clipped[1])/; s/\[@/[/"
  "nbr_cancel_gated|xtc_partition.v|s/(replica_clipped\[\([0-3]\)\])/(replica_clipped[\1] \& cancel_enable[\1])/"
  "nbr_early|xtc_cancel.v|s/clipped <= own_full_scale | neighbour_delay2;/clipped <= own_full_scale | neighbour_delay1;/"
  "nbr_late|xtc_cancel.v|s/^  reg  neighbour_delay2;/&\n  reg  neighbour_delay3;/; s/^      neighbour_delay2 <= 1'b0;/&\n      neighbour_delay3 <= 1'b0;/; s/^      neighbour_delay2 <= neighbour_delay1;/&\n      neighbour_delay3 <= neighbour_delay2;/; s/own_full_scale | neighbour_delay2;/own_full_scale | neighbour_delay3;/"
  # replica_clipped holds the flag of bin b while shot_12 describes bin b - 1,
  # so shot_12 is low for bin 0 of every shot. The mask drops every neighbour
  # flag of bin 0, such as that of a clipped sample taken on the strobe's
  # edge and read at lag -1.
  "nbr_outside_shot|xtc_partition.v|s/(replica_clipped\[\([0-3]\)\])/(replica_clipped[\1] \& shot_12)/"
)
# a change that leaves the logic as it is, which no run can catch, so that
# a run of the script with it shows that the script fails
if [ -n "${CLIP_MUTANT_COMMENT:-}" ]; then
  mutants+=("comment_only|xtc_replica.v|s/^  \/\/ full-scale detect on each slot, registered with the half sums\$/  \/\/ full-scale detect on the selected sample of every slot/")
fi

# CLIP_MUTANT_NAMES picks some of the mutants by name, the reference always runs
if [ -n "${CLIP_MUTANT_NAMES:-}" ]; then
  picked=()
  for wanted in $CLIP_MUTANT_NAMES; do
    found=0
    for entry in "${mutants[@]}"; do
      if [ "${entry%%|*}" = "$wanted" ]; then
        picked+=("$entry")
        found=1
      fi
    done
    if [ "$found" -eq 0 ]; then
      echo "clip mutants: no mutant is named $wanted" >&2
      exit 1
    fi
  done
  mutants=("${picked[@]}")
fi

rm -rf "$out" && mkdir -p "$out/main_files"
summary=$out/summary.log
: > "$summary"
for file in "${changed[@]}"; do
  cp "$file" "$out/main_files/"
done

# every sed script must change its file
for entry in "${mutants[@]}"; do
  IFS='|' read -r name file script <<< "$entry"
  mkdir -p "$out/${name}_files"
  cp "$out/main_files/"* "$out/${name}_files/"
  sed "$script" "$out/main_files/$file" > "$out/${name}_files/$file"
  if cmp -s "$out/${name}_files/$file" "$out/main_files/$file"; then
    echo "clip mutants: $name leaves $file unchanged" | tee -a "$summary" >&2
    exit 1
  fi
  diff -u "$out/main_files/$file" "$out/${name}_files/$file" > "$out/$name.diff" || true
done

# the dry run lints every mutant with the kit's models and shows its diff
if [ "$dry" -eq 1 ]; then
  mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  failed=0
  for entry in "${mutants[@]}"; do
    IFS='|' read -r name file script <<< "$entry"
    cat "$out/$name.diff"
    sources=()
    for path in "${files[@]}"; do
      case " ${changed[*]} " in
        *" $path "*) sources+=("$out/${name}_files/$(basename "$path")") ;;
        *) sources+=("$path") ;;
      esac
    done
    if verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        -DFUNCTIONAL -DUNIT_DELAY= --top-module sorrento_xtc "${sources[@]}" \
        -y "$kit/sg13g2_sram/verilog" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        > "$out/$name.lint" 2>&1; then
      echo "$name: applies and lints"
    else
      echo "$name: lint failed, see $out/$name.lint"
      failed=$((failed + 1))
    fi
  done
  if [ "$failed" -ne 0 ]; then
    echo "clip mutants: $failed mutants fail to lint" >&2
    exit 1
  fi
  echo "clip mutants: all ${#mutants[@]} sed scripts change their files and lint"
  exit 0
fi

# tb/run_bench.sh builds the bench in build/tb of the folder above its own,
# so every run gets a folder of links shaped like the repository, with its
# own copies of the changed files
prepare() {
  local name=$1 from=$2
  local folder=$out/$name
  mkdir -p "$folder/tb" "$folder/mutant"
  ln -s "$root/tb/run_bench.sh" "$folder/tb/run_bench.sh"
  ln -s "$root/tb/sorrento_xtc_tb.sv" "$folder/tb/sorrento_xtc_tb.sv"
  ln -s "$root/rtl" "$folder/rtl"
  ln -s "$root/tests" "$folder/tests"
  local script="" file
  for file in "${changed[@]}"; do
    cp "$from/$(basename "$file")" "$folder/mutant/"
    script+="s|\"$file\"|\"mutant/$(basename "$file")\"|;"
  done
  sed "$script" "$design" > "$folder/design.json"
  for file in "${changed[@]}"; do
    if ! grep -q "\"mutant/$(basename "$file")\"" "$folder/design.json"; then
      echo "clip mutants: $name: $folder/design.json does not take mutant/$(basename "$file")" >&2
      return 1
    fi
  done
}

mapfile -t fast_plusargs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$fast_design")
period=$(python3 -c 'import json, sys; print([c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0]["period_ns"])' "$fast_design")
standard_count=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fast_count=${#fast_plusargs[@]}
total=$((standard_count + fast_count))

# the fast grade's runs, one at a time on the bench that run_bench.sh built
fast_runs() {
  local folder=$1
  local run name log code verdict
  for run in "${fast_plusargs[@]}"; do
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
  done
}

# runs one folder and writes its verdict: caught, passed, or an error when
# the bench did not build or a run gave no verdict
run() {
  local name=$1
  local folder=$out/$name
  local started=$SECONDS code=0
  (cd "$folder" && timeout "$limit" tb/run_bench.sh design.json) > "$folder/bench.log" 2>&1 || code=$?
  if grep -q '^run_bench: build failed' "$folder/bench.log" || [ ! -x "$folder/build/tb/obj/bench" ]; then
    printf '%-18s %4d s  the bench did not build, see %s\n' "$name" $((SECONDS - started)) "$folder/bench.log" \
      > "$folder/verdict"
    echo error >> "$folder/verdict"
    return
  fi
  fast_runs "$folder" > "$folder/fast.log" 2>&1 || true
  local standard fast passed failed
  standard=$(grep -c -E '^(PASS|FAIL)  \+test=' "$folder/bench.log" || true)
  fast=$(grep -c -E '^(PASS|FAIL)  fast ' "$folder/fast.log" || true)
  passed=$(cat "$folder/bench.log" "$folder/fast.log" | grep -c '^PASS ' || true)
  failed=$( (grep '^FAIL  +test=' "$folder/bench.log" | awk '{print $2}' | sed 's/^+test=//';
             grep '^FAIL  fast ' "$folder/fast.log" | awk '{print "fast:" $3}') | paste -sd ' ' - || true)
  if [ "$standard" -ne "$standard_count" ] || [ "$fast" -ne "$fast_count" ]; then
    printf '%-18s %4d s  no verdict for every run (%d standard, %d fast), see %s\n' "$name" \
      $((SECONDS - started)) "$standard" "$fast" "$folder/bench.log" > "$folder/verdict"
    tail -5 "$folder/bench.log" >> "$folder/verdict"
    echo error >> "$folder/verdict"
    return
  fi
  printf '%-18s %4d s  exit %d  passed %2d of %d  failed: %s\n' "$name" $((SECONDS - started)) "$code" \
    "$passed" "$total" "${failed:-none}" > "$folder/verdict"
  grep -h -m 1 -e MISMATCH -e 'CASE ERROR' -e WATCHDOG "$folder"/build/tb/run.*.log "$folder"/build/tb/fast.*.log \
    2>/dev/null | head -3 | sed 's/^/    /' >> "$folder/verdict" || true
  if [ -z "$failed" ]; then
    echo passed >> "$folder/verdict"
  else
    echo caught >> "$folder/verdict"
  fi
}

outcome() {
  local verdict=$out/$1/verdict
  if [ ! -f "$verdict" ]; then
    echo "clip mutants: $1 left no verdict" >> "$summary"
    echo error
    return
  fi
  sed '$d' "$verdict" >> "$summary"
  tail -n 1 "$verdict"
}

# main's RTL must pass every run at both grades
prepare reference "$out/main_files"
run reference
result=$(outcome reference)
cat "$summary"
shown=$(wc -l < "$summary")
if [ "$result" != passed ]; then
  echo "clip mutants: main's RTL does not pass every run at both grades" | tee -a "$summary" >&2
  exit 1
fi

names=()
for entry in "${mutants[@]}"; do
  name=${entry%%|*}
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

survivors=()
broken=()
for name in "${names[@]}"; do
  result=$(outcome "$name")
  case $result in
    caught) ;;
    passed) survivors+=("$name") ;;
    *) broken+=("$name") ;;
  esac
done
tail -n +$((shown + 1)) "$summary"

if [ "${#broken[@]}" -ne 0 ]; then
  echo "clip mutants: mutants that did not build or gave no verdict for every run: ${broken[*]}" | tee -a "$summary" >&2
  exit 1
fi
if [ "${#survivors[@]}" -ne 0 ]; then
  echo "clip mutants: mutants that pass every run: ${survivors[*]}" | tee -a "$summary" >&2
  exit 1
fi
echo "clip mutants: main's RTL passes all $total runs and each of the ${#names[@]} mutants fails one" | tee -a "$summary"
