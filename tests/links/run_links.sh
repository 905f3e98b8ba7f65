#!/usr/bin/env bash
# Link stage unit tests
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${LINKS_BUILD:-build/links}
JOBS=${LINKS_JOBS:-2}
SEEDS=${LINKS_SEEDS:-"1 2 3"}
mkdir -p "$BUILD"
passed=0
failed=0

# Build one bench: name, bench module, stage source
build() {
    local name=$1 bench=$2 source=$3
    echo "links: building $name"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$JOBS" \
        --top-module "$bench" -Mdir "$BUILD/$name" "tests/links/$bench.sv" "$source" \
        > "$BUILD/$name.build.log" 2>&1; then
        tail -20 "$BUILD/$name.build.log"
        return 1
    fi
}

# Count one result
result() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "links: $2 passed"
    else
        failed=$((failed + 1))
        echo "links: $2 FAILED"
    fi
}

# Run the real stages, every check must pass
run_good() {
    local name=$1 bench=$2 source=$3
    shift 3
    if ! build "$name" "$bench" "$source"; then
        result fail "$name build"
        return
    fi
    for seed in $SEEDS; do
        local log="$BUILD/$name.seed$seed.log"
        "$BUILD/$name/V$bench" +seed="$seed" "$@" > "$log" 2>&1
        grep -E "^(FIGURE|CHECK)" "$log" | sed 's/^/    /'
        if grep -q "^CHECK .* FAIL" "$log" || ! grep -q "^CHECK" "$log"; then
            result fail "$name seed $seed"
        else
            result pass "$name seed $seed"
        fi
    done
}

# Run a broken stage, each named check must fail
run_broken() {
    local name=$1 bench=$2
    shift 2
    if ! build "$name" "$bench" "tests/links/mutants/$name.sv"; then
        result fail "$name build"
        return
    fi
    local log="$BUILD/$name.log"
    "$BUILD/$name/V$bench" +seed=1 > "$log" 2>&1
    for check in "$@"; do
        grep -E "^CHECK $check " "$log" | sed 's/^/    /'
        if grep -q "^CHECK $check FAIL" "$log"; then
            result pass "$name caught by $check"
        else
            result fail "$name not caught by $check"
        fi
    done
}

# Run a stage with swath starts, each named check must fail: name, source, plusargs, checks
run_swath_broken() {
    local name=$1 source=$2 args=$3
    shift 3
    if ! build "$name" dcr_pxi_stage_tb "$source"; then
        result fail "$name build"
        return
    fi
    local log="$BUILD/$name.log"
    "$BUILD/$name/Vdcr_pxi_stage_tb" +seed=1 +swath_starts $args > "$log" 2>&1
    for check in "$@"; do
        grep -E "^CHECK $check " "$log" | sed 's/^/    /'
        if grep -q "^CHECK $check FAIL" "$log"; then
            result pass "$name caught by $check"
        else
            result fail "$name not caught by $check"
        fi
    done
}

# Elaborate and synthesize each stage alone
synth() {
    local module=$1
    local log="$BUILD/$module.yosys.log"
    echo "links: synthesizing $module"
    if ! yosys -p "read_slang rtl/top/$module.sv --top $module; synth -top $module; stat" > "$log" 2>&1; then
        tail -20 "$log"
        result fail "$module synthesis"
        return
    fi
    local flops
    flops=$(sed -n '/^3\. Printing statistics/,$p' "$log" | awk '$2 ~ /DFF/ {n += $1} END {print n + 0}')
    echo "    FIGURE $module flops $flops"
    result pass "$module synthesis"
}

case "${1:-unit}" in
    unit)
        synth dcr_pxo_stage
        synth dcr_pxi_stage
        run_good pxo_stage dcr_pxo_stage_tb rtl/top/dcr_pxo_stage.sv
        run_good pxi_stage dcr_pxi_stage_tb rtl/top/dcr_pxi_stage.sv
        run_broken pxo_ready_register dcr_pxo_stage_tb pxo_order
        run_broken pxo_one_entry dcr_pxo_stage_tb pxo_rate
        run_broken pxo_no_reset dcr_pxo_stage_tb pxo_reset
        run_broken pxi_forward_ready dcr_pxi_stage_tb pxi_line_ready pxi_order
        run_broken pxi_plain_entry dcr_pxi_stage_tb pxi_after_reset
        run_broken pxi_ready_no_reset dcr_pxi_stage_tb pxi_reset
        ;;
    swath)
        # Lower line_enable at random, as a swath or BIST start does
        run_good pxi_stage_swath dcr_pxi_stage_tb rtl/top/dcr_pxi_stage.sv +swath_starts
        run_swath_broken pxi_no_line_enable tests/links/mutants/pxi_no_line_enable.sv "" pxi_order
        run_swath_broken pxi_lead_0 rtl/top/dcr_pxi_stage.sv +enable_lead=0 pxi_order
        run_swath_broken pxi_lead_2 rtl/top/dcr_pxi_stage.sv +enable_lead=2 pxi_late_start
        ;;
    *)
        echo "links: unknown run $1"
        exit 2
        ;;
esac

echo "links: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
