#!/bin/bash
# Scan shift through every chain of the stop netlist and of the whole ring
# Usage: scripts/scan_shift.sh [STOP_NETLIST [RING_NETLIST]]
# Each netlist is a Verilog file or an OpenROAD database. RING_NETLIST "none"
# checks the stop alone.
set -euo pipefail
cd "$(dirname "$0")/.."

stop=${1:-build/stop/3_3_place.odb}
ring=${2:-build/ring/place.odb}
out=build/gate/scan
rm -rf "$out"
mkdir -p "$out"

# Netlists
netlist() {
  local source=$1 name=$2
  if [ ! -f "$source" ]; then
    echo "scan_shift: FAIL no netlist $source" >&2
    exit 1
  fi
  case $source in
    *.odb)
      printf 'read_db %s\nwrite_verilog %s\n' "$source" "$out/$name.v" > "$out/write_$name.tcl"
      openroad -no_init -exit -threads 1 "$out/write_$name.tcl" > "$out/write_$name.log" 2>&1 \
        || { tail "$out/write_$name.log"; echo "scan_shift: FAIL writing $name from $source" >&2; exit 1; }
      echo "$out/$name.v"
      ;;
    *)
      echo "$source"
      ;;
  esac
}

stop_v=$(netlist "$stop" stop)
echo "stop netlist: $stop"
netlists=("$stop_v")
levels=(stop)
if [ "$ring" != none ]; then
  ring_v=$(netlist "$ring" ring)
  echo "ring netlist: $ring"
  netlists+=("$ring_v")
  levels+=(ring)
fi

tests/gate/cell_models.sh "$out/cells" "${netlists[@]}"

# Chains traced from SI and QN, then one Icarus build a level
sources=(tests/gate/scan_shift_tb.sv "$out/cells/cells.v" "$out/cells/extra_cells.v"
         tb/sram_fault_pkg.sv tb/fakeregfile_128x64.sv)
failed=0
for level in "${levels[@]}"; do
  mkdir -p "$out/$level"
  if [ "$level" = stop ]; then
    top=hwq_stop
    files=("$stop_v")
    defines=()
  else
    top=hwq_ring
    files=("$ring_v" "$stop_v")
    defines=(-DSCAN_RING)
  fi

  if ! python3 scripts/scan_shift.py "$top" "${files[@]}" --include "$out/$level/scan_chains.svh" \
       | tee "$out/$level/chains.log"; then
    failed=1
    continue
  fi
  iverilog -g2012 "${defines[@]}" -I "$out/$level" -s scan_shift_tb -o "$out/$level/scan.vvp" \
    "${sources[@]}" "${files[@]}" > "$out/$level/build.log" 2>&1 \
    || { tail "$out/$level/build.log"; echo "scan_shift: FAIL $level build"; failed=1; }
done

# The two simulations run side by side
pids=()
for level in "${levels[@]}"; do
  if [ -f "$out/$level/scan.vvp" ]; then
    ( start=$(date +%s)
      vvp -n "$out/$level/scan.vvp" > "$out/$level/shift.log" 2>&1 || true
      echo "$(( $(date +%s) - start )) s" > "$out/$level/seconds" ) &
    pids+=($!)
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

for level in "${levels[@]}"; do
  log=$out/$level/shift.log
  if [ ! -f "$log" ]; then
    continue
  fi
  grep -E "wrong|unknown" "$log" | grep -v " 0 wrong, 0 unknown" || true
  result=$(grep -E "^SCAN (PASS|FAIL)" "$log" || echo "SCAN FAIL: no result in $log")
  echo "$level: $result ($(cat "$out/$level/seconds" 2>/dev/null || echo "? s"))"
  case $result in
    "SCAN PASS"*) ;;
    *) failed=1 ;;
  esac
done

if [ "$failed" -ne 0 ]; then
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS"
