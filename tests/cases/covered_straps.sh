#!/usr/bin/env bash
# ============================================================================
# covered_straps.sh    Views whose abstract covers its pins
# ============================================================================
set -euo pipefail

views=$1
damaged=$2
design=ebro_acq

rm -rf "$damaged"
mkdir -p "$damaged"
for view in "$views"/*; do
  ln -s "$(realpath "$view")" "$damaged/$(basename "$view")"
done
rm "$damaged/$design.lef"

# Metal1 to TopMetal1 obstructed over the whole outline, pins and straps
# included, as release 1.1 wrote it
awk '
  /^  SIZE / { width = $2; height = $4 }
  /^  OBS$/ { obstruction = 1 }
  obstruction && /^    LAYER / { skip = 1 }
  obstruction && /^  END$/ {
    split("Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1", layers, " ")
    for (i = 1; i <= 6; i++) {
      print "    LAYER " layers[i] " ;"
      print "     RECT  0 0 " width " " height " ;"
    }
    obstruction = 0; skip = 0
  }
  !skip
' "$views/$design.lef" > "$damaged/$design.lef"

if cmp -s "$views/$design.lef" "$damaged/$design.lef"; then
  echo "FAIL   covered_straps  $design.lef was not changed"
  exit 1
fi
