#!/bin/bash
# Block against its timing models

set -u

usage() {
  echo "usage: model_compare.sh --final DIR --lib-slow LIB --lib-slow-early LIB --lib-fast LIB --lib-fast-early LIB" >&2
  echo "       --lib-dir DIR --macro-lib LIB --sdc SDC --out DIR [--limit PS] [--corners 'slow fast']" >&2
  echo "       [--drivers 'CELL ...'] [--loads 'FF ...'] [--clock-drivers 'CELL ...'] [--threads N]" >&2
  echo "       [--block-results DIR]" >&2
  exit 2
}

final=""
lib_slow=""
lib_slow_early=""
lib_fast=""
lib_fast_early=""
lib_dir=""
macro_lib=""
sdc=""
out=""
limit=3
corners="slow fast"
drivers="BUFx4_ASAP7_75t_R"
loads="5"
clock_drivers=""
threads=2
block_results=""
while [ $# -gt 0 ]; do
  case "$1" in
    --final) final="$2"; shift 2 ;;
    --lib-slow) lib_slow="$2"; shift 2 ;;
    --lib-slow-early) lib_slow_early="$2"; shift 2 ;;
    --lib-fast) lib_fast="$2"; shift 2 ;;
    --lib-fast-early) lib_fast_early="$2"; shift 2 ;;
    --lib-dir) lib_dir="$2"; shift 2 ;;
    --macro-lib) macro_lib="$2"; shift 2 ;;
    --sdc) sdc="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --limit) limit="$2"; shift 2 ;;
    --corners) corners="$2"; shift 2 ;;
    --drivers) drivers="$2"; shift 2 ;;
    --loads) loads="$2"; shift 2 ;;
    --clock-drivers) clock_drivers="$2"; shift 2 ;;
    --threads) threads="$2"; shift 2 ;;
    --block-results) block_results="$2"; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$final" ] && [ -n "$lib_dir" ] && [ -n "$macro_lib" ] && [ -n "$sdc" ] && [ -n "$out" ] && [ -n "$corners" ] \
  && [ -n "$drivers" ] && [ -n "$loads" ] || usage

# Check the inputs
status=0
files="$final/correlator.odb $final/correlator.spef $macro_lib $sdc"
for corner in $corners; do
  case $corner in
    slow) pair="$lib_slow $lib_slow_early" ;;
    fast) pair="$lib_fast $lib_fast_early" ;;
    *) echo "model_compare: FAIL unknown corner '$corner'"; exit 1 ;;
  esac
  if [ $(echo $pair | wc -w) -ne 2 ]; then
    echo "model_compare: FAIL the $corner corner needs a late and an early model"
    status=1
  fi
  files="$files $pair"
done
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "model_compare: FAIL missing file $file"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1
mkdir -p "$out"
here=$(cd "$(dirname "$0")" && pwd)

# Time the block under every condition at one corner
block_session() {
  local corner=$1 process=$2 libraries=$3
  echo "model_compare: $corner ($process) block session, log $out/block.$corner.log"
  COMPARE_SIDE=block COMPARE_CORNER=$corner COMPARE_OUT="$out" COMPARE_LIBS="$libraries $macro_lib" \
    COMPARE_DB="$final/correlator.odb" COMPARE_SPEF="$final/correlator.spef" COMPARE_SDC="$sdc" \
    COMPARE_DRIVERS="$drivers" COMPARE_LOADS="$loads" COMPARE_CLOCK_DRIVERS="$clock_drivers" \
    openroad -no_init -exit -threads $threads "$here/model_compare.tcl" > "$out/block.$corner.log" 2>&1
  if [ $? -ne 0 ] || [ ! -f "$out/block.$corner.txt" ]; then
    grep -E '^model_compare:.*FAIL|^\[ERROR|^Error' "$out/block.$corner.log" | head -5
    echo "model_compare: FAIL the $corner block session failed, see $out/block.$corner.log"
    return 1
  fi
  grep -E '^model_compare: block/[a-z]+: [a-z_]+ (setup|hold|max|min) |reference' "$out/block.$corner.log"
}

# Run the block, then the model in its top, at one corner
compare_corner() {
  local corner=$1 process model early libraries count driver supplies=0
  if [ "$corner" = slow ]; then
    process=SS; model=$lib_slow; early=$lib_slow_early
  else
    process=FF; model=$lib_fast; early=$lib_fast_early
  fi
  libraries=$(ls "$lib_dir"/asap7sc7p5t_{AO_{LVT,RVT,SLVT}_${process}_nldm_211120.lib.gz,INVBUF_{LVT,RVT,SLVT}_${process}_nldm_220122.lib.gz,OA_{LVT,RVT,SLVT}_${process}_nldm_211120.lib.gz,SIMPLE_{LVT,RVT,SLVT}_${process}_nldm_211120.lib.gz,SEQ_{LVT,RVT,SLVT}_${process}_nldm_220123.lib} 2>/dev/null | tr '\n' ' ')
  count=$(echo $libraries | wc -w)
  if [ "$count" -ne 15 ]; then
    echo "model_compare: FAIL found $count of the 15 $process Liberty files in $lib_dir"
    return 1
  fi
  driver="$lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz"
  rm -f "$out/block.$corner.txt" "$out/model.$corner.txt"

  # Take the block's timing from an earlier run of the same conditions where given
  if [ -n "$block_results" ]; then
    if ! cp "$block_results/block.$corner.txt" "$out/block.$corner.txt"; then
      echo "model_compare: FAIL no $corner block results in $block_results"
      return 1
    fi
    echo "model_compare: $corner ($process) block timing from $block_results/block.$corner.txt"
  else
    block_session $corner $process "$libraries" || return 1
  fi

  # Check the supply pins of both models against the block's supply ports
  python3 "$here/model_supplies.py" --corner $corner --block "$out/block.$corner.txt" --cell-lib "$driver" \
    --model "$model" --model "$early" || supplies=1

  echo "model_compare: $corner ($process) model session on $model and $early, log $out/model.$corner.log"
  COMPARE_SIDE=model COMPARE_CORNER=$corner COMPARE_OUT="$out" COMPARE_LIBS="$driver" \
    COMPARE_MODEL="$model" COMPARE_MODEL_EARLY="$early" \
    COMPARE_DRIVERS="$drivers" COMPARE_LOADS="$loads" COMPARE_CLOCK_DRIVERS="$clock_drivers" \
    sta -no_init -no_splash -exit -threads $threads "$here/model_compare.tcl" > "$out/model.$corner.log" 2>&1
  if [ $? -ne 0 ] || [ ! -f "$out/model.$corner.txt" ]; then
    grep -E '^model_compare:.*FAIL|^\[ERROR|^Error' "$out/model.$corner.log" | head -5
    echo "model_compare: FAIL the $corner model session failed, see $out/model.$corner.log"
    return 1
  fi
  grep -E '^model_compare: model/[a-z]+: [a-z_]+ (setup|hold|max|min) ' "$out/model.$corner.log"
  return $supplies
}

# Both corners side by side
started=$(date +%s)
pids=""
for corner in $corners; do
  compare_corner $corner &
  pids="$pids $!"
done
for pid in $pids; do
  wait $pid || status=1
done
echo "model_compare: sessions took $(( $(date +%s) - started )) s"

# The table runs even after a failed session, to show what is missing
python3 "$here/model_compare_table.py" --out "$out" --corners $corners --limit "$limit" \
  --drivers $drivers --loads $loads --clock-drivers $clock_drivers || status=1
if [ $status -ne 0 ]; then
  echo "model_compare: FAIL"
  exit 1
fi
echo "model_compare: pass"
