#!/bin/sh
# Writes a copy of an RTL folder with one fault in a unit whose size follows M: make_case.sh RTL OUT FAULT
set -eu
source=$1
out=$2
fault=$3

rm -rf "$out"
mkdir -p "$out"
cp -r "$source"/*.v "$source"/macros "$out"/

case $fault in
  coef_dc_address)
    file=coef.v
    script='/dc_stage\[31:0\] <=/ s/(N-1)/(N-2)/g' ;;
  taps_dropped)
    file=taps.v
    script='s/for (tap = 1; tap < M; tap = tap + 1) begin : g_tap/for (tap = 1; tap < M - 1; tap = tap + 1) begin : g_tap/' ;;
  filter_pairs)
    file=filter.v
    script='s/localparam PAIRS = (M + 1) \/ 2;/localparam PAIRS = M \/ 2;/' ;;
  est_vec_taps)
    file=est_vec.v
    script='s/for (tap = 1; tap < M; tap = tap + 1) begin/for (tap = 1; tap < M - 1; tap = tap + 1) begin/' ;;
  lane_rounding)
    file=est_lane.v
    script='s/ROUND_SHIFT = (ROLE == 0) ? 18 : 16;/ROUND_SHIFT = (ROLE == 0) ? 17 : 16;/' ;;
  *)
    echo "unknown fault $fault" >&2
    exit 1 ;;
esac

sed "$script" "$source/$file" > "$out/$file"
if cmp -s "$source/$file" "$out/$file"; then
  echo "fault $fault: no change made to $file" >&2
  exit 1
fi
diff "$source/$file" "$out/$file" || true
