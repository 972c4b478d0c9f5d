#!/bin/bash
# Builds the testbench with Verilator in build/tb (or $BENCH_OUT) and runs each test.
# Usage: tb/run_bench.sh [plusargs entry ...]   (default: every run)
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/tb}
threads=${THREADS:-4}
mkdir -p "$out"

runs=(
  "+test=workload"
  "+test=latency"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=gateway"
  "+test=registers"
  "+test=mbist"
  "+test=mbist_fault"
  "+test=resets"
  "+test=reset_crossing"
  "+test=directed"
  "+test=starvation"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# The kit's clock gate model is built from a UDP, which Verilator runs about
# four times slower than the same function written as a latch. KIT_CELLS=1
# uses the kit's own file instead.
if [ "${KIT_CELLS:-0}" = 1 ]; then
  cells=(-v "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
else
  cat > "$out/icg_cell.sv" <<'END'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
END
  cells=("$out/icg_cell.sv")
fi

files=(
  rtl/hwq_pkg.sv rtl/lib/*.sv rtl/stop/*.sv rtl/hwq_stop.sv rtl/top/*.sv rtl/hwq_ring.sv
  tb/sram_fault_pkg.sv tb/fakeregfile_128x64.sv tb/hwq_ref_model.sv tb/hwq_tb.sv
)

if [ "${NO_BUILD:-0}" != 1 ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module hwq_tb --timescale 1ns/1ps -j "$threads" \
    --Mdir "$out/obj" -o hwq_tb "${files[@]}" "${cells[@]}" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "build failed"; exit 1; }
fi

failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/hwq_tb" $run +period_ns=1 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    failed=$((failed + 1))
  fi
done
printf 'total %.2f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
