#!/usr/bin/env bash
# Output line scheduler unit test
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${SCHED_BUILD:-build/sched}
JOBS=${SCHED_JOBS:-1}
SEEDS=${SCHED_SEEDS:-"1 2 3"}
SLOTS=${SCHED_SLOTS:-100000}
mkdir -p "$BUILD"
passed=0
failed=0

# Build the bench around one scheduler source
build() {
    local name=$1 source=$2
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$JOBS" \
        --top-module dcr_resample_sched_tb -Mdir "$BUILD/$name" tests/sched/dcr_resample_sched_tb.sv "$source" \
        > "$BUILD/$name.build.log" 2>&1; then
        tail -20 "$BUILD/$name.build.log"
        return 1
    fi
}

# Build every bench side by side
names=()
declare -A sources built
build_all() {
    local name start=$SECONDS
    declare -A jobs
    echo "sched: building ${names[*]} side by side"
    for name in "${names[@]}"; do
        build "$name" "${sources[$name]}" &
        jobs[$name]=$!
    done
    for name in "${names[@]}"; do
        if wait "${jobs[$name]}"; then
            built[$name]=1
            echo "sched: $name built after $((SECONDS - start)) s"
        else
            built[$name]=0
        fi
    done
}

# Count one result
result() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "sched: $2 passed"
    else
        failed=$((failed + 1))
        echo "sched: $2 FAILED"
    fi
}

# Run the real scheduler, every check must pass
run_good() {
    if [ "${built[scheduler]}" -ne 1 ]; then
        result fail "scheduler build"
        return
    fi
    for seed in $SEEDS; do
        local log="$BUILD/scheduler.seed$seed.log"
        "$BUILD/scheduler/Vdcr_resample_sched_tb" +seed="$seed" +slots="$SLOTS" > "$log" 2>&1
        grep -E "^(FIGURE|CHECK)" "$log" | sed 's/^/    /'
        if grep -q "^CHECK .* FAIL" "$log" || ! grep -q "^CHECK" "$log"; then
            result fail "scheduler seed $seed"
        else
            result pass "scheduler seed $seed"
        fi
    done
}

# Run a broken scheduler, each named check must fail
run_broken() {
    local name=$1
    shift
    if [ "${built[$name]:-0}" -ne 1 ]; then
        result fail "$name build"
        return
    fi
    local log="$BUILD/$name.log"
    "$BUILD/$name/Vdcr_resample_sched_tb" +seed=1 +slots="$SLOTS" > "$log" 2>&1
    for check in "$@"; do
        grep -E "^CHECK $check " "$log" | sed 's/^/    /'
        if grep -q "^CHECK $check FAIL" "$log"; then
            result pass "$name caught by $check"
        else
            result fail "$name not caught by $check"
        fi
    done
}

# Plant a state register that only both core_rst and clear return to IDLE
plant_reset_and_clear() {
    local source=rtl/top/dcr_resample_sched.sv copy=$BUILD/sched_reset_and_clear.sv
    cp "$source" "$copy"
    sed -i '115s/if (core_rst | clear) begin/if (core_rst \& clear) begin/' "$copy"
    if sed -n 115p "$copy" | grep -qF 'if (core_rst & clear) begin' && [ "$(diff "$source" "$copy" | grep -c '^>')" -eq 1 ]; then
        echo "sched: planted core_rst & clear at line 115 of a copy of $source"
    else
        echo "sched: line 115 of $source no longer holds the state register's reset"
        return 1
    fi
}

# Add one bench
bench() {
    names+=("$1")
    sources[$1]=$2
}

bench scheduler rtl/top/dcr_resample_sched.sv
bench sched_drop_empty tests/sched/mutants/sched_drop_empty.sv
bench sched_serial_drops tests/sched/mutants/sched_serial_drops.sv
planted=0
if plant_reset_and_clear; then
    planted=1
    bench sched_reset_and_clear "$BUILD/sched_reset_and_clear.sv"
fi
build_all

run_good
run_broken sched_drop_empty sched_yield sched_position sched_drops
run_broken sched_serial_drops sched_cycles
if [ $planted -eq 1 ]; then
    run_broken sched_reset_and_clear sched_reset
else
    result fail "sched_reset_and_clear planting"
fi

echo "sched: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
