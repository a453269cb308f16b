#!/bin/sh
# Builds and runs the forward-path smoke test in Verilator
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/fwd}
rtl=${RTL_DIR:-$root/rtl}

# EST_FILE stands in for the estimator's top file when given
sources=""
for file in "$rtl"/*.v "$rtl"/macros/*.v; do
  if [ -n "$EST_FILE" ] && [ "$(basename "$file")" = est.v ]; then
    file=$EST_FILE
  fi
  sources="$sources $file"
done

mkdir -p "$build"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_fwd --Mdir "$build/obj" -o tb_fwd -I"$rtl" \
  $sources "$root/tb/cells/ICGx2_ASAP7_75t_L.v" "$here/tb_fwd.sv" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/tb_fwd" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
