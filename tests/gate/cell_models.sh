#!/bin/bash
# Cell models for gate-level simulation of ASAP7 netlists
# Usage: tests/gate/cell_models.sh OUT_DIR NETLIST...
set -euo pipefail

out=$1
shift
mkdir -p "$out"
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# Functions of every standard cell, all three thresholds, from Liberty
reads=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    for lib in "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*; do
      reads+="read_liberty -ignore_miss_func $lib; "
    done
  done
done
yosys -q -l "$out/cells.log" -p "$reads opt_clean -purge; write_verilog -noattr $out/cells.v" > /dev/null \
  || { tail "$out/cells.log"; echo "cell_models: yosys failed" >&2; exit 1; }

# Liberty describes the clock gates by a state table, which read_liberty skips,
# so every clock gate in the netlists gets this latch model instead
: > "$out/extra_cells.v"
for master in $(grep -ohE '^ *ICGx[A-Za-z0-9_]+' "$@" | awk '{print $1}' | sort -u); do
  cat >> "$out/extra_cells.v" <<END
module $master (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
END
done

# Taps, fillers and decaps have no pins and no Liberty view
for master in $(grep -ohE '^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(\);' "$@" | awk '{print $1}' | sort -u); do
  if ! grep -q "^module $master[ (;]" "$out/cells.v" "$out/extra_cells.v"; then
    echo "module $master; endmodule" >> "$out/extra_cells.v"
  fi
done
