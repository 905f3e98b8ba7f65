#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# Run one check and keep its log
check() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name started"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "ci: $name passed in $((SECONDS - start)) s"
        echo pass > "$LOGS/$name.result"
    else
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines:"
        tail -15 "$LOGS/$name.log" | sed 's/^/    /'
        echo fail > "$LOGS/$name.result"
    fi
}

# Run the top's synthesis and its early check
top_chain() {
    check synth_top make synth-top SLICE_VIEW_SOURCE=3_place
    check early_top signoff run signoff/dcr_top.toml --early build/dcr_top/orfs/results/1_2_yosys.v --out build/ci/signoff_top_early
}

# Run the flow in one chain beside the function checks
#
# The placement check and the three view corners all start from the placed slice,
# so one make runs them side by side. The slice's early check and the top's
# synthesis both need only those views.
flow_chain() {
    check place_slice make -j 4 place-slice slice-views SLICE_VIEW_SOURCE=3_place
    check early_slice signoff run signoff/dcr_slice.toml --early build/dcr_slice/3_place.odb --out build/ci/signoff_slice_early &
    local early_job=$!
    top_chain
    wait $early_job
}
flow_chain &
flow_job=$!
check function_slice signoff run signoff/dcr_slice.toml --only lock,design,bench,coverage,mutants,faults -j 3 --out build/ci/signoff_slice_function &
slice_job=$!
check function_top signoff run signoff/dcr_top.toml --only lock,design,bench,coverage,mutants,faults -j 3 --out build/ci/signoff_top_function &
top_job=$!

# Run the short checks meanwhile
check model make model-test
check cases make check-cases
check elaboration make elab-taps
check kernel_loop make kernel-loop
check slice_ports make slice-ports
check slice_bist_reset make slice-bist-reset
check links make link-test
check held_start make held-start-proof
check reads make reads
check sched make sched-test
check signoff_inputs make signoff-inputs
wait $flow_job $slice_job $top_job

# Count the results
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
    echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
