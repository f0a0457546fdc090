#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD_DIR:-$root/build/tile_unit}
cd "$root"

python3 tests/cases/gen_tile_vectors.py
mkdir -p "$build"
verilator --binary --timing -j 4 --top-module grind_tile_tb -Mdir "$build" \
  rtl/madrone_pkg.sv tb/models/asap7_cells.sv rtl/clock_gate.sv \
  rtl/keccak_round_constant.sv rtl/keccak_round.sv rtl/grind_lane.sv rtl/grind_tile.sv \
  tb/unit/grind_tile_tb.sv
"$build/Vgrind_tile_tb"
