#!/usr/bin/env bash
# Row time at the ports at three lanes
# Usage: run_ports_three_lanes.sh SOURCES OUT_DIR WIDTHxHEIGHT...
# Builds the testbench on a copy of SOURCES (rtl/ and tb/) with LANES set to 3 and the bench's frame
# arrays widened to 480 rows, runs the workload run on a textured frame of each size with a zero pose,
# two iterations and K 16, and requires ROW_SPAN to read (HEIGHT - 1) x ceil(WIDTH / 3).
set -uo pipefail
cd "$(dirname "$0")/.."

sources=$1
out=$2
shift 2

# Copy the sources with three lanes and room for a VGA frame
rm -rf "$out"
mkdir -p "$out/rtl" "$out/tb"
cp "$sources"/rtl/*.v "$out/rtl/"
sed -i 's/^    parameter LANES = 2,$/    parameter LANES = 3,/' "$out/rtl/hsinchu_reg.v"
sed -e 's/localparam int MAX_BEATS = 4096;/localparam int MAX_BEATS = 65536;/' \
    -e 's/localparam int MAX_ROWS = 64;/localparam int MAX_ROWS = 480;/' \
    "$sources/tb/hsinchu_reg_tb.sv" > "$out/tb/hsinchu_reg_tb.sv"
if ! grep -q '^    parameter LANES = 3,$' "$out/rtl/hsinchu_reg.v" \
    || ! grep -q 'MAX_BEATS = 65536;' "$out/tb/hsinchu_reg_tb.sv" || ! grep -q 'MAX_ROWS = 480;' "$out/tb/hsinchu_reg_tb.sv"; then
    echo "ports: FAIL, the copy did not take the three-lane and frame-size edits"
    exit 1
fi

# Build the testbench
echo "ports: building the testbench at three lanes in $out"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module hsinchu_reg_tb \
     -Mdir "$out/obj" -o simv -j "${BUILD_JOBS:-4}" "$out/tb/hsinchu_reg_tb.sv" sim/fakeram_256x128.v \
     sim/ICGx1_ASAP7_75t_L.v -y "$out/rtl" +libext+.v > "$out/build.log" 2>&1; then
    grep -m 10 '%Error' "$out/build.log"
    echo "ports: FAIL, build failed, see $out/build.log"
    exit 1
fi

# Run each frame in a folder of its own, since the bench reads its cases from tests/cases/bench
failed=0
for frame in "$@"; do
    width=${frame%x*}
    height=${frame#*x}
    want=$(( (height - 1) * ((width + 2) / 3) ))
    folder="$out/$frame"
    mkdir -p "$folder"
    python3 tests/gen_bench_cases.py --frame "$width" "$height" --output "$folder/tests/cases/bench" \
        > "$folder/cases.log" 2>&1 || { tail -3 "$folder/cases.log"; echo "ports: FAIL, case $frame"; exit 1; }
    (cd "$folder" && timeout "${RUN_TIMEOUT:-1800}" "$(cd .. && pwd)/obj/simv" +test=workload +period_ns=0.741) \
        > "$folder/run.log" 2>&1
    span=$(grep -o 'ROW_SPAN [0-9][0-9]*' "$folder/run.log" | tail -n 1 | awk '{print $2}')
    if grep -qx 'BENCH PASS' "$folder/run.log" && [ "${span:-none}" = "$want" ]; then
        echo "ports: pass $frame, ROW_SPAN $span"
    else
        failed=$((failed + 1))
        echo "ports: FAIL $frame, ROW_SPAN ${span:-missing}, want $want, see $folder/run.log"
    fi
done
[ "$failed" -eq 0 ]
