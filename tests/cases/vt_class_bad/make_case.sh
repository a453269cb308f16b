#!/bin/sh
# Writes a routed DEF in which the first LVT flop is swapped for its RVT twin, which has the same
# footprint and pins; the flop line of the threshold count by class must fail.
set -eu
layout=$1
out=$2
mkdir -p "$out"
awk '
  /^COMPONENTS/ { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && !swapped && $1 == "-" && $3 ~ /^(DFF|SDF).*_ASAP7_75t_L$/ {
    sub(/_ASAP7_75t_L /, "_ASAP7_75t_R ")
    swapped = 1
    print "flop swapped to RVT: " $2 > "/dev/stderr"
  }
  { print }
  END { if (!swapped) exit 1 }
' "$layout" > "$out/6_final.def"
