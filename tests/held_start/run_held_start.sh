#!/usr/bin/env bash
# Held line start proof
set -uo pipefail
cd "$(dirname "$0")"

BUILD=../../${HELD_START_BUILD:-build/held_start}
mkdir -p "$BUILD"
passed=0
failed=0

# Run one task of the proof and compare its status with the expected one (open: anything but PASS)
run() {
    local task=$1 expect=$2
    echo "held_start: $task started"
    sby -f -d "$BUILD/$task" held_start.sby "$task" > "$BUILD/$task.log" 2>&1
    local status
    status=$(cat "$BUILD/$task/status" 2>/dev/null | awk '{print $1}')
    grep -E "summary: (successful|engine_0|  failed|  reached)" "$BUILD/$task.log" | sed 's/^.*summary: /    /'
    if [ "$status" = "$expect" ] || { [ "$expect" = open ] && [ -n "$status" ] && [ "$status" != PASS ]; }; then
        passed=$((passed + 1))
        echo "held_start: $task $status as expected"
    else
        failed=$((failed + 1))
        echo "held_start: $task ${status:-gave no status}, expected $expect"
    fi
}

run prove PASS
run cover PASS
# A stage that takes a line start right after a line must leave the proof open
run broken open

echo "held_start: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
