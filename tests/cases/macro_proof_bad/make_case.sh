#!/bin/sh
# Writes broken copies of the level's clock gate wrapper (MODE gate) or of both macro models (MODE read
# or write) from the RTL folder given into the output folder.
set -eu
mode=$1
rtl=$2
out=$3
mkdir -p "$out"

case $mode in
  gate)
    sed -e 's/^\( *\.ENA *\)(enable)/\1(!enable)/' "$rtl/macro_clock_gate.v" > "$out/macro_clock_gate.v"
    changed=$(grep -c '(!enable)' "$out/macro_clock_gate.v" || true)
    ;;
  read)
    for model in fakeram7_64x28 fakeram7_256x32; do
      sed -e 's/^\( *\)if (ce_in) begin$/\1if (ce_in || !we_in) begin/' "$rtl/macros/$model.v" > "$out/$model.v"
    done
    changed=$(cat "$out"/fakeram7_*.v | grep -c 'ce_in || !we_in' || true)
    ;;
  write)
    for model in fakeram7_64x28 fakeram7_256x32; do
      sed -e '/^ *always @(posedge clk) begin$/a\    if (!ce_in \&\& we_in \&\& \&addr_in) memory[addr_in] <= wd_in;' \
        "$rtl/macros/$model.v" > "$out/$model.v"
    done
    changed=$(cat "$out"/fakeram7_*.v | grep -c '!ce_in && we_in && &addr_in' || true)
    ;;
  *)
    echo "unknown mode $mode" >&2
    exit 1
    ;;
esac

# one edit per file
expected=2
if [ "$mode" = gate ]; then
  expected=1
fi
if [ "$changed" -ne "$expected" ]; then
  echo "$mode: $changed edits in $out, $expected expected" >&2
  exit 1
fi
