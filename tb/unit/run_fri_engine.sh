#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD_DIR:-$root/build/fri_unit}
cd "$root"

python3 tests/cases/gen_fri_vectors.py > /dev/null
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module fri_engine_tb -Mdir "$build" \
  rtl/madrone_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
  rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/axis_skid.sv rtl/axis_ready_slice.sv \
  rtl/fri_modular_add.sv rtl/fri_modular_sub.sv rtl/fri_mont_mul.sv rtl/fri_butterfly.sv \
  rtl/fri_ntt_control.sv rtl/fri_loader.sv rtl/fri_output.sv rtl/fri_engine.sv \
  tb/unit/fri_engine_tb.sv
"$build/Vfri_engine_tb"
