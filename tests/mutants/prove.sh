#!/usr/bin/env bash
# ============================================================================
# prove.sh    Formal proof of one RTL mutant against the RTL
# ============================================================================
#
# Where a proof holds leaf clock gates, both copies go through the unit
# proofs' gate_enables.py, which puts each gated flop on the gate's input
# clock, loading when GATE | SCE is high, with scan_en held at 0. The kit
# cell passes exactly those edges while its enable meets the gating setup
# and hold that sign-off times, whereas a gated clock read as the proof's
# one clock would load the flop in every cycle.
set -euo pipefail

# A proof that cannot run prints ERROR, never FAIL, so that a bad input
# which no longer applies is not taken as detected.
error() {
  echo "ERROR  mutant_proof  ${proof:-} ${name:-}: $1"
  exit 2
}

if [ $# -ne 3 ]; then
  error "usage: tests/mutants/prove.sh PROOF PATCH WORK_FOLDER"
fi
proof=$1
patch_file=$2
work=$3
here=$(dirname "$0")
units=$here/../equiv/units
name=$(basename "$patch_file" .patch)

# ----------------------------------------------------------------------------
# Original and mutated copies of the RTL
# ----------------------------------------------------------------------------

for tool in sby yosys yosys-abc python3 patch; do
  command -v "$tool" > /dev/null || error "$tool is not installed"
done
[ -d rtl ] || error "no rtl/ here, run from the project root"
[ -f "$here/$proof.sby" ] || error "no proof $here/$proof.sby"
[ -f "$patch_file" ] || error "no patch $patch_file"
[ -f "$units/gate_enables.py" ] || error "no gate model $units/gate_enables.py"
[ -f "$units/clock_gate_cell.v" ] || error "no gate cell $units/clock_gate_cell.v"
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
cp -r rtl "$work/gold/"
cp -r rtl "$work/gate/"
patch -s -p1 -d "$work/gate" --batch --forward --no-backup-if-mismatch < "$patch_file" \
  || error "$patch_file does not apply to rtl/"
diff -r -q "$work/gold/rtl" "$work/gate/rtl" > /dev/null && error "$patch_file changes nothing"
cp "$here"/*.v "$here"/*.sv "$here/$proof.sby" "$work/"
cp "$units/gate_enables.py" "$units/clock_gate_cell.v" "$work/"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

start=$(date +%s)
( cd "$work" && sby -f "$proof.sby" ) > "$work/sby.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))
status=$(cat "$work/$proof/status" 2> /dev/null || echo "NONE")
grep -E "summary|DONE" "$work/sby.log" | sed -E "s/^SBY +[0-9:]+ //" || true
case $status in
  PASS*) echo "PASS   mutant_proof  $proof $name: proved from reset, $seconds s" ;;
  FAIL*) echo "FAIL   mutant_proof  $proof $name: counterexample after $seconds s, see $work/$proof"
         exit 1 ;;
  *)     error "status ${status%% *} after $seconds s, see $work/sby.log" ;;
esac
