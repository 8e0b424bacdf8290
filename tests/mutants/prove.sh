#!/usr/bin/env bash
# ============================================================================
# prove.sh    Formal proof of one RTL mutant against the RTL
# ============================================================================
set -euo pipefail

proof=$1
patch_file=$2
work=$3
here=$(dirname "$0")
name=$(basename "$patch_file" .patch)

fail() {
  echo "FAIL   mutant_proof  $proof $name: $1"
  exit 1
}

# Original and mutated copies of the RTL
for tool in sby yosys yosys-abc patch; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$here/$proof.sby" ] || fail "no proof $here/$proof.sby"
[ -f "$patch_file" ] || fail "no patch $patch_file"
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
cp -r rtl "$work/gold/"
cp -r rtl "$work/gate/"
patch -s -p1 -d "$work/gate" --batch --forward --no-backup-if-mismatch < "$patch_file" \
  || fail "$patch_file does not apply to rtl/"
diff -r -q "$work/gold/rtl" "$work/gate/rtl" > /dev/null && fail "$patch_file changes nothing"
cp "$here"/*.v "$here"/*.sv "$here/$proof.sby" "$work/"

# Proof
( cd "$work" && sby -f "$proof.sby" ) > "$work/sby.log" 2>&1 || true
status=$(cat "$work/$proof/status" 2>/dev/null || echo "NONE")
grep -E "summary|DONE" "$work/sby.log" | sed 's/^SBY [0-9:]* //' || true
case $status in
  PASS*) echo "PASS   mutant_proof  $proof $name: proved from reset" ;;
  *)     fail "status ${status%% *}, see $work/sby.log" ;;
esac
