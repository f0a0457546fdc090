#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

period_ns=0.8
build=build/bench/verilator
logs=build/bench/logs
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
  "+test=abort"
  "+test=grind_open"
)

mkdir -p "$build" "$logs"

# BUILD
# These runs are on RTL only, so they also take the checks that look inside the design. The
# sign-off runs the same bench on the netlists without them.
rtl_checks=(tb/madrone_fri_cell_checks.sv tb/madrone_fri_rtl_checks.sv)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module madrone_fri_tb \
    -f tb/bench.f "${rtl_checks[@]}" -Mdir "$build" -o madrone_fri_tb -j 4 > "$logs/build.log" 2>&1; then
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
  if ! make --no-print-directory -f tools/sim.mk four_state BENCH_FILES=tb/bench.f BENCH_TOP=madrone_fri_tb \
      BENCH_ARGS="+test=power_on +period_ns=$period_ns" > "$logs/four_state.log" 2>&1 ||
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
