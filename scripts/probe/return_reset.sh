#!/bin/bash
# Sweeps return_reset_tb over rst_n skew, the cycle of the last flit and its mark.
# Usage: scripts/probe/return_reset.sh [OUT]   (default build/probe/return_reset)
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/probe/return_reset}
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module return_reset_tb --timescale 1ns/1ps \
  -j 2 --Mdir "$out/obj" -o return_reset_tb \
  rtl/hwq_pkg.sv rtl/lib/hwq_sync.sv rtl/lib/hwq_reset_sync.sv rtl/stop/hwq_station.sv rtl/top/hwq_return_stage.sv \
  scripts/probe/return_reset_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

for low in 4 5 6; do
  for delay in 0 300 600 900; do
    for marked in 0 1; do
      for offset in 0 1 2 3 4 5 6; do
        "$out/obj/return_reset_tb" +top_delay_ps=$delay +low=$low +offset=$offset +marked=$marked | grep '^top_delay_ps'
      done
    done
  done
done
