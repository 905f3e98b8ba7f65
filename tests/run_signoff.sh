#!/usr/bin/env bash
# Sign-off runs and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/signoff_logs
rm -rf "$LOGS"
mkdir -p "$LOGS"
failures=()

# Run one check and keep its log
check() {
    local name=$1
    shift
    local start=$SECONDS
    echo "signoff: $name started"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "signoff: $name passed in $((SECONDS - start)) s"
        echo pass > "$LOGS/$name.result"
    else
        echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines:"
        tail -8 "$LOGS/$name.log" | sed 's/^/    /'
        echo fail > "$LOGS/$name.result"
    fi
}

# Compare the bump feed points with the final top database
check power_sources make power-sources

# Run sign-off on the slice first, since the top's levels check reads its verdict
check signoff_slice signoff run signoff/dcr_slice.toml -j 4
check signoff_top signoff run signoff/dcr_top.toml -j 4 &
top_job=$!

# Run the project's own checks meanwhile
check flat_timing make flat-timing
check netsim_reset make netsim-reset
check netsim_mbist make netsim-mbist
check netsim_scan make netsim-scan
check slvt_share make slvt-share
check utilization make utilization
check keepout_gds make keepout-gds
check kernel_loop make kernel-loop
wait $top_job

# Count the results
passed=0
failed=0
for result in "$LOGS"/*.result; do
    name=$(basename "$result" .result)
    if [ "$(cat "$result")" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "signoff: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
