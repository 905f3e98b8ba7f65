#!/usr/bin/env bash
# Kernel loop cycle timing before layout
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
revision=${1:-}
label=${revision:-worktree}
out=$root/build/loop/units_$label
rm -rf "$out"
mkdir -p "$out/rtl"

# Take the units from the revision, if one is given
rtl=$root/rtl/top
wrapper=$root/tests/kernel_loop/units.sv
if [[ -n $revision ]]; then
  rtl=$out/rtl
  for unit in dcr_metric_sum dcr_kernel_sel; do
    git -C "$root" show "$revision:rtl/top/$unit.sv" > "$rtl/$unit.sv"
  done
  # Connect a resolved metric_sum port where the revision has one
  if grep -q "output logic \[28:0\]  metric_sum" "$rtl/dcr_metric_sum.sv"; then
    wrapper=$out/units.sv
    sed -e 's/\.sum_vector   (metric_sum_vector),/.metric_sum   (metric_sum_vector)/' \
        -e '/\.carry_vector (metric_carry_vector)/d' \
        -e 's/\.metric_sum_vector   (metric_sum_vector),/.metric_sum          (metric_sum_vector),/' \
        -e '/\.metric_carry_vector (metric_carry_vector),/d' \
        "$root/tests/kernel_loop/units.sv" > "$wrapper"
  fi
fi

# Synthesize as the top flow does
echo "== synthesis of the kernel loop units ($label) in $out"
nice -n 10 make --no-print-directory -f "$flow_home/Makefile" \
  DESIGN_CONFIG="$root/tests/kernel_loop/units.mk" \
  PROJECT_ROOT="$root" UNITS_RTL="$rtl" UNITS_WRAPPER="$wrapper" \
  WORK_HOME="$out" RESULTS_DIR="$out/results" LOG_DIR="$out/logs" \
  REPORTS_DIR="$out/reports" OBJECTS_DIR="$out/objects" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  NUM_CORES=1 synth > "$out/synth.log" 2>&1 || { tail -30 "$out/synth.log"; exit 1; }
grep -E "cells$|Chip area" "$out/reports/synth_stat.txt" | tail -2

# Time each cycle
echo "== timing at SS"
cycles="2 {u_metric_sum.metric_sum* u_metric_sum.sum_vector* u_metric_sum.carry_vector*}
3 {u_kernel_sel.term_met* u_kernel_sel.met_sum_shifted* u_kernel_sel.met_carry_shifted* u_kernel_sel.met_carry_in*}
4 {u_kernel_sel.limit*}
5 {u_kernel_sel.index*}
6 {*krn_index* *krn_valid*}"
LIB_DIR=$flow_home/platforms/asap7/lib/NLDM UNITS_NETLIST=$out/results/1_2_yosys.v \
UNITS_SDC=$root/tests/kernel_loop/units.sdc UNITS_LABEL=$label UNITS_CYCLES=$cycles \
  nice -n 10 sta -no_init -no_splash -exit -threads 1 "$root/tests/kernel_loop/units_sta.tcl" > "$out/sta.log" 2>&1 \
  || { tail -30 "$out/sta.log"; exit 1; }
grep -E "^CYCLE|^(tns|wns)" "$out/sta.log"
if grep -q "^CYCLE .* slack -" "$out/sta.log"; then
  echo "UNITS TIMING FAIL ($label)"
  exit 1
fi
echo "UNITS TIMING PASS ($label)"
