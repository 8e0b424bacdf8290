#!/usr/bin/env bash
# ============================================================================
# prove_units.sh    Formal proof of one unit against release 1.4
# ============================================================================

# Each gated flop is rewritten into a flop on the gate's input clock that
# loads when GATE | SCE is high, which is sound because the kit cell's latch
# is transparent while CLK is low and GCLK is CLK and the latch, so GCLK
# rises exactly at the CLK edges before which GATE | SCE was high (every
# enable comes from flops on that clock and is timed by sign-off). scan_en
# is held at 0 (function mode), and flops without a reset start at 0 in both
# designs.
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tests/equiv/units/prove_units.sh UNIT WORK_FOLDER [PATCH]"
  echo "FAIL   unit_proof  wrong arguments"
  exit 2
fi
unit=$1
work=$(realpath -m "$2")
patch_file=${3:+$(realpath -m "$3")}
here=$(realpath "$(dirname "$0")")
release=b9ccf8a
name=$unit${patch_file:+ $(basename "$patch_file" .patch)}
cd "$here/../../.."

fail() {
  echo "FAIL   unit_proof  $name: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Release 1.4 and release 2.0 copies of the RTL
# ----------------------------------------------------------------------------

for tool in sby yosys yosys-abc yices-smt2 python3 git patch; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$here/$unit.sby" ] || fail "no proof $here/$unit.sby"
git cat-file -e "$release^{commit}" 2> /dev/null || fail "commit $release of release 1.4 is not in this repository"
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
git archive "$release" rtl | tar -x -C "$work/gold" || fail "cannot extract rtl/ of $release"
cp -r rtl "$work/gate/"
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  patch -s -p1 -d "$work/gate" --batch --forward --no-backup-if-mismatch < "$patch_file" \
    || fail "$patch_file does not apply to rtl/"
  diff -r -q rtl "$work/gate/rtl" > /dev/null && fail "$patch_file changes nothing"
fi
cp "$here"/*.sv "$here"/*.v "$here"/*.py "$here/$unit.sby" "$work/"
cp tests/mutants/read_models.v "$work/"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

start=$(date +%s)
( cd "$work" && sby -f "$unit.sby" ) > "$work/sby.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))
status=$(cat "$work/$unit/status" 2> /dev/null || echo "NONE")
grep -E "summary|DONE" "$work/sby.log" | sed -E "s/^SBY +[0-9:]+ //" || true
failed=$(grep -o -m 1 "failed assertion [^ ]*" "$work/sby.log" | sed 's/failed assertion //' || true)
case $failed in
  "")          reason="differs from release 1.4 or fails a check" ;;
  *_witness_*) reason="differs from release 1.4 at a port" ;;
  *)           reason="fails the check ${failed##*.}" ;;
esac
case $status in
  PASS*) echo "PASS   unit_proof  $name: equal to release 1.4 at every port from reset, $seconds s" ;;
  FAIL*) fail "$reason, $seconds s, see $work/$unit" ;;
  *)     fail "status ${status%% *} after $seconds s, see $work/sby.log" ;;
esac
