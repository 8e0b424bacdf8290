#!/usr/bin/env bash
# ============================================================================
# no_antenna.sh    Views whose abstract gives one input and one output pin
#                  no antenna values, as the abstract writer leaves them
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

# The antenna lines of the first input pin and of the first output pin
awk '
  /^  PIN / { pin = $2; strip = 0 }
  /^    DIRECTION INPUT ;/ && !input { input = pin; strip = 1 }
  /^    DIRECTION OUTPUT ;/ && !output { output = pin; strip = 1 }
  strip && /^ *ANTENNA/ { next }
  { print }
' "$views/$design.lef" > "$damaged/$design.lef"

if cmp -s "$views/$design.lef" "$damaged/$design.lef"; then
  echo "FAIL   no_antenna  $design.lef was not changed"
  exit 1
fi
