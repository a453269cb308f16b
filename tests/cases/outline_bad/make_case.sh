#!/bin/sh
# Writes a placed DEF whose top twenty rows are gone, so that its core is no longer the one derived from
# the netlist, and a copy of the chain list, into the folder given; the floorplan check must fail on
# core_aspect and start_utilization.
set -eu
layout=$1
chains=$2
out=$3
mkdir -p "$out"
top=$(awk '/^ROW / { if ($5 > top) top = $5 } END { print top + 0 }' "$layout")
pitch=$(awk '/^ROW / { print $5; n++ } n == 2 { exit }' "$layout" | awk 'NR == 1 { a = $1 } NR == 2 { print ($1 > a ? $1 - a : a - $1) }')
if [ "$top" -eq 0 ] || [ -z "$pitch" ] || [ "$pitch" -eq 0 ]; then
  echo "no rows found in $layout" >&2
  exit 1
fi
awk -v limit=$((top - 19 * pitch)) '/^ROW / && $5 >= limit { next } { print }' "$layout" > "$out/2_place.def"
cp "$chains" "$out/scan_chains.txt"
