#!/usr/bin/env bash
# Run one stage of the ring top unless its inputs and command are unchanged.
#   stage.sh STAMP LOG INPUT... -- COMMAND...
set -euo pipefail

stamp=$1
log=$2
shift 2
inputs=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ "$#" -eq 0 ]; then
  echo "stage.sh: no command after --" >&2
  exit 2
fi
shift

# Key on file contents, not dates, so a rebuilt but identical netlist stops here
key=$({ printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
name=$(basename "$stamp" .hash)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "ring $name: inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "ring $name: failed, see $log"
  exit 1
fi
grep '^ring' "$log" || true
echo "ring $name: $(( $(date +%s) - start )) s, log in $log"
echo "$key" > "$stamp"
