#!/usr/bin/env bash
# Patched sources of a release

set -euo pipefail

root=.
patch_file=
out=
prefix=
while [ $# -gt 0 ]; do
  case "$1" in
    --root) root=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --prefix) prefix=$2; shift 2 ;;
    *) echo "usage: $0 [--root DIR] --patch FILE --out DIR [--prefix PATH]" >&2; exit 2 ;;
  esac
done
if [ -z "$patch_file" ] || [ -z "$out" ]; then
  echo "usage: $0 [--root DIR] --patch FILE --out DIR [--prefix PATH]" >&2
  exit 2
fi
# The copy's design.json names its files by their path from the project root
prefix=${prefix:-$out}
patch_path=$(realpath "$patch_file")

# copy the frozen sources
echo "eco-sources: copying rtl, model, tb and design.json of $root into $out"
rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$root/model" "$root/tb" "$root/design.json" "$out/"

# apply the patch, exactly where it was made
echo "eco-sources: applying $patch_file"
if ! log=$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d "$out" -i "$patch_path" 2>&1); then
  echo "$log"
  echo "eco-sources: FAIL $patch_file does not apply cleanly to the sources of $root"
  exit 1
fi
echo "$log"
# An offset means that the frozen sources have moved since the patch was made.
if grep -q "offset\|fuzz" <<< "$log"; then
  echo "eco-sources: FAIL $patch_file applies only at moved lines; make it again on the frozen sources"
  exit 1
fi

# point design.json at the patched copies
jq --arg prefix "$prefix" \
  'walk(if type == "string" and test("^(rtl|model|tb)/") then $prefix + "/" + . else . end)' \
  "$out/design.json" > "$out/design.json.new"
mv "$out/design.json.new" "$out/design.json"

# check that every file it names is in the copy
missing=0
named=0
while read -r name; do
  named=$((named + 1))
  if [ ! -f "$name" ]; then
    echo "eco-sources: FAIL $out/design.json names $name, which the copy lacks"
    missing=1
  fi
done < <(jq -r --arg prefix "$prefix/" '.. | strings | select(startswith($prefix))' "$out/design.json")
if [ "$missing" -ne 0 ]; then
  exit 1
fi
echo "eco-sources: $out/design.json names $named patched files"
