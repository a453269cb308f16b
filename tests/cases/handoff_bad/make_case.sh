#!/bin/sh
# Writes a renamed set whose LEF is the original under the new name; the name check must fail on it.
set -eu
original=$1
renamed=$2
out=$3
old=$4
new=$5
mkdir -p "$out"
for view in "$renamed/$new".* "$renamed/$new"_*; do
  ln -sf "$(realpath "$view")" "$out/$(basename "$view")"
done
rm -f "$out/$new.lef"
cp "$original/$old.lef" "$out/$new.lef"
if cmp -s "$out/$new.lef" "$renamed/$new.lef"; then
  echo "the rename left $old.lef unchanged" >&2
  exit 1
fi
