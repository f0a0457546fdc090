#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD_DIR:-$root/build/status_load}
rtl=${RTL_DIR:-$root/rtl}
cd "$root"

python3 tests/cases/gen_status_load_cases.py
mkdir -p "$build"

# design files from the top-level bench's list
sed -e '/^+incdir/d' -e '/madrone_fri_tb\.sv$/d' -e "s#^rtl/#$rtl/#" tb/bench.f > "$build/files.f"
echo tb/status_load_tb.sv >> "$build/files.f"

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module status_load_tb -Mdir "$build" \
  -f "$build/files.f" > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; exit 1; }
"$build/Vstatus_load_tb"
