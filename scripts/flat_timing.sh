#!/bin/bash
set -o pipefail
source scripts/own_checks.sh || { echo "FAIL  scripts/own_checks.sh cannot be read from $PWD"; exit 1; }

export TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF OUT
threads=${THREADS:-2}

for name in TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF OUT; do
  if [ -z "${!name}" ]; then
    echo "FAIL  $name is not set"
    exit 1
  fi
done
require_inputs TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF

mkdir -p "$OUT"
rm -f "$OUT"/summary.txt "$OUT"/func_* "$OUT"/shift_*
summary=$OUT/summary.txt
status=0
failed_sessions=0

# one corner a session, since OpenSTA mixes the clock latencies of loaded corners
for corner in SS FF; do
  for mode in func shift; do
    run_session ${mode}_${corner,,} "$mode $corner" \
      env CORNER=$corner MODE=$mode sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl
  done
done

finish "flat timing: every mode and corner passed" "flat timing: $failed_sessions of 4 sessions failed, see $summary"
