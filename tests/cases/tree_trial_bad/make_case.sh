#!/bin/sh
# Writes a DEF after the tree in which one register's clock pin sits on the clock port's net, ahead of
# the whole tree; the trial's skew line must fail.
set -eu
layout=$1
out=$2
mkdir -p "$out"
python3 "$(dirname "$0")/move_to_root.py" "$layout" "$out/3_cts.def"
