#!/bin/sh
# read_views.sh LEVEL VIEWS SCRATCH REPORT [PARTITION_VIEWS]
# SIGNOFF_REPORT names the sign-off's report.json of the level, and SIGNOFF_NAME
# its configuration where that is not the level's own.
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
signoff_report=${SIGNOFF_REPORT:-build/signoff/$level/report.json}
signoff_name=${SIGNOFF_NAME:-$level}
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

# abstract and timing models in a wrapper
python3 scripts/wrapper_netlist.py "$level" "$views/$level.v" "$scratch/${level}_wrapper.v" > "$scratch/wrapper.log" 2>&1
env STEP=block LEVEL="$level" VIEW_DIR="$views" WRAPPER="$scratch/${level}_wrapper.v" OUT="$scratch/block.txt" \
  $pin "$openroad" -no_splash -exit scripts/read_views.tcl < /dev/null > "$scratch/block.log" 2>&1

# netlist and parasitics
env STEP=parasitics LEVEL="$level" VIEW_DIR="$views" PARTITION_VIEW_DIR="$partition_views" OUT="$scratch/parasitics.txt" \
  $pin "$sta" -no_splash -exit scripts/read_views.tcl < /dev/null > "$scratch/parasitics.log" 2>&1

# constraints of each mode and corner
sessions=
for mode in func shift; do
  for corner in slow typ fast; do
    env STEP=constraints MODE=$mode CORNER=$corner LEVEL="$level" VIEW_DIR="$views" PARTITION_VIEW_DIR="$partition_views" \
      OUT="$scratch/$mode.$corner.txt" $pin "$sta" -no_splash -exit scripts/read_views.tcl < /dev/null \
      > "$scratch/$mode.$corner.log" 2>&1
    sessions="$sessions $mode.$corner=$scratch/$mode.$corner.txt"
  done
done

# slack against the sign-off
python3 scripts/handoff_sdc_compare.py --level "$level" --report "$signoff_report" --configuration "$signoff_name" \
  --table "$(dirname "$report")/sdc_slack.txt" $sessions > "$scratch/slack.txt" 2>&1

python3 scripts/read_views_summary.py --level "$level" --out "$report" \
  "$scratch/sums.txt" "$scratch/gds.txt" "$scratch/block.txt" "$scratch/parasitics.txt" \
  $(for mode in func shift; do for corner in slow typ fast; do echo "$scratch/$mode.$corner.txt"; done; done) \
  "$scratch/slack.txt"
