#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# A patched copy of the sources runs from its own folder (BENCH_SOURCE, with rtl/ and tb/
# below it) into its own build folder, with the runs of its design description.
source_dir=${BENCH_SOURCE:-.}
out=${BENCH_BUILD:-build/bench}
period_ns=0.8888
build=$out/verilator
logs=$out/logs
runs=(
  "+test=power_on"
  "+test=grind"
  "+test=fri"
  "+test=registers"
  "+test=core_reset"
  "+test=reg_reset"
  "+test=stream_reset"
  "+test=table_race"
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
)

mkdir -p "$build" "$logs"
if [ -n "${BENCH_DESIGN:-}" ]; then
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$BENCH_DESIGN")
fi
bench_files=tb/bench.f
if [ "$source_dir" != . ]; then
  bench_files=$out/bench.f
  sed -e "s|^rtl/|$source_dir/rtl/|" -e "s|^tb/|$source_dir/tb/|" -e "s|^+incdir+tb|+incdir+$source_dir/tb|" \
    "$source_dir/tb/bench.f" > "$bench_files"
fi

# BUILD
# These runs are on RTL only, so they also take the checks that look inside the design. The
# sign-off runs the same bench on the netlists without them.
rtl_checks=("$source_dir/tb/madrone_fri_cell_checks.sv" "$source_dir/tb/madrone_fri_rtl_checks.sv")
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module madrone_fri_tb \
    -f "$bench_files" "${rtl_checks[@]}" -Mdir "$build" -o madrone_fri_tb -j 4 > "$logs/build.log" 2>&1; then
  echo "testbench build failed, see $logs/build.log"
  exit 1
fi

# RUNS
# Verilator's own trailer lines start with "- " and follow the verdict.
failed=0
start=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$logs/$name.log"
  timeout 120 "$build/madrone_fri_tb" $args +period_ns=$period_ns > "$log" 2>&1
  code=$?
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    echo "FAIL $name (exit $code): $(grep -m 1 'BENCH FAIL' "$log")"
    failed=1
  else
    echo "pass $name"
  fi
  grep '^FIGURE' "$log"
done
echo "runs took $(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }') s"

# FOUR-STATE RESET RUN
# The simulator's own command line lives with the other tool settings.
if [ -f tools/sim.mk ]; then
  if ! make --no-print-directory -f tools/sim.mk four_state BENCH_FILES="$bench_files" BENCH_TOP=madrone_fri_tb \
      SIM_CACHE="$out/poppy/cache" BENCH_ARGS="+test=power_on +period_ns=$period_ns" > "$logs/four_state.log" 2>&1 ||
      [ "$(grep -v '^- ' "$logs/four_state.log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "FAIL four-state reset run, see $logs/four_state.log"
    failed=1
  else
    echo "pass four-state reset run"
  fi
else
  echo "FAIL four-state reset run: tools/sim.mk is missing"
  failed=1
fi

exit $failed
