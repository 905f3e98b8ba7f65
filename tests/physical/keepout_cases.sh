#!/usr/bin/env bash
# Keep-out check on small layouts
set -uo pipefail

out=$PHYS_KEEPOUT_CASES
rm -rf "$out"
"$PHYS_PYTHON" "$(dirname "$0")/make_keepout_cases.py" --out "$out" || exit 1

# Run the check on each layout and compare with the verdict it must give. A failing
# layout must fail for its own fault, named by the last field.
mismatches=0
cases=(
    "clean PASS"
    "abutting_m2 PASS"
    "top_m3 FAIL inside the keep-out"
    "top_v7 FAIL inside the keep-out"
    "edge_m2 FAIL inside the keep-out"
    "slice_cell FAIL inside the keep-out"
    "slice_devices FAIL inside the keep-out"
    "seven_slices FAIL placements of dcr_slice"
    "missing FAIL not read"
)
for entry in "${cases[@]}"; do
    read -r name expected cause <<< "$entry"
    "$PHYS_PYTHON" "$(dirname "$0")/keepout_gds.py" --gds "$out/$name.gds" --keepout-file "$out/keepout.txt" \
        --lyp "$PHYS_LYP" --lyt "$PHYS_LYT" > "$out/$name.log" 2>&1
    rc=$?
    verdict=$(grep -o "^KEEPOUT GDS [A-Z]*" "$out/$name.log" | tail -1 | awk '{print $3}')
    if [ "$expected" = PASS ] && [ "$rc" -ne 0 ]; then verdict="${verdict:-none} (code $rc)"; fi
    if [ "$expected" = FAIL ] && [ "$rc" -eq 0 ]; then verdict="${verdict:-none} (code 0)"; fi
    reason=$(grep -h "^KEEPOUT GDS" "$out/$name.log" | tail -1)
    if [ "$expected" = FAIL ] && [[ $reason != *"$cause"* ]]; then verdict="FAIL for another cause"; fi
    if [ "$verdict" = "$expected" ]; then
        echo "keepout-cases: $name gives $expected as it must: ${reason#KEEPOUT GDS }"
    else
        echo "keepout-cases: $name gives ${verdict:-no verdict}, $expected expected, see $out/$name.log"
        mismatches=$((mismatches + 1))
    fi
done

if [ "$mismatches" -ne 0 ]; then
    echo "KEEPOUT CASES FAIL: $mismatches layouts judged wrongly"
    exit 1
fi
echo "KEEPOUT CASES PASS: every layout judged as expected"
