#!/bin/sh
# Writes a copy of the functional constraints with the clock period cut to 400 ps, well below the
# enable paths of the clock gates; the gating setup check must fail.
set -eu
sdc=$1
out=$2
mkdir -p "$out"
sed -e "s/^\(create_clock -name clk -period\) [0-9.]*/\1 400/" "$sdc" > "$out/txdpd_func.sdc"
if ! grep -q "^create_clock -name clk -period 400 " "$out/txdpd_func.sdc"; then
  echo "no clock period found in $sdc" >&2
  exit 1
fi
