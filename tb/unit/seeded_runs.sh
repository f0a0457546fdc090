#!/bin/sh
# Usage: seeded_runs.sh NAME BUILD_DIR "RANDOM_START_MODULES"
# Runs the bench NAME_tb listed in BUILD_DIR/files.f for every seed, in Verilator and in
# the four-state simulator, from an unknown and from a random start state.
set -eu
name=$1
build=$2
random_start=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}
tools_mk=${TOOLS_MK:-$root/tools/sim.mk}
top=${name}_tb

# A run passes on exit status 0 with the bench's own PASS line.
check_log() {
  if [ "$2" -ne 0 ] || ! grep -q "^$top: PASS" "$1"; then
    tail -n 20 "$1"
    echo "$name: FAIL ($1)"
    exit 1
  fi
  grep "^$top: PASS" "$1"
}

# VERILATOR
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ps/100fs -j 4 \
  --x-assign unique --x-initial unique -Wno-INITIALDLY -Wno-ZERODLY ${VERILATE_OPTIONS:-} \
  -Mdir "$build/obj" --top-module "$top" -f "$build/files.f" > "$build/verilate.log" 2>&1 \
  || { tail -n 20 "$build/verilate.log"; exit 1; }

for seed in $seeds; do
  # shellcheck disable=SC2086
  "$build/obj/V$top" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 ${RUN_OPTIONS:-} \
    > "$build/verilator_$seed.log" 2>&1 && status=0 || status=$?
  check_log "$build/verilator_$seed.log" "$status"
done

# FOUR-STATE SIMULATOR
# Each seed runs once from unknown state and once from a random state of the named modules.
if ! make -s -n -f "$tools_mk" sim-four-state > /dev/null 2>&1; then
  echo "$name: FAIL ($tools_mk has no sim-four-state target, so the four-state runs did not run)"
  exit 1
fi

for seed in $seeds; do
  make -s -f "$tools_mk" sim-four-state SIM_FILES="$build/files.f" SIM_TOP="$top" \
    SIM_SEED="$seed" SIM_ARGS="+seed=$seed" SIM_RANDOM_START= \
    > "$build/four_state_$seed.log" 2>&1 && status=0 || status=$?
  check_log "$build/four_state_$seed.log" "$status"

  make -s -f "$tools_mk" sim-four-state SIM_FILES="$build/files.f" SIM_TOP="$top" \
    SIM_SEED="$seed" SIM_ARGS="+seed=$seed" SIM_RANDOM_START="$random_start" \
    > "$build/random_start_$seed.log" 2>&1 && status=0 || status=$?
  check_log "$build/random_start_$seed.log" "$status"
done

echo "$name: PASS"
