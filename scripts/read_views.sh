#!/bin/sh
# read_views.sh LEVEL VIEWS SCRATCH REPORT [PARTITION_VIEWS]
# GRADE_CONFIGS pairs each grade to read with its sign-off configuration
# (grade:configuration), and SIGNOFF_DIR holds each configuration's run.
set -u
cd "$(dirname "$0")/.."

if [ $# -lt 4 ]; then
  echo "read_views: LEVEL VIEWS SCRATCH REPORT [PARTITION_VIEWS]" >&2
  exit 2
fi
level=$1
views=$2
scratch=$3
report=$4
partition_views=${5:-build/handoff/xtc_partition}
pin=${PIN:-}
sta=${STA:-sta}
openroad=${OPENROAD:-openroad}
python_exe=${PYTHON_EXE:-python3}
grade_configs=${GRADE_CONFIGS:-standard:$level fast:${level}_150mhz}
signoff_dir=${SIGNOFF_DIR:-build/signoff}
grades=$(echo $(for pair in $grade_configs; do echo "${pair%%:*}"; done))
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2
sram_gds=$kit/libs.ref/sg13g2_sram/gds
rm -rf "$scratch" && mkdir -p "$scratch"

# checksums
{
  echo "checksums"
  if [ -f "$views/sha256sums.txt" ] && (cd "$views" && sha256sum --check --quiet sha256sums.txt) > "$scratch/sums.log" 2>&1; then
    echo "  $(wc -l < "$views/sha256sums.txt") files match sha256sums.txt"
    echo "PASS sha256sums.txt"
  else
    sed 's/^/  fault in sha256sums.txt: /' "$scratch/sums.log"
    echo "FAIL sha256sums.txt"
  fi
} > "$scratch/sums.txt" 2>&1

# layout
blocks=
if [ "$level" = sorrento_xtc ]; then
  blocks="--block xtc_partition:4"
fi
$pin "$python_exe" scripts/read_gds.py --level "$level" --gds "$views/$level.gds" --lef "$views/$level.lef" \
  --layers "$kit/libs.tech/klayout/tech/sg13g2.lyp" \
  --kit-gds "$sram_gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds" --kit-gds "$sram_gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds" \
  $blocks --out "$scratch/gds.txt" > "$scratch/gds.log" 2>&1

# abstract and timing models of each grade in a wrapper
python3 scripts/wrapper_netlist.py "$level" "$views/$level.v" "$scratch/${level}_wrapper.v" > "$scratch/wrapper.log" 2>&1
for grade in $grades; do
  env STEP=block LEVEL="$level" GRADE=$grade VIEW_DIR="$views" WRAPPER="$scratch/${level}_wrapper.v" \
    OUT="$scratch/$grade.block.txt" $pin "$openroad" -no_splash -exit scripts/read_views.tcl < /dev/null \
    > "$scratch/$grade.block.log" 2>&1
done

# netlist and parasitics, linked at the top to the first grade's partition
first_grade=${grades%% *}
env STEP=parasitics LEVEL="$level" VIEW_DIR="$views" PARTITION_VIEW_DIR="$partition_views/$first_grade" \
  OUT="$scratch/parasitics.txt" $pin "$sta" -no_splash -exit scripts/read_views.tcl < /dev/null \
  > "$scratch/parasitics.log" 2>&1

# constraints of each grade, mode and corner, and their slack against the
# grade's sign-off
sections=
for pair in $grade_configs; do
  grade=${pair%%:*}
  config=${pair#*:}
  sessions=
  for mode in func shift; do
    for corner in slow typ fast; do
      out="$scratch/$grade.$mode.$corner.txt"
      env STEP=constraints GRADE=$grade MODE=$mode CORNER=$corner LEVEL="$level" VIEW_DIR="$views" \
        PARTITION_VIEW_DIR="$partition_views/$grade" OUT="$out" $pin "$sta" -no_splash -exit scripts/read_views.tcl \
        < /dev/null > "$scratch/$grade.$mode.$corner.log" 2>&1
      sessions="$sessions $mode.$corner=$out"
      sections="$sections $out"
    done
  done
  mkdir -p "$(dirname "$report")/$grade"
  python3 scripts/handoff_sdc_compare.py --level "$level" --grade $grade --configuration "$config" \
    --report "$signoff_dir/$config/report.json" --table "$(dirname "$report")/$grade/sdc_slack.txt" $sessions \
    > "$scratch/$grade.slack.txt" 2>&1
  sections="$sections $scratch/$grade.slack.txt"
done

python3 scripts/read_views_summary.py --level "$level" --grades "$grades" --out "$report" \
  "$scratch/sums.txt" "$scratch/gds.txt" $(for grade in $grades; do echo "$scratch/$grade.block.txt"; done) \
  "$scratch/parasitics.txt" $sections
