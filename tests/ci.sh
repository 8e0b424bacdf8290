#!/usr/bin/env bash
# ============================================================================
# ci.sh    Test command's steps, side by side
# ============================================================================
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: tests/ci.sh BUILD_FOLDER CHECK_DB"
  exit 2
fi
build=$1
database=$2
netlist=$build/1_synth.v
make=${MAKE:-make}
cd "$(dirname "$0")/.."

# Threads on the 15-core CI machine. The flow always takes 8, so that its
# databases repeat exactly. The function checks share no file with the flow.
function_cores=7
flow_threads=8
side_threads=2

logs=$build/ci
mkdir -p "$logs"
rm -f "$logs"/*.log

declare -A name_of started status elapsed
running=()

start() {
  local name=$1
  shift
  started[$name]=$(date +%s)
  "$@" > "$logs/$name.log" 2>&1 &
  name_of[$!]=$name
  running+=("$!")
  echo "started  $name: $*"
}

# ----------------------------------------------------------------------------
# Function checks and model
# ----------------------------------------------------------------------------

start function signoff run signoff/ebro_acq.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_function -j "$function_cores"
start model python3 -m pytest -q tests/test_model.py

# ----------------------------------------------------------------------------
# Flow through global placement
# ----------------------------------------------------------------------------

# Steps after synthesis and after placement name their input with -o, so
# that their own make leaves the stage keys alone while the flow runs.
start synthesis "$make" THREADS=$flow_threads synth

after_synthesis() {
  start lockstep "$make" -o "$netlist" THREADS=$side_threads equiv-sim
  start lanes "$make" -k THREADS=$side_threads lanes lanes-bad
  start placement "$make" THREADS=$flow_threads global
}

after_placement() {
  start early "$make" -o "$database" THREADS=$side_threads early
  start checks "$make" -k -o "$database" THREADS=$side_threads \
    ci-flow check-flow-bad check-floorplan-bad trunk-widths-bad
}

# ----------------------------------------------------------------------------
# Results as each step ends
# ----------------------------------------------------------------------------

while [ ${#running[@]} -gt 0 ]; do
  wait -n -p finished "${running[@]}"
  result=$?
  name=${name_of[$finished]}
  status[$name]=$result
  elapsed[$name]=$(( $(date +%s) - started[$name] ))
  remaining=()
  for pid in "${running[@]}"; do
    [ "$pid" != "$finished" ] && remaining+=("$pid")
  done
  running=("${remaining[@]}")

  echo
  echo "==== $name, $logs/$name.log"
  cat "$logs/$name.log"
  if [ "$result" -eq 0 ]; then
    echo "==== $name: passed, ${elapsed[$name]} s"
    case $name in
      synthesis) after_synthesis ;;
      placement) after_placement ;;
    esac
  else
    echo "==== $name: FAILED with exit status $result, ${elapsed[$name]} s"
  fi
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

failed=0
echo
printf "%-10s %-8s %8s\n" step result seconds
for name in function model synthesis lockstep lanes placement early checks; do
  if [ -z "${status[$name]:-}" ]; then
    printf "%-10s %-8s %8s\n" "$name" "not run" -
    failed=1
  elif [ "${status[$name]}" -ne 0 ]; then
    printf "%-10s %-8s %8d\n" "$name" FAIL "${elapsed[$name]}"
    failed=1
  else
    printf "%-10s %-8s %8d\n" "$name" PASS "${elapsed[$name]}"
  fi
done
if [ $failed -ne 0 ]; then
  echo "ci: FAIL"
  exit 1
fi
echo "ci: PASS"
