#!/bin/bash
set -o pipefail

export TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF OUT
threads=${THREADS:-2}

for name in TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF OUT; do
  if [ -z "${!name}" ]; then
    echo "FAIL  $name is not set"
    exit 1
  fi
done
for name in TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF; do
  if [ ! -f "${!name}" ] || [ ! -r "${!name}" ] || [ ! -s "${!name}" ]; then
    echo "FAIL  $name ${!name} is missing, unreadable or empty"
    exit 1
  fi
done

mkdir -p "$OUT"
rm -f "$OUT"/summary.txt "$OUT"/func_* "$OUT"/shift_*
summary=$OUT/summary.txt
status=0
failed_sessions=0

# one corner a session, since OpenSTA mixes the clock latencies of loaded corners
for corner in SS FF; do
  for mode in func shift; do
    session=${mode}_${corner,,}
    CORNER=$corner MODE=$mode /usr/bin/time -o "$OUT/$session.time" -f '%e s elapsed, %M kB peak' \
      sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$OUT/$session.log" 2>&1
    code=$?
    # a session that ends without its verdict line failed, whatever its exit code
    verdict=$(tail -n 1 "$OUT/$session.txt" 2>/dev/null)
    case $verdict in
      "ok    $mode $corner: "*) ;;
      "FAIL  $mode $corner: "*) code=1 ;;
      *)
        echo "FAIL  $mode $corner: session ended without a verdict, exit $code, see $OUT/$session.log" >> "$OUT/$session.txt"
        code=1
        ;;
    esac
    echo "      $mode $corner: $(cat "$OUT/$session.time" 2>/dev/null | tail -n 1)" >> "$OUT/$session.txt"
    tee -a "$summary" < "$OUT/$session.txt"
    if [ $code -ne 0 ]; then
      status=1
      failed_sessions=$((failed_sessions + 1))
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "ok    flat timing: every mode and corner passed" | tee -a "$summary"
else
  echo "FAIL  flat timing: $failed_sessions of 4 sessions failed, see $summary" | tee -a "$summary"
fi
exit $status
