#!/bin/sh
# Writes a routed DEF in which the clock pin of the first capture macro hangs on the clock root net, as
# a tree builder's separate macro tree would clock it; the clock report must fail on skew.
set -eu
layout=$1
out=$2
mkdir -p "$out"
awk -v pin=' ( u_capture.g_macro\\[0\\].u_sram.u_macro clk )' '
  /^ *- clk \( PIN clk \)/ && !moved { sub(/\( PIN clk \)/, "( PIN clk )" pin); moved = 1; print; next }
  index($0, pin) && !taken { at = index($0, pin); $0 = substr($0, 1, at - 1) substr($0, at + length(pin)); taken = 1 }
  { print }
  END { if (!moved || !taken) exit 1 }
' "$layout" > "$out/6_final.def"
