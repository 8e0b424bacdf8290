#!/usr/bin/env bash
# ============================================================================
# nested_leaf_gate.sh    RTL copy with one leaf gate behind another
# ============================================================================
set -euo pipefail

root=$1
copy=$2

rm -rf "$copy"
mkdir -p "$copy"
cp -r "$root/design.json" "$root/rtl" "$root/tb" "$copy/"

# The carrier start's low Q sum gate takes the high Q sum gate's output as
# its clock, so it sits below no regional gate and has no region.
file=$copy/rtl/carrier_start.sv
sed -E -i '/leaf_clock_gate u_sum_low_q_gate/,/\);/ s/\.clk( +)\(clk\)/.clk\1(sum_high_q_clock)/' "$file"

changed=$(diff "$root/rtl/carrier_start.sv" "$file" | grep -c "^>" || true)
if [ "$changed" -ne 1 ]; then
  echo "FAIL   nested_leaf_gate  expected one changed line in $file, found $changed"
  exit 1
fi
