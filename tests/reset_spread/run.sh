#!/bin/bash
# Builds the ring's bench inside hwq_reset_spread_tb in build/reset_spread (or
# $SPREAD_OUT) and runs the reset spread test: rst_n at its minimum length
# with the top's synchronizer one edge behind the stops', and with each of the
# nine at a random delay up to the bound. A third run, at the former minimum
# of 4 cycles, must fail, to show the test still sees what that left behind.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${SPREAD_OUT:-build/reset_spread}
threads=${THREADS:-4}
mkdir -p "$out"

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

files=(
  rtl/hwq_pkg.sv rtl/lib/*.sv rtl/stop/*.sv rtl/hwq_stop.sv rtl/top/*.sv rtl/hwq_ring.sv
  tb/sram_fault_pkg.sv tb/fakeregfile_128x64.sv tb/hwq_ref_model.sv tb/hwq_tb.sv
  tests/reset_spread/hwq_reset_spread_tb.sv "$out/icg_cell.sv"
)

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module hwq_reset_spread_tb --timescale 1ns/1ps -j "$threads" \
  --Mdir "$out/obj" -o hwq_reset_spread_tb "${files[@]}" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "build failed"; exit 1; }

# Each run: plusargs, then the verdict that its last line must give
runs=(
  "+test=reset_spread +spread=top +seed=1|BENCH PASS"
  "+test=reset_spread +spread=random +seed=2|BENCH PASS"
  "+test=reset_spread +spread=top +seed=1 +rst_cycles=4|BENCH FAIL"
)

failed=0
for entry in "${runs[@]}"; do
  run=${entry%|*}
  verdict=${entry#*|}
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[=,]/_}.log"
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/hwq_reset_spread_tb" $run +period_ns=1 > "$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | tail -n 1)
  case "$verdict" in
    "BENCH PASS") ok=0; [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && ok=1 ;;
    *) ok=0; case "$last" in "BENCH FAIL"*) ok=1 ;; esac ;;
  esac
  printf '%-60s %s (expected %s)\n' "$name" "${last:0:110}" "$verdict"
  if [ "$ok" != 1 ]; then
    failed=$((failed + 1))
  fi
done
echo "reset spread: $failed of ${#runs[@]} runs gave another verdict"
[ "$failed" -eq 0 ]
