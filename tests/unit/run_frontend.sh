#!/usr/bin/env bash
# Front-end unit tests
set -euo pipefail
cd "$(dirname "$0")/../.."

build="${BUILD_DIR:-build/unit/frontend}"
mkdir -p "$build"

# Two lanes by default, and one and three lanes with the argument all
lane_counts="2"
if [ "${1:-}" = "all" ]; then
    lane_counts="1 2 3"
fi

# Build the testbench once for each lane count
for lanes in $lane_counts; do
    echo "run_frontend: building for $lanes lanes in $build"
    verilator --binary --timing -j 4 --top-module tb_frontend -GLANES=$lanes -Wno-fatal -Wno-lint -Wno-style \
        -Mdir "$build/lanes$lanes" -o tb_frontend \
        tests/unit/tb_frontend.sv rtl/reg_input.v rtl/reg_ref_strip.v rtl/reg_mov_band.v \
        rtl/reg_sram_256x128.v rtl/reg_clock_gate.v sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_L.v \
        > "$build/build$lanes.log" 2>&1 || { tail -20 "$build/build$lanes.log"; echo "run_frontend: build failed"; exit 1; }
done

passed=0
failed=0

# Run each case with random stalls and with feeders that never stall
run() {
    if "$build/lanes${4:-2}/tb_frontend" "+case=$1" "+mode=$2" "+seed=$3" > "$build/$1_$2.log" 2>&1 \
        && grep -q "tb_frontend: PASS" "$build/$1_$2.log"; then
        passed=$((passed + 1))
        echo "run_frontend: pass $1 $2 ($(grep -o 'row spacing.*' "$build/$1_$2.log"))"
    else
        failed=$((failed + 1))
        echo "run_frontend: FAIL $1 $2"
        grep "ERROR" "$build/$1_$2.log" | head -5 || tail -5 "$build/$1_$2.log"
    fi
}

for name in identity shift scatter narrow wide fixed sparse; do
    run "$name" stall 7
    run "$name" valid 1
done
run identity pause 3
run shift reset 5
run shift early 9
run narrow early 3
run scatter early 4
run fixed trail 6
if [ "${1:-}" = "all" ]; then
    run one_lane stall 11 1
    run one_lane valid 1 1
    run three_lanes stall 13 3
    run three_lanes valid 1 3
    run three_scatter stall 17 3
    run three_wide valid 1 3
fi

echo "run_frontend: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
