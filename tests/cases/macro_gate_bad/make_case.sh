#!/bin/sh
# Writes a layout DEF in which the first macro's clock pin is taken off its gate and put on the gate's
# own clock net, so the gate is bypassed; the macro gate check must fail.
set -eu
layout=$1
out=$2
mkdir -p "$out"
python3 "$(dirname "$0")/bypass_gate.py" "$layout" "$out/6_final.def"
