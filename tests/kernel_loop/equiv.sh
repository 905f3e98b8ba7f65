#!/usr/bin/env bash
# Kernel loop units against a reference revision
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
revision=${1:?usage: equiv.sh REVISION [RTL_DIR] [PLUSARGS...]}
rtl=${2:-$root/rtl/top}
shift $(( $# < 2 ? $# : 2 ))
tag=$(basename "$rtl")
out=$root/build/loop/equiv_$tag
rm -rf "$out"
mkdir -p "$out/reference"

# Rename the reference units
for unit in dcr_metric_sum dcr_kernel_sel; do
  git -C "$root" show "$revision:rtl/top/$unit.sv" \
    | sed "s/^module $unit /module ${unit}_reference /" > "$out/reference/$unit.sv"
done

# Build and run
echo "== equiv: reference $revision, units from $rtl"
nice -n 10 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
  --top-module dcr_kernel_loop_equiv_tb -Mdir "$out/obj" \
  "$root/tests/kernel_loop/dcr_kernel_loop_equiv_tb.sv" \
  "$out/reference/dcr_metric_sum.sv" "$out/reference/dcr_kernel_sel.sv" \
  "$rtl/dcr_metric_sum.sv" "$rtl/dcr_kernel_sel.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
nice -n 10 "$out/obj/Vdcr_kernel_loop_equiv_tb" "$@" | tee "$out/run.log"
grep -q "^EQUIV PASS" "$out/run.log"
