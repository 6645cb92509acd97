#!/usr/bin/env bash
# Top-level testbench runs
set -uo pipefail
cd "$(dirname "$0")/.."

BENCH_DIR=${BENCH_DIR:-build/bench}
BENCH_SOURCES=${BENCH_SOURCES:--F tb/bench.f}
BUILD_JOBS=${BUILD_JOBS:-4}
RUN_TIMEOUT=${RUN_TIMEOUT:-300}

RUNS=(
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=config_race"
  "+test=texture"
  "+test=contrast"
  "+test=clamp"
  "+test=reset_core +seed=1"
  "+test=reset_fabric +seed=1"
  "+test=sweep_start +seed=1"
  "+test=sweep_result +seed=1"
  "+test=reset_random +seed=1"
  "+test=reset_random +seed=2"

  # Runs beyond the twelve that the sign-off command takes, so they run here and in CI only
  "+test=result_window"
  "+test=roll"
  "+test=broad_roll"

  # Runs past 2^16 rows since the core reset, in 1.35 ms of simulated time
  "+test=row_count"
)

# Add the caller's runs, one plusargs set a line
while IFS= read -r plusargs; do
  [ -n "$plusargs" ] && RUNS+=("$plusargs")
done <<< "${BENCH_EXTRA_RUNS:-}"

# Build the bench once
mkdir -p "$BENCH_DIR"
echo "bench: building in $BENCH_DIR"
# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
     --top-module hsinchu_reg_tb -Mdir "$BENCH_DIR/obj" -o simv -j "$BUILD_JOBS" \
     $BENCH_SOURCES > "$BENCH_DIR/build.log" 2>&1; then
  grep -m 20 '%Error' "$BENCH_DIR/build.log"
  echo "bench: build failed, see $BENCH_DIR/build.log"
  echo "0 passed, ${#RUNS[@]} failed"
  exit 1
fi

# Run each plusargs set, judged by its last line as sign-off judges it
passed=0
failed=0
for plusargs in "${RUNS[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$BENCH_DIR/run.$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout "$RUN_TIMEOUT" "$BENCH_DIR/obj/simv" $plusargs +period_ns=0.741 > "$log" 2>&1
  code=$?
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  seconds="$((tenths / 10)).$((tenths % 10))"
  verdict=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-28s %6s s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 'ERROR\|%Error' "$log")
    [ "$code" -eq 124 ] && reason="timed out after $RUN_TIMEOUT s"
    printf 'FAIL  %-28s %6s s  %s\n' "$name" "$seconds" "${reason:-$verdict}"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
