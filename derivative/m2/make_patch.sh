#!/bin/bash
# run from the repository root
set -euo pipefail

work=build/rnc_chip_4lane_m2/work
patch_file=derivative/m2/rnc_chip_4lane_m2.patch

# diff gives 1 when the trees differ and 2 on trouble
status=0
(cd "$work" && LC_ALL=C diff -ruN base new) > "$patch_file.new" || status=$?
if [ "$status" -gt 1 ]; then
  rm -f "$patch_file.new"
  echo "make_patch: diff of $work/base and $work/new failed" >&2
  exit 1
fi
if grep -q '^Binary files ' "$patch_file.new"; then
  grep '^Binary files ' "$patch_file.new" >&2
  rm -f "$patch_file.new"
  echo "make_patch: binary files differ, which patch cannot carry" >&2
  exit 1
fi

# headers as in the derivative's patch: old/ and new/, no time stamps
awk '
  /^diff -ruN base\// { sub(/^diff -ruN base\//, "diff -ruN old/"); header = 2; print; next }
  header > 0 && /^--- base\// { sub(/^--- base\//, "--- old/"); sub(/\t.*/, ""); header--; print; next }
  header > 0 && /^\+\+\+ new\// { sub(/\t.*/, ""); header--; print; next }
  { header = 0; print }
' "$patch_file.new" > "$patch_file"
rm -f "$patch_file.new"

# the patch must turn base into new exactly. An empty folder carries no
# patch text, so -N lets one stand in new alone.
check=$(mktemp -d)
trap 'rm -rf "$check"' EXIT
cp -r "$work/base" "$check/tree"
patch -p1 --no-backup-if-mismatch -s -d "$check/tree" < "$patch_file"
if ! diff -rN "$check/tree" "$work/new" > "$check/diff"; then
  cat "$check/diff" >&2
  echo "make_patch: the patch does not rebuild $work/new from $work/base" >&2
  exit 1
fi
echo "$patch_file: $(grep -c '^diff -ruN ' "$patch_file") files, applies to $work/base and gives $work/new"
