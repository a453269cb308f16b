#!/bin/sh
# Writes a copy of the RTL whose readback engine has lost the reset of current_valid into the folder given.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$1
rm -rf "$out"
mkdir -p "$out"
cp "$root"/rtl/*.v "$out"/
awk '!done && /current_valid <= 1.b0;/ { done = 1; next } { print }' "$root/rtl/regs.v" > "$out/regs.v"
if cmp -s "$root/rtl/regs.v" "$out/regs.v"; then
  echo "no reset of current_valid found in rtl/regs.v" >&2
  exit 1
fi
