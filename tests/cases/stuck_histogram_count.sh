#!/usr/bin/env bash
# ============================================================================
# stuck_histogram_count.sh    Netlist with one histogram count bit stuck low
# ============================================================================
set -euo pipefail

netlist=$1
faulty=$2

# Tie the D pin of the merged-count flop hold_count[0] to 0. The lockstep
# check must report a mismatch once a classification reaches the ports.
flop='sg13g2_dfrbpq_1 \\u_classifier\.u_histogram_update\.hold_count\[0\]\$'
sed -E "/$flop/,/\);/ s/\.D\([^)]*\)/.D(1'b0)/" "$netlist" > "$faulty"

changed=$(diff "$netlist" "$faulty" | grep -c "^>" || true)
if [ "$changed" -ne 1 ]; then
  echo "FAIL   stuck_histogram_count  expected one changed line in $faulty, found $changed"
  exit 1
fi
