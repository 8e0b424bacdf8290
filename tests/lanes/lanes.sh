#!/usr/bin/env bash
# ============================================================================
# lanes.sh    Seed packet and tap bank map at one and three lanes
# ============================================================================
set -uo pipefail

usage() {
  echo "usage: [RTL=FOLDER] tests/lanes/lanes.sh [--bad] BUILD_FOLDER"
  echo "FAIL   lanes wrong arguments"
  exit 2
}

bad=0
positional=()
while [ $# -gt 0 ]; do
  case $1 in
    --bad) bad=1; shift ;;
    -*)    usage ;;
    *)     positional+=("$1"); shift ;;
  esac
done
[ ${#positional[@]} -eq 1 ] || usage
work=$(realpath -m "${positional[0]}")
rtl=${RTL:+$(realpath -m "$RTL")}

threads=${THREADS:-4}
build_limit=${BUILD_LIMIT:-420}
run_limit=${RUN_LIMIT:-300}

fail() {
  echo "FAIL   lanes $*"
  exit 1
}

cd "$(dirname "$0")/../.." || fail "no repository root"
root=$(pwd)
rtl=${rtl:-$root/rtl}
case $work/ in
  "$root"/rtl/* | "$root"/tests/* | "$root"/tb/*) fail "the build folder $work lies in the source tree" ;;
esac
mkdir -p "$work" || fail "cannot make $work"
[ -d "$rtl" ] || fail "no RTL folder $rtl"

command -v verilator > /dev/null || fail "no verilator on the path"
command -v yosys > /dev/null || fail "no yosys on the path"

list_of() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' "$1" "$2"
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# The bad input is the seed port addressing its bank with the low lane bit
# only, applied to a copy of the RTL.
if [ $bad -eq 1 ]; then
  command -v patch > /dev/null || fail "no patch on the path"
  patch_file=$root/tests/lanes/bad/seed_lane_bit.patch
  [ -s "$patch_file" ] || fail "missing $patch_file"
  rm -rf "$work/bad"
  mkdir -p "$work/bad"
  cp -r "$rtl" "$work/bad/rtl" || fail "cannot copy $rtl"
  patch -p1 -d "$work/bad" < "$patch_file" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; fail "$patch_file does not apply to $rtl"; }
  rtl=$work/bad/rtl
  echo "bad input $patch_file applied to a copy of the RTL"
fi

design_files=""
for file in $(list_of design.json files); do
  [ -s "$rtl/${file#rtl/}" ] || fail "missing $rtl/${file#rtl/}"
  design_files="$design_files $rtl/${file#rtl/}"
done

# ----------------------------------------------------------------------------
# Cell and macro models
# ----------------------------------------------------------------------------

# The clock mux cell is taken from its Liberty function, and the clock gate
# from the latch model of the scan simulation.
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -l "$work/cells.log" \
  -p "read_liberty -ignore_miss_func $cell_lib; select sg13g2_mux2_2; write_verilog -noattr -selected $work/cells.v" \
  > /dev/null || fail "Yosys could not read $cell_lib"
grep -q '^module sg13g2_mux2_2(' "$work/cells.v" || fail "no clock mux model in $work/cells.v"

models="tests/scan/sg13g2_slgcp_1.v $work/cells.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(list_of design.json macros); do
  models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
for model in $models; do
  [ -s "$model" ] || fail "missing model $model"
done

# ----------------------------------------------------------------------------
# Build and run at each lane count
# ----------------------------------------------------------------------------

failed=0
for lanes in 3 1; do
  obj=$work/lanes_$lanes

  start=$(date +%s)
  rm -rf "$obj"
  # shellcheck disable=SC2086
  timeout "$build_limit" verilator --binary --timing -j "$threads" --build-jobs "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-initial 0 --x-assign 0 +define+FUNCTIONAL \
    -GLANES="$lanes" --top-module lanes_tb --Mdir "$obj" -o lanes_tb \
    tests/lanes/lanes_tb.sv $design_files $models \
    > "$work/build_$lanes.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "FAIL   lanes $lanes build: ran past $build_limit s"
    failed=1
    continue
  elif [ $status -ne 0 ] || [ ! -x "$obj/lanes_tb" ]; then
    grep -E '%Error' "$work/build_$lanes.log" | head -n 20
    echo "FAIL   lanes $lanes build: see $work/build_$lanes.log"
    failed=1
    continue
  fi
  echo "lanes $lanes build time $(( $(date +%s) - start )) s"

  start=$(date +%s)
  timeout "$run_limit" "$obj/lanes_tb" +verilator+rand+reset+0 > "$work/run_$lanes.log" 2>&1
  status=$?
  cat "$work/run_$lanes.log"
  echo "lanes $lanes run time $(( $(date +%s) - start )) s"
  if [ $status -eq 124 ]; then
    echo "FAIL   lanes $lanes run: time-out after $run_limit s"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q "^lanes $lanes end: " "$work/run_$lanes.log"; then
    echo "FAIL   lanes $lanes run: ended without its summary (exit status $status)"
    failed=1
  elif grep -q '^FAIL' "$work/run_$lanes.log" || ! grep -q '^PASS' "$work/run_$lanes.log"; then
    failed=1
  fi
done

[ $failed -eq 0 ] || fail "at least one item failed"
echo "PASS   lanes"
