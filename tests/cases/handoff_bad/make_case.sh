#!/bin/sh
# Writes a renamed set with one view spoilt; the name check must fail on it.
#   lef       the original LEF under the new name
#   odb       the original database under the new name
#   moved     the renamed database with one cell a site to the right
#   unmarked  the renamed database without the dont-touch marks of its instances
# The last two run the layout tool by the command in LAYOUT_TOOL.
set -eu
original=$1
renamed=$2
out=$3
old=$4
new=$5
fault=${6:-lef}
mkdir -p "$out"
for view in "$renamed/$new".* "$renamed/$new"_*; do
  ln -sf "$(realpath "$view")" "$out/$(basename "$view")"
done

case $fault in
  lef|odb)
    view=$fault
    rm -f "$out/$new.$view"
    ln -s "$(realpath "$original/$old.$view")" "$out/$new.$view"
    ;;
  moved|unmarked)
    view=odb
    rm -f "$out/$new.odb"
    SPOIL=$fault SPOIL_FROM="$renamed/$new.odb" SPOIL_TO="$out/$new.odb" \
        $LAYOUT_TOOL "$(dirname "$0")/spoil_database.tcl" > "$out/spoil.log" 2>&1 \
        || { tail -n 20 "$out/spoil.log"; exit 1; }
    grep -E '^(moved|cleared) ' "$out/spoil.log"
    ;;
  *)
    echo "unknown fault $fault" >&2
    exit 1
    ;;
esac

if cmp -s "$out/$new.$view" "$renamed/$new.$view"; then
  echo "the spoilt $new.$view is the same as the renamed one" >&2
  exit 1
fi
