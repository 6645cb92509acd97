#!/bin/sh
# Build and run the solver path testbench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/reg_solver}
mkdir -p "$out"

# Check the committed program and cases against the model
echo "reg_solver: regenerating the program and the cases from the model"
python3 "$root/model/solver.py" --rom "$out/reg_solver_program.v" > /dev/null
if ! cmp -s "$out/reg_solver_program.v" "$root/rtl/reg_solver_program.v"; then
    echo "reg_solver: rtl/reg_solver_program.v differs from the model, run model/solver.py --rom"
    exit 1
fi
python3 "$root/tests/unit/gen_solver_cases.py" "$out/cases.hex" > "$out/cases.log"
if ! cmp -s "$out/cases.hex" "$root/tests/cases/solver/cases.hex"; then
    echo "reg_solver: tests/cases/solver/cases.hex differs from the model, run tests/unit/gen_solver_cases.py"
    exit 1
fi

echo "reg_solver: building in $out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module reg_solver_tb -Mdir "$out" \
    "$root/tests/unit/reg_solver_tb.sv" \
    "$root/rtl/reg_reduce.v" \
    "$root/rtl/reg_solver.v" \
    "$root/rtl/reg_solver_program.v" \
    "$root/rtl/reg_solver_mac.v" \
    "$root/rtl/reg_solver_recip.v" \
    "$root/rtl/reg_rf.v" \
    "$root/rtl/reg_clock_gate.v" \
    "$root/sim/ICGx1_ASAP7_75t_L.v" > "$out/build.log" 2>&1 || {
    cat "$out/build.log"
    echo "reg_solver: build failed"
    exit 1
}

echo "reg_solver: running"
"$out/Vreg_solver_tb" +cases="${CASES:-$root/tests/cases/solver/cases.hex}" | tee "$out/run.log"
grep -q "^TEST PASS" "$out/run.log"
