#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD_DIR:-$root/build/core_reset}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}
rtl=${RTL_DIR:-$root/rtl}
tools_mk=${TOOLS_MK:-$root/tools/sim.mk}
mkdir -p "$build"

{
  echo "$rtl/reset_sync.sv"
  echo "$rtl/port_open.sv"
  echo "$root/tb/models/asap7_cells.sv"
  echo "$root/tb/unit/core_reset_tb.sv"
} > "$build/files.f"

# A run passes on exit status 0 with the bench's own PASS line.
check_log() {
  if [ "$2" -ne 0 ] || ! grep -q "^core_reset_tb: PASS" "$1"; then
    tail -n 20 "$1"
    echo "core_reset: FAIL ($1)"
    exit 1
  fi
  grep "^core_reset_tb: PASS" "$1"
}

# VERILATOR
verilator --binary --timing --timescale 1ps/100fs -j 4 \
  --x-assign unique --x-initial unique -Wno-INITIALDLY -Wno-ZERODLY \
  -Mdir "$build/obj" --top-module core_reset_tb -f "$build/files.f" > "$build/verilate.log" 2>&1 \
  || { tail -n 20 "$build/verilate.log"; exit 1; }

for seed in $seeds; do
  "$build/obj/Vcore_reset_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 +verilator+error+limit+100 \
    > "$build/verilator_$seed.log" 2>&1 && status=0 || status=$?
  check_log "$build/verilator_$seed.log" "$status"
done

# FOUR-STATE SIMULATOR
# Each seed runs once from unknown state and once from a random state of the registers.
if ! make -s -n -f "$tools_mk" sim-four-state > /dev/null 2>&1; then
  echo "core_reset: FAIL ($tools_mk has no sim-four-state target, so the four-state runs did not run)"
  exit 1
fi

for seed in $seeds; do
  make -s -f "$tools_mk" sim-four-state SIM_FILES="$build/files.f" SIM_TOP=core_reset_tb \
    SIM_SEED="$seed" SIM_ARGS="+seed=$seed" SIM_RANDOM_START= \
    > "$build/four_state_$seed.log" 2>&1 && status=0 || status=$?
  check_log "$build/four_state_$seed.log" "$status"

  make -s -f "$tools_mk" sim-four-state SIM_FILES="$build/files.f" SIM_TOP=core_reset_tb \
    SIM_SEED="$seed" SIM_ARGS="+seed=$seed" SIM_RANDOM_START="reset_sync port_open DFFASRHQNx1_ASAP7_75t_L" \
    > "$build/random_start_$seed.log" 2>&1 && status=0 || status=$?
  check_log "$build/random_start_$seed.log" "$status"
done

echo "core_reset: PASS"
