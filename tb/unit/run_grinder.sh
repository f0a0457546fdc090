#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD_DIR:-$root/build/grinder_unit}
seed=${SEED:-1}
cd "$root"

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal --top-module grinder_tb -Mdir "$build" \
  rtl/madrone_pkg.sv rtl/axis_skid.sv rtl/grind_feeder.sv rtl/grind_arbiter.sv \
  tb/unit/grinder_tb.sv > "$build/build.log"
"$build/Vgrinder_tb" +seed="$seed"
