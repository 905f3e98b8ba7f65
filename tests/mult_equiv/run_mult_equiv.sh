#!/usr/bin/env bash
# Multiplier and adder tree equivalence check
#
# Usage: [MULT_EQUIV_ARGS=+sweep_bits=N] run_mult_equiv.sh [multiplier.sv] [adder_tree.sv]
# The defaults are the slice RTL. The bench compares them, cycle by cycle, with
# the reference two-stage versions in this folder and with the arithmetic product.
set -euo pipefail
cd "$(dirname "$0")/../.."

MULT=${1:-rtl/slice/dcr_mult_array.sv}
ADDER=${2:-rtl/slice/dcr_adder_tree.sv}
OUT=${MULT_EQUIV_DIR:-build/mult_equiv}

# Build the bench
echo "mult-equiv: building with $MULT and $ADDER"
rm -rf "$OUT"
mkdir -p "$OUT"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O3 -j 1 \
    --top-module dcr_mult_equiv_tb -Mdir "$OUT/obj" \
    tests/mult_equiv/dcr_mult_equiv_tb.sv tests/mult_equiv/dcr_mult_array_reference.sv \
    tests/mult_equiv/dcr_adder_tree_reference.sv "$MULT" "$ADDER" \
    > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; exit 1; }

# Run it
"$OUT/obj/Vdcr_mult_equiv_tb" ${MULT_EQUIV_ARGS:-} | tee "$OUT/run.log"
grep -q "^EQUIV PASS" "$OUT/run.log"
