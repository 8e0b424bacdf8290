#!/usr/bin/env bash
# ============================================================================
# leaf_open_bad.sh    Workload counts with one leaf gate over its region
# ============================================================================
set -euo pipefail

counts=$1
faulty=$2

# The first leaf gate passes one edge more than clk_core has cycles, which
# no region's open count can reach.
cycles=$(sed -n 's/^cycles clk_core \([0-9]*\)$/\1/p' "$counts")
if [ -z "$cycles" ]; then
  echo "FAIL   leaf_open_bad  no clk_core cycle count in $counts"
  exit 1
fi
sed -E "0,/^leaf [0-9]+ [0-9]+$/ s/^(leaf [0-9]+) [0-9]+$/\1 $((cycles + 1))/" "$counts" > "$faulty"

changed=$(diff "$counts" "$faulty" | grep -c "^>" || true)
if [ "$changed" -ne 1 ]; then
  echo "FAIL   leaf_open_bad  expected one changed line in $faulty, found $changed"
  exit 1
fi
