#!/usr/bin/env bash
# Flat timing sessions of dcr_top
set -uo pipefail

out=$PHYS_FLAT_BUILD
rm -rf "$out"
mkdir -p "$out"
script=$(dirname "$0")/flat_timing.tcl

# Run one corner and mode in its own sta session
session() {
    local corner=$1 mode=$2
    local name=${corner}_${mode}
    local start=$SECONDS
    local files
    if ! files=$(python3 "$PHYS_ROOT/flow/scripts/mode_sdc_files.py" --config "$PHYS_TOP_CONFIG" \
            --mode "$mode" --root "$PHYS_ROOT" 2>&1); then
        echo "FLAT SESSION $corner $mode FAIL: no constraint files ($files)" > "$out/$name.log"
        echo 1 > "$out/$name.rc"
        return
    fi
    FLAT_CORNER=$corner SIGNOFF_MODE=$mode FLAT_SDC_FILES="$files" \
        FLAT_REPORT=$out/$name.paths FLAT_BOUNDARY=$out/$name.boundary \
        timeout "$PHYS_FLAT_TIMEOUT" sta -no_init -no_splash -threads 1 -exit "$script" \
        > "$out/$name.log" 2>&1
    echo $? > "$out/$name.rc"
    echo "flat-timing: $corner $mode ended in $((SECONDS - start)) s"
}

# Start the sessions, at most PHYS_THREADS at a time
echo "flat-timing: corners $PHYS_CORNERS, modes $PHYS_MODES, $PHYS_THREADS sessions at a time"
for corner in $PHYS_CORNERS; do
    for mode in $PHYS_MODES; do
        while [ "$(jobs -rp | wc -l)" -ge "$PHYS_THREADS" ]; do
            wait -n
        done
        echo "flat-timing: $corner $mode started"
        session "$corner" "$mode" &
    done
done
wait

# Collect one line a session
failed=0
for corner in $PHYS_CORNERS; do
    for mode in $PHYS_MODES; do
        name=${corner}_${mode}
        rc=$(cat "$out/$name.rc")
        line=$(grep -h "^FLAT SESSION" "$out/$name.log" | tail -1)
        if [ -z "$line" ]; then
            case $rc in
                124) line="FLAT SESSION $corner $mode FAIL: timed out after $PHYS_FLAT_TIMEOUT s" ;;
                *) line="FLAT SESSION $corner $mode FAIL: ended with code $rc and no result, last lines:"
                   line+=$'\n'$(tail -5 "$out/$name.log" | sed 's/^/    /') ;;
            esac
        elif [ "$rc" -ne 0 ] && [[ $line == *PASS* ]]; then
            line="FLAT SESSION $corner $mode FAIL: ended with code $rc after its result"
        fi
        echo "$line"
        [[ $line == *PASS* ]] || failed=$((failed + 1))
    done
done

if [ "$failed" -ne 0 ]; then
    echo "FLAT TIMING FAIL: $failed of $(echo $PHYS_CORNERS | wc -w)x$(echo $PHYS_MODES | wc -w) sessions failed, logs and paths in $out"
    exit 1
fi
echo "FLAT TIMING PASS: logs and paths in $out"
