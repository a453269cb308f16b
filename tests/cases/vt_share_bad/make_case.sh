#!/bin/sh
# Writes a routed DEF in which every RVT standard cell is swapped for its SLVT twin, which has the same
# footprint and pins; the SLVT count must fail.
set -eu
layout=$1
out=$2
mkdir -p "$out"
sed -e '/^COMPONENTS/,/^END COMPONENTS/ s/\(_ASAP7_75t\)_R /\1_SL /' "$layout" > "$out/6_final.def"
if cmp -s "$layout" "$out/6_final.def"; then
  echo "no RVT cell found in $layout" >&2
  exit 1
fi
