#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD_DIR:-$root/build/core_reset}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

{
  echo "$rtl/reset_sync.sv"
  echo "$rtl/port_open.sv"
  echo "$root/tb/models/asap7_cells.sv"
  echo "$root/tb/unit/core_reset_tb.sv"
} > "$build/files.f"

RUN_OPTIONS=+verilator+error+limit+100 \
  exec sh "$root/tb/unit/seeded_runs.sh" core_reset "$build" "reset_sync port_open DFFASRHQNx1_ASAP7_75t_L"
