#!/bin/sh
# Writes a sign-off output folder whose instance table has lost its switching_w column; the power
# split must fail on its inputs.
set -eu
run=$1
out=$2
mkdir -p "$out/power"
cp "$run/report.json" "$out/report.json"
column=$(head -n 1 "$run/power/instances.tsv" | tr '\t' '\n' | grep -nx switching_w | cut -d: -f1)
if [ -z "$column" ]; then
  echo "no switching_w column in $run/power/instances.tsv" >&2
  exit 1
fi
cut -f "$column" --complement "$run/power/instances.tsv" > "$out/power/instances.tsv"
