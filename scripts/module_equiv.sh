#!/usr/bin/env bash
# Module equivalence
# Usage: module_equiv.sh GOLD GATE TOP NAME=VALUE OUT_DIR [LIBRARY...]
# Elaborates TOP from both files with the parameter set, leaves the modules of each LIBRARY as black boxes,
# and proves every output and register of GATE equal to GOLD's. Exit 0 for a complete proof, 1 where points
# are left unproven, 2 where the proof could not run.
set -uo pipefail

gold=$1
gate=$2
top=$3
parameter=$4
out=$5
shift 5
name=${parameter%%=*}
value=${parameter#*=}

# Write the proof script
mkdir -p "$out"
script="$out/equiv.ys"
{
    for side in gold gate; do
        if [ "$side" = gold ]; then echo "read_verilog $gold"; else echo "read_verilog $gate"; fi
        for library in "$@"; do echo "read_verilog -lib $library"; done
        echo "hierarchy -top $top -chparam $name $value"
        echo "rename -top $side"
        echo "proc; memory; opt_clean"
        echo "design -stash $side"
    done
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    for library in "$@"; do echo "read_verilog -lib $library"; done
    echo "equiv_make gold gate equiv"
    echo "hierarchy -top equiv"
    echo "equiv_simple -seq 5"
    echo "equiv_status -assert"
} > "$script"

# Run it
echo "module_equiv: $top with $parameter, $gate against $gold"
yosys -q -l "$out/equiv.log" "$script" > "$out/equiv.out" 2>&1
status=$?
proven=$(grep -o '[0-9]* are proven and 0 are unproven' "$out/equiv.log" | tail -n 1)
if [ "$status" -eq 0 ] && [ -n "$proven" ] && grep -q 'Equivalence successfully proven' "$out/equiv.log"; then
    echo "module_equiv: PASS, ${proven%% *} points proven"
    exit 0
fi
unproven=$(grep -o 'Found [0-9]* unproven \$equiv cells in .equiv_status -assert' "$out/equiv.log" | tail -n 1)
if [ -n "$unproven" ]; then
    echo "module_equiv: FAIL, not equal: $(echo "$unproven" | awk '{print $2}') points unproven, see $out/equiv.log"
    exit 1
fi
echo "module_equiv: FAIL, the proof did not run (exit $status), see $out/equiv.log"
grep -m 3 'ERROR' "$out/equiv.log"
exit 2
