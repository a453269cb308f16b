#!/bin/sh
# Writes a copy of the netlist with one chain broken (MODE bypass or enable) into the folder given.
set -eu
netlist=$1
chains=$2
out=$3
mode=$4
mkdir -p "$out"
python3 "$(dirname "$0")/break_chain.py" "$netlist" "$chains" "$out/6_final.v" "$mode"
if cmp -s "$netlist" "$out/6_final.v"; then
  echo "netlist unchanged" >&2
  exit 1
fi
