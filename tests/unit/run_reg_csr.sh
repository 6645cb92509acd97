#!/bin/sh
# Build and run the control and status unit testbench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/reg_csr}
seed=${SEED:-1}
mkdir -p "$out"

sources="$root/tests/unit/reg_csr_tb.sv $root/rtl/reg_csr.v $root/rtl/reg_csr_core.v
    $root/rtl/reg_clock_gate.v $root/rtl/reg_reset_copy.v $root/sim/ICGx1_ASAP7_75t_L.v"

# Build with the synchronizer wrapper, then with the random-delay model
for variant in plain jitter; do
    if [ "$variant" = plain ]; then
        sync="$root/rtl/reg_sync.v"
    else
        sync="$root/tests/unit/reg_sync_jitter.v"
    fi
    echo "reg_csr: building $variant in $out/$variant"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module reg_csr_tb -Mdir "$out/$variant" $sources $sync \
        > "$out/$variant.build.log" 2>&1 || {
        cat "$out/$variant.build.log"
        echo "reg_csr: $variant build failed"
        exit 1
    }
done

# Run the wrapper once and the random-delay model with eight seeds
status=0
for run in plain:1 $(seq -f "jitter:%g" $seed $((seed + 7))); do
    variant=${run%%:*}
    run_seed=${run##*:}
    log="$out/$variant.$run_seed.log"
    echo "reg_csr: running $variant, seed $run_seed"
    "$out/$variant/Vreg_csr_tb" +verilator+seed+$run_seed 2>&1 | grep -v "^- " | tee "$log" || true
    if ! grep -q "^TEST PASS" "$log"; then
        echo "reg_csr: $variant, seed $run_seed failed"
        status=1
    fi
done
exit $status
