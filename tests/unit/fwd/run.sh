#!/bin/sh
# Builds and runs the forward-path smoke test in Verilator
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/fwd}
rtl=${RTL_DIR:-$root/rtl}
threads=${THREADS:-3}

# another revision's bench copy, its M and its revision (base, eco or metal)
bench=${BENCH:-$here/tb_fwd.sv}
m=${M:-3}
revision=${REVISION:-base}

# EST_FILE stands in for the estimator's top file when given
sources=""
for file in "$rtl"/*.v "$rtl"/macros/*.v; do
  if [ -n "$EST_FILE" ] && [ "$(basename "$file")" = est.v ]; then
    file=$EST_FILE
  fi
  sources="$sources $file"
done

mkdir -p "$build"
echo "forward bench at M = $m on $rtl ($revision), bench $bench"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -GM="$m" -GREVISION="\"$revision\"" \
  --top-module tb_fwd --Mdir "$build/obj" -o tb_fwd -I"$rtl" \
  $sources "$root/tb/cells/ICGx2_ASAP7_75t_L.v" "$bench" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/tb_fwd" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
