#!/bin/bash
# MBIST on the gate-level ring with eight gate-level stops and the SRAM model
# Usage: scripts/gate_mbist.sh [RING_NETLIST [STOP_NETLIST]]
# Each netlist is a Verilog file or an OpenROAD database. RING_NETLIST "rtl"
# runs the RTL top with gate-level stops.
set -euo pipefail
cd "$(dirname "$0")/.."

ring=${1:-build/ring/place.odb}
stop=${2:-build/stop/3_3_place.odb}
out=build/gate/mbist
rm -rf "$out"
mkdir -p "$out"

# The second run makes this macro fail and expects it alone in BIST_STATUS
fault=${FAULT:-"+fault_stop=u_stop5 +fault_bank=u_bank2 +fault_half=u_sram1 +fault_bit=17 +fault_value=0"}

# Netlists
netlist() {
  local source=$1 name=$2
  if [ ! -f "$source" ]; then
    echo "gate_mbist: FAIL no netlist $source" >&2
    exit 1
  fi
  case $source in
    *.odb)
      printf 'read_db %s\nwrite_verilog %s\n' "$source" "$out/$name.v" > "$out/write_$name.tcl"
      openroad -no_init -exit -threads 1 "$out/write_$name.tcl" > "$out/write_$name.log" 2>&1 \
        || { tail "$out/write_$name.log"; echo "gate_mbist: FAIL writing $name from $source" >&2; exit 1; }
      echo "$out/$name.v"
      ;;
    *)
      echo "$source"
      ;;
  esac
}

stop_v=$(netlist "$stop" stop)
echo "stop netlist: $stop"
if [ "$ring" = rtl ]; then
  top_files=(rtl/hwq_pkg.sv rtl/lib/*.sv rtl/stop/*.sv rtl/top/*.sv rtl/hwq_ring.sv)
  echo "ring: RTL top, not a netlist"
  tests/gate/cell_models.sh "$out/cells" "$stop_v" rtl/lib/hwq_clock_gate.sv
else
  top_files=("$(netlist "$ring" ring)")
  echo "ring netlist: $ring"
  tests/gate/cell_models.sh "$out/cells" "$stop_v" "${top_files[0]}"
fi

# One four-state Icarus build, two runs side by side
iverilog -g2012 -s mbist_gate_tb -o "$out/mbist.vvp" \
  tb/sram_fault_pkg.sv tests/gate/mbist_gate_tb.sv "${top_files[@]}" "$stop_v" \
  "$out/cells/cells.v" "$out/cells/extra_cells.v" tb/fakeregfile_128x64.sv > "$out/build.log" 2>&1 \
  || { tail "$out/build.log"; echo "gate_mbist: FAIL build"; exit 1; }

run() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  vvp -n "$out/mbist.vvp" "$@" > "$out/$name.log" 2>&1 || true
  echo "$(( $(date +%s) - start )) s" > "$out/$name.seconds"
}

# shellcheck disable=SC2086
run fault $fault &
fault_pid=$!
run clean
wait "$fault_pid"

failed=0
for name in clean fault; do
  log=$out/$name.log
  echo "$name run ($(cat "$out/$name.seconds")):"
  grep -E "^(fault:|MBIST_CONTROL|stop [0-7] BIST_STATUS|error)" "$log" | sed 's/^/  /' || true
  result=$(grep -E "^MBIST (PASS|FAIL)" "$log" || echo "MBIST FAIL: no result in $log")
  echo "  $result"
  case $result in
    "MBIST PASS"*) ;;
    *) failed=1 ;;
  esac
done

if [ "$failed" -ne 0 ]; then
  echo "gate_mbist: FAIL"
  exit 1
fi
echo "gate_mbist: PASS"
