#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD_DIR:-$root/build/reg_port}
mkdir -p "$build"

for file in rtl/madrone_pkg.sv rtl/reset_sync.sv rtl/sync_bit.sv rtl/sram_256x64.sv \
    tb/models/asap7_cells.sv tb/models/fakeram_256x64.sv \
    rtl/reg_front.sv rtl/reg_core.sv rtl/fri_table.sv tb/unit/reg_port_tb.sv; do
  echo "$root/$file"
done > "$build/files.f"

VERILATE_OPTIONS="--output-split-cfuncs 0" \
  exec sh "$root/tb/unit/seeded_runs.sh" reg_port "$build" "reg_front reg_core fri_table"
