#!/usr/bin/env bash
# Stage inputs under make

set -u

usage() {
  echo "usage: stage_inputs.sh --root DIR --stamps DIR --out DIR [--checks 'TARGET...'] [MAKE_SETTING...]" >&2
  exit 2
}

root=""
stamps=""
out=""
checks=""
while [ $# -gt 0 ]; do
  case "$1" in
    --root) root="$2"; shift 2 ;;
    --stamps) stamps="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --checks) checks="$2"; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ -n "$root" ] && [ -n "$stamps" ] && [ -n "$out" ] || usage
settings=("$@")
status=0

# Check the tools and the tree
for tool in make git sha256sum; do
  command -v "$tool" > /dev/null || { echo "stage_inputs: FAIL missing tool $tool"; exit 1; }
done
git -C "$root" rev-parse --is-inside-work-tree > /dev/null 2>&1 || { echo "stage_inputs: FAIL $root is no git tree"; exit 1; }
mkdir -p "$out"

# Hash the stamps and the tracked files
snapshot() {
  if [ -d "$stamps" ]; then
    echo "stamps folder $stamps"
    (cd "$stamps" && find . -type f -print0 | sort -z | xargs -0 -r sha256sum | sed 's|^|stamp |')
  else
    echo "stamps folder $stamps absent"
  fi
  (cd "$root" && git ls-files -z | xargs -0 -r sha256sum 2>&1 | sed 's|^|tracked |')
  git -C "$root" status --porcelain --untracked-files=all | sed 's|^|status |'
}

# Run make with the given settings, then hash again
# Each run is compared with the hashes from before the first, since a later run with the usual
# settings would write back what an earlier one changed. A make that fails judges nothing.
invocations=0
run() {
  local name=$1
  shift
  invocations=$((invocations + 1))
  echo "stage_inputs: $name, log $out/$name.log"
  if ! make -C "$root" --no-print-directory "$@" ${settings[@]+"${settings[@]}"} > "$out/$name.log" 2>&1; then
    tail -5 "$out/$name.log"
    echo "stage_inputs: FAIL make $name failed"
    status=1
  fi
  snapshot > "$out/$name.after.txt"
  if ! diff "$out/before.txt" "$out/$name.after.txt" > "$out/$name.changed.txt"; then
    sed -n 's/^[<>] //p' "$out/$name.changed.txt" | head -20 | sed "s|^|stage_inputs: changed by $name: |"
    echo "stage_inputs: FAIL make $name wrote or changed $(grep -c '^>' "$out/$name.changed.txt") stamps or tracked files, see $out/$name.changed.txt"
    status=1
  fi
}

echo "stage_inputs: hashing $stamps and the tracked files of $root"
snapshot > "$out/before.txt"

# Parse every stage with other settings
other="$out/other"
run stages -n platform synth floorplan place scan cts route eco final views \
  SPARE_SETTINGS=SPARE_RADIUS=20 ROUTE_SETTINGS=ROUTE_HOLD_MARGIN=12 BACKEND_THREADS=3 'FLOW_DONT_USE=ICG*' \
  FINAL_BUILD="$other/final" VIEWS_BUILD="$other/views" VIEWS_SHIFT_LIMIT=50
run stages_after_none -n scan views BACKEND_AFTER= VIEWS_AFTER= VIEWS_BUILD="$other/views"

# Parse the own checks as make signoff calls them, on another layout
if [ -n "$checks" ]; then
  # shellcheck disable=SC2086
  run own_checks -n BACKEND_AFTER= $checks FINAL_BUILD="$other/final" CHECKS_FINAL="$other/final" \
    VIEWS_BUILD="$other/views" CHECKS_SPARE_USED="$other/used_spares.tsv" MODELS_FINAL="$other/final" \
    ABSTRACT_LEF="$other/views/correlator.lef" ABSTRACT_GDS="$other/views/correlator.gds"
fi

# Run the quick self-tests with other settings
run self_tests eco-route-neighbours-test base-digest-test model-shift-test \
  ECO_BUILD="$other/eco" FINAL_BUILD="$other/final" VIEWS_BUILD="$other/views"

# Check that a stage follows its settings and its inputs' content
# A toy stage of flow/flow.mk in a folder of its own runs with settings a, a, b, b, then with its
# input changed and again as it is.
toy="$out/toy"
mkdir -p "$toy"
echo one > "$toy/input.txt"
cat > "$toy/toy.mk" <<EOF
# Toy stage
BUILD := $toy/build
include $root/flow/flow.mk
toy:
	\$(call flow_stage,toy,$toy/input.txt,$toy/build/toy.out,mkdir -p $toy/build && echo ran > $toy/build/toy.out,\$(TOY_SETTINGS))
EOF
step=0
for expected in "a running" "a up" "b running" "b up" "b running changed" "b up"; do
  set -- $expected
  step=$((step + 1))
  [ "${3:-}" = changed ] && echo two > "$toy/input.txt"
  make --no-print-directory -f "$toy/toy.mk" toy TOY_SETTINGS="TOY_VALUE=$1" > "$toy/step$step.log" 2>&1
  if [ "$2" = running ]; then line="flow: running toy"; else line="flow: toy is up to date"; fi
  if grep -qx "$line" "$toy/step$step.log"; then
    echo "stage_inputs: toy step $step, settings $1${3:+, input changed}: $line"
  else
    cat "$toy/step$step.log"
    echo "stage_inputs: FAIL toy step $step, settings $1${3:+, input changed}: no '$line'"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "stage_inputs: FAIL"
  exit 1
fi
echo "stage_inputs: pass, $invocations make runs with other settings left $stamps and the tracked files as they were"
