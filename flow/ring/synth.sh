#!/usr/bin/env bash
# Synthesis of the ring top through ORFS, with hwq_stop as a black box
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/ring/orfs
out=$root/build/ring/synth

# Clear the previous run, so ORFS rebuilds both yosys steps
rm -rf "$work"
make -C "$FLOW_HOME" \
  DESIGN_CONFIG="$root/flow/ring/config.mk" \
  WORK_HOME="$work" \
  NUM_CORES="$RING_THREADS" \
  HWQ_RING_RTL="$RING_RTL" \
  DONT_USE_CELLS="$RING_DONT_USE" \
  do-yosys-canonicalize do-yosys

mkdir -p "$out"
cp "$work/results/asap7/hwq_ring/base/1_2_yosys.v" "$out/hwq_ring.v"
cp "$work/reports/asap7/hwq_ring/base/synth_stat.txt" "$out/synth_stat.txt"
cp "$work/logs/asap7/hwq_ring/base/1_2_yosys.log" "$out/yosys.log"

# Own cells of the top: all, flops, SLVT share, and the stop instances
awk '
  $3 ~ /_ASAP7_75t_/ {
    cells += $1
    if ($3 ~ /^(DFF|SDF|DHL|DLL)/) flops += $1
    if ($3 ~ /_SL$/) slvt += $1
    if ($3 ~ /^(BUF|TIE)/) buffers += $1
  }
  $2 == "hwq_stop" || $3 == "hwq_stop" { stops += $1 }
  END {
    printf "cells %d\nlogic_cells %d\nflops %d\nslvt_pct %.1f\nstops %d\n",
      cells, cells - buffers, flops, 100.0 * slvt / cells, stops
  }' "$out/synth_stat.txt" > "$out/counts.txt"
sed 's/^/ring: /' "$out/counts.txt"
