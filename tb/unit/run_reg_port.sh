#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD_DIR:-$root/build/reg_port}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}
tools_mk=${TOOLS_MK:-$root/tools/sim.mk}
mkdir -p "$build"

for file in rtl/madrone_pkg.sv rtl/reset_sync.sv rtl/sync_bit.sv rtl/sram_256x64.sv \
    tb/models/asap7_cells.sv tb/models/fakeram_256x64.sv \
    rtl/reg_front.sv rtl/reg_core.sv rtl/fri_table.sv tb/unit/reg_port_tb.sv; do
  echo "$root/$file"
done > "$build/files.f"

# A run passes on exit status 0 with the bench's own PASS line.
check_log() {
  if [ "$2" -ne 0 ] || ! grep -q "^reg_port_tb: PASS" "$1"; then
    tail -n 20 "$1"
    echo "reg_port: FAIL ($1)"
    exit 1
  fi
  grep "^reg_port_tb: PASS" "$1"
}

# VERILATOR
verilator --binary --timing --timescale 1ps/100fs -j 4 \
  --x-assign unique --x-initial unique -Wno-INITIALDLY -Wno-ZERODLY --output-split-cfuncs 0 \
  -Mdir "$build/obj" --top-module reg_port_tb -f "$build/files.f" > "$build/verilate.log" 2>&1 \
  || { tail -n 20 "$build/verilate.log"; exit 1; }

for seed in $seeds; do
  "$build/obj/Vreg_port_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    > "$build/verilator_$seed.log" 2>&1 && status=0 || status=$?
  check_log "$build/verilator_$seed.log" "$status"
done

# FOUR-STATE SIMULATOR
# Each seed runs once from unknown state and once from a random state of the three units.
if ! make -s -n -f "$tools_mk" sim-four-state > /dev/null 2>&1; then
  echo "reg_port: FAIL ($tools_mk has no sim-four-state target, so the four-state runs did not run)"
  exit 1
fi

for seed in $seeds; do
  make -s -f "$tools_mk" sim-four-state SIM_FILES="$build/files.f" SIM_TOP=reg_port_tb \
    SIM_SEED="$seed" SIM_ARGS="+seed=$seed" SIM_RANDOM_START= \
    > "$build/four_state_$seed.log" 2>&1 && status=0 || status=$?
  check_log "$build/four_state_$seed.log" "$status"

  make -s -f "$tools_mk" sim-four-state SIM_FILES="$build/files.f" SIM_TOP=reg_port_tb \
    SIM_SEED="$seed" SIM_ARGS="+seed=$seed" SIM_RANDOM_START="reg_front reg_core fri_table" \
    > "$build/random_start_$seed.log" 2>&1 && status=0 || status=$?
  check_log "$build/random_start_$seed.log" "$status"
done

echo "reg_port: PASS"
