#!/usr/bin/env bash
# ============================================================================
# covered_straps.sh    Views whose abstract covers the supply straps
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

# TopMetal1 obstructed over the whole outline, as release 1.1 wrote it
awk '
  /^  SIZE / { width = $2; height = $4 }
  /^  OBS$/ { obstruction = 1 }
  obstruction && /^    LAYER / { skip = ($2 == "TopMetal1") }
  obstruction && /^  END$/ {
    print "    LAYER TopMetal1 ;"
    print "     RECT  0 0 " width " " height " ;"
    obstruction = 0; skip = 0
  }
  !skip
' "$views/$design.lef" > "$damaged/$design.lef"

if cmp -s "$views/$design.lef" "$damaged/$design.lef"; then
  echo "FAIL   covered_straps  $design.lef was not changed"
  exit 1
fi
