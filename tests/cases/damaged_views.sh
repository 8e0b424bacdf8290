#!/usr/bin/env bash
# ============================================================================
# damaged_views.sh    Hand-off views with one fault in each kind
# ============================================================================
set -euo pipefail

views=$1
damaged=$2
design=ebro_acq
slow=slow_1p08V_125C
typ=typ_1p20V_25C

rm -rf "$damaged"
mkdir -p "$damaged"
for view in "$views"/*; do
  ln -s "$(realpath "$view")" "$damaged/$(basename "$view")"
done
for view in $design.lef $design.func.sdc ${design}_$slow.lib ${design}_$typ.lib ${design}_$slow.spef; do
  rm "$damaged/$view"
done

# Abstract: the first pin on Metal4 and an obstruction on TopMetal2
sed -e '0,/LAYER Metal2 ;/s//LAYER Metal4 ;/' \
    -e 's/^  OBS$/  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;/' \
    "$views/$design.lef" > "$damaged/$design.lef"

# Liberty: the slow model ends halfway
lines=$(wc -l < "$views/${design}_$slow.lib")
head -n $((lines / 2)) "$views/${design}_$slow.lib" > "$damaged/${design}_$slow.lib"

# Liberty: the typical model with VDD and VSS as plain inputs
sed -e '/voltage_map/d' \
    -e 's/pg_pin(\("[A-Z]*"\))/pin(\1)/' \
    -e 's/voltage_name : .*;/direction : input;/' \
    -e 's/pg_type : .*;/capacitance : 0.0000;/' \
    "$views/${design}_$typ.lib" > "$damaged/${design}_$typ.lib"

# SDC: a sourced file
{ cat "$views/$design.func.sdc"; echo "source constraints/$design.common.sdc"; } > "$damaged/$design.func.sdc"

# SPEF: another design's name and the first net without parasitics
sed '2s/^\*DESIGN .*/*DESIGN "ebro_acq_top"/' "$views/${design}_$slow.spef" |
  awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
  > "$damaged/${design}_$slow.spef"

for view in $design.lef ${design}_$typ.lib ${design}_$slow.spef; do
  if cmp -s "$views/$view" "$damaged/$view"; then
    echo "FAIL   damaged_views  $view was not changed"
    exit 1
  fi
done
