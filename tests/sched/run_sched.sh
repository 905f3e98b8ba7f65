#!/usr/bin/env bash
# Output line scheduler unit test
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${SCHED_BUILD:-build/sched}
JOBS=${SCHED_JOBS:-2}
SEEDS=${SCHED_SEEDS:-"1 2 3"}
SLOTS=${SCHED_SLOTS:-100000}
mkdir -p "$BUILD"
passed=0
failed=0

# Build the bench around one scheduler source
build() {
    local name=$1 source=$2
    echo "sched: building $name"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$JOBS" \
        --top-module dcr_resample_sched_tb -Mdir "$BUILD/$name" tests/sched/dcr_resample_sched_tb.sv "$source" \
        > "$BUILD/$name.build.log" 2>&1; then
        tail -20 "$BUILD/$name.build.log"
        return 1
    fi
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
    if ! build scheduler rtl/top/dcr_resample_sched.sv; then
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
    if ! build "$name" "tests/sched/mutants/$name.sv"; then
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

run_good
run_broken sched_drop_empty sched_yield sched_position sched_drops
run_broken sched_serial_drops sched_cycles

echo "sched: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
