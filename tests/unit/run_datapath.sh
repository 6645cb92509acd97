#!/bin/sh
# Datapath unit tests

set -e
cd "$(dirname "$0")/../.."
BUILD_DIR=${BUILD_DIR:-build/unit}
mkdir -p "$BUILD_DIR"

command -v verilator > /dev/null || { echo "datapath: FAIL verilator not found"; exit 1; }

status=0
for bench in lane warp; do
    case $bench in
        lane) sources="rtl/reg_lane.v" ;;
        warp) sources="rtl/reg_row_warp.v rtl/reg_coef_out.v" ;;
    esac

    echo "datapath: building ${bench}_tb"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ${bench}_tb \
        -Mdir "$BUILD_DIR/$bench" tests/unit/${bench}_tb.sv $sources rtl/reg_clock_gate.v \
        sim/ICGx1_ASAP7_75t_L.v > "$BUILD_DIR/${bench}_build.log" 2>&1 \
        || { echo "datapath: FAIL ${bench}_tb does not build, see $BUILD_DIR/${bench}_build.log"; status=1; continue; }

    echo "datapath: running ${bench}_tb"
    "$BUILD_DIR/$bench/V${bench}_tb" | tee "$BUILD_DIR/${bench}.log" | grep -v '^-'
    grep -q "^$(echo $bench | tr a-z A-Z) PASS" "$BUILD_DIR/${bench}.log" || status=1
done

if [ $status -eq 0 ]; then
    echo "datapath: all unit tests passed"
else
    echo "datapath: unit tests failed"
fi
exit $status
