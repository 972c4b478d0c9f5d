#!/bin/bash
# Four-state reset check of hwq_ring in Icarus, with the kit's clock gate model
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${XCHECK_OUT:-build/tb/xcheck}
mkdir -p "$out"
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Icarus does not parse concurrent assertions, so each module that holds one
# comes from a copy without it (the Verilator bench runs them). Each copy must
# differ from its source by exactly the three lines of each assertion.
strip_assertions() {
  local file=$1 copy=$2 count removed
  awk '/^ *[a-z_]+ : assert property/ { skip = 1 } !skip { print } skip && /\$error\(/ { skip = 0 }' "$file" > "$copy"
  count=$(grep -c 'assert property' "$file")
  removed=$(diff "$file" "$copy" | grep -c '^<')
  if [ "$removed" -ne $((3 * count)) ]; then
    echo "XCHECK FAIL: expected to drop $((3 * count)) lines of assertions from $file, dropped $removed"
    exit 1
  fi
}

top_rtl=()
for file in rtl/top/*.sv; do
  if grep -q 'assert property' "$file"; then
    strip_assertions "$file" "$out/$(basename "$file")"
    top_rtl+=("$out/$(basename "$file")")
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
