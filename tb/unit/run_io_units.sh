#!/bin/sh
# Input and output unit testbenches

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
# Use a folder variable of its own, because the top Makefile exports BUILD_DIR for the flow database
build=${UNIT_BUILD_DIR:-$root/build/edge}
models=$root/tb/models
seed=${SEED:-1}
benches=${*:-in_unit_tb out_unit_tb}
failed=0

mkdir -p "$build" || exit 1

# refuse to run without the tools
for tool in iverilog vvp verilator timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

for bench in $benches; do
    case $bench in
        in_unit_tb)
            top=in_unit
            sources="$rtl/in_unit.v $rtl/comb_store.v $rtl/ram_1p256x64.v $rtl/clock_gate.v $models/fakeram_256x64.v $models/ICGx1_ASAP7_75t_L.v"
            ;;
        out_unit_tb)
            top=out_unit
            sources="$rtl/out_unit.v $rtl/clock_gate.v $models/ICGx1_ASAP7_75t_L.v"
            ;;
        *)
            echo "FAIL: unknown bench $bench"
            exit 1
            ;;
    esac

    # lint the unit; the clock gate model's latch is expected
    echo "$bench: linting $top"
    if ! verilator --lint-only -Wno-LATCH --top-module "$top" $sources >"$build/$top.lint" 2>&1; then
        cat "$build/$top.lint"
        echo "$bench: FAIL (lint)"
        failed=1
        continue
    fi

    # compile and run with a time-out
    echo "$bench: compiling"
    if ! iverilog -g2012 -o "$build/$bench.vvp" -s "$bench" "$root/tb/unit/$bench.v" $sources; then
        echo "$bench: FAIL (compile)"
        failed=1
        continue
    fi

    echo "$bench: running with seed $seed"
    timeout 1800 vvp -n "$build/$bench.vvp" "+seed=$seed" >"$build/$bench.log" 2>&1 &
    sim=$!
    tail -f "$build/$bench.log" --pid=$sim 2>/dev/null | grep --line-buffered "^$bench: \|^ERROR"
    wait $sim
    status=$?

    # a pass needs a clean exit, the PASS line and no error
    if [ $status -ne 0 ]; then
        echo "$bench: FAIL (simulator exit $status)"
        failed=1
    elif ! grep -q "^$bench: PASS" "$build/$bench.log" || grep -q "ERROR" "$build/$bench.log"; then
        echo "$bench: FAIL"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
