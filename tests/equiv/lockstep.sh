#!/usr/bin/env bash
# ============================================================================
# lockstep.sh    Lockstep simulation of the RTL against a gate netlist
# ============================================================================
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: tests/equiv/lockstep.sh NETLIST WORK_FOLDER"
  echo "EQUIV FAIL wrong arguments"
  exit 2
fi
netlist=$(realpath -m "$1")
work=$(realpath -m "$2")
mkdir -p "$work"

# Case files are read relative to the repository root.
cd "$(dirname "$0")/../.."

cycles=${CYCLES:-1000000}
seed=${SEED:-1}
cases=${CASES:-c64_workload,b64,a16,a32,c64_retake,noise_only}
threads=${THREADS:-4}
run_limit=${RUN_LIMIT:-900}

fail() {
  echo "EQUIV FAIL $*"
  exit 1
}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
design_json=${DESIGN_JSON:-design.json}
list_of() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' "$design_json" "$1"
}

# ----------------------------------------------------------------------------
# Netlist under a module name of its own
# ----------------------------------------------------------------------------

[ -s "$netlist" ] || fail "no netlist at $netlist"
sed -E 's/^module ebro_acq *\(/module ebro_acq_gate(/' "$netlist" > "$work/gate.v"
[ "$(grep -c '^module ebro_acq_gate(' "$work/gate.v")" -eq 1 ] || fail "no module ebro_acq in $netlist"

# ----------------------------------------------------------------------------
# Cell and macro models
# ----------------------------------------------------------------------------

# Liberty functions give every cell but the latch-based clock gates, whose
# model is hand-written.
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v" \
  > /dev/null || fail "Yosys could not read $cell_lib"
grep -q '^module sg13g2_dfrbpq_1(' "$work/cells.v" || fail "no flop model in $work/cells.v"
if grep -q '^module sg13g2_slgcp_1(' "$work/cells.v"; then
  fail "$work/cells.v already models sg13g2_slgcp_1"
fi

models="tests/scan/sg13g2_slgcp_1.v $work/cells.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(list_of macros); do
  models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
for model in $models; do
  [ -s "$model" ] || fail "missing model $model"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Every flop and memory word of both designs starts at 0.
build_start=$(date +%s)
# shellcheck disable=SC2046,SC2086
verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-initial 0 --x-assign 0 +define+FUNCTIONAL \
  --top-module lockstep_tb --Mdir "$work/obj" -o lockstep_tb \
  tests/equiv/lockstep_tb.sv $(list_of files) "$work/gate.v" $models \
  > "$work/build.log" 2>&1 || { tail -n 30 "$work/build.log"; fail "the testbench does not build"; }
echo "build time $(( $(date +%s) - build_start )) s"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

start=$(date +%s)
timeout "$run_limit" "$work/obj/lockstep_tb" +verilator+seed+"$seed" +cycles="$cycles" +cases="$cases" \
  > "$work/run.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
grep -v "^EQUIV" "$work/run.log" | tail -n 12

if [ $status -eq 124 ]; then
  fail "time-out after $run_limit s"
fi
verdict=$(grep "^EQUIV" "$work/run.log" | tail -n 1)
if [ $status -ne 0 ] || [[ "$verdict" != "EQUIV PASS"* ]]; then
  echo "run time $elapsed s, exit status $status"
  [ -n "$verdict" ] && echo "$verdict" && exit 1
  fail "the simulation ended without a verdict (exit status $status)"
fi
echo "run time $elapsed s, seed $seed"
echo "$verdict"
