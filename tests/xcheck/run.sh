#!/bin/bash
# Four-state reset check of hwq_ring in Icarus, with the kit's clock gate model
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${XCHECK_OUT:-build/tb/xcheck}
mkdir -p "$out"
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Icarus does not parse concurrent assertions, so the configuration bus comes
# from a copy without its one assertion, which the Verilator bench runs. The
# copy must differ from the source by exactly that statement.
awk '/a_request_held : assert property/ { skip = 1 } !skip { print } skip && /\$error\(/ { skip = 0 }' \
  rtl/top/hwq_cfg_bus.sv > "$out/hwq_cfg_bus.sv"
removed=$(diff rtl/top/hwq_cfg_bus.sv "$out/hwq_cfg_bus.sv" | grep -c '^<')
if [ "$removed" -ne 3 ]; then
  echo "XCHECK FAIL: expected to drop the 3 lines of the bus's assertion, dropped $removed"
  exit 1
fi
top_rtl=()
for file in rtl/top/*.sv; do
  if [ "$file" = rtl/top/hwq_cfg_bus.sv ]; then
    top_rtl+=("$out/hwq_cfg_bus.sv")
  else
    top_rtl+=("$file")
  fi
done

files=(
  rtl/hwq_pkg.sv rtl/lib/*.sv rtl/stop/*.sv rtl/hwq_stop.sv "${top_rtl[@]}" rtl/hwq_ring.sv
  tb/sram_fault_pkg.sv tb/fakeregfile_128x64.sv tests/xcheck/hwq_xcheck_tb.sv
)

if ! iverilog -g2012 -s hwq_xcheck_tb -o "$out/xcheck.vvp" "${files[@]}" -l "$kit_cells" > "$out/build.log" 2>&1; then
  grep -v "constant selects" "$out/build.log" | head -20
  echo "XCHECK FAIL: Icarus could not build the design"
  exit 1
fi

vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
result=$(grep -E "^XCHECK (PASS|FAIL)" "$out/run.log" | tail -n 1)
if [ -z "$result" ]; then
  tail -n 20 "$out/run.log"
  echo "XCHECK FAIL: the simulation ended without a result"
  exit 1
fi
grep -v "^XCHECK" "$out/run.log" | grep -i "unknown" | head -5
echo "$result"
[[ "$result" == "XCHECK PASS"* ]]
