#!/bin/sh
# Writes a placed DEF with one covariance bank turned to face the core edge (FN to N), and a copy of
# the chain list, into the folder given; the floorplan check must fail on macro_orientation.
set -eu
layout=$1
chains=$2
out=$3
mkdir -p "$out"
awk '!done && / fakeram7_64x28 / && / FN ;$/ { sub(/ FN ;$/, " N ;"); done = 1 } { print }' "$layout" > "$out/2_place.def"
if cmp -s "$layout" "$out/2_place.def"; then
  echo "no bank facing east found in $layout" >&2
  exit 1
fi
cp "$chains" "$out/scan_chains.txt"
