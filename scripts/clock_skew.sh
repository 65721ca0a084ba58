#!/bin/bash
set -o pipefail

export TOP_DB=${TOP_DB:-build/tiv_top/final.odb}
export TOP_SPEF=${TOP_SPEF:-build/tiv_top/final.spef}
export SDC=${SDC:-constraints/tiv_top_func.sdc}
export OUT=${OUT:-build/own_checks/clock_skew}
export TOLERANCE_PS=${1:-${TOLERANCE_PS:-30}}
export THREADS=${THREADS:-2}
views=${TOP_VIEWS:-build/tiv_top/views}

for name in TOP_DB TOP_SPEF SDC; do
  if [ ! -f "${!name}" ] || [ ! -r "${!name}" ] || [ ! -s "${!name}" ]; then
    echo "FAIL  $name ${!name} is missing, unreadable or empty"
    exit 1
  fi
done

mkdir -p "$OUT"
rm -f "$OUT"/summary.txt "$OUT"/skew_*
summary=$OUT/summary.txt
status=0
failed_sessions=0
echo "      inputs: $TOP_DB, $TOP_SPEF, $views, $SDC, limit $TOLERANCE_PS ps" | tee -a "$summary"

# one corner a session, since OpenSTA mixes the clock latencies of loaded corners
for corner in SS FF; do
  session=skew_${corner,,}
  export CORNER=$corner TILE_LIB=$views/tiv_tile_${corner,,}.lib
  /usr/bin/time -o "$OUT/$session.time" -f '%e s elapsed, %M kB peak' \
    openroad -no_init -no_splash -threads "$THREADS" -exit scripts/clock_skew.tcl > "$OUT/$session.log" 2>&1
  code=$?
  # a session that ends without its verdict line failed, whatever its exit code
  verdict=$(tail -n 1 "$OUT/$session.txt" 2>/dev/null)
  case $verdict in
    "ok    clock skew $corner: "*) ;;
    "FAIL  clock skew $corner: "*) code=1 ;;
    *)
      echo "FAIL  clock skew $corner: session ended without a verdict, exit $code, see $OUT/$session.log" >> "$OUT/$session.txt"
      code=1
      ;;
  esac
  echo "      clock skew $corner: $(tail -n 1 "$OUT/$session.time" 2>/dev/null)" >> "$OUT/$session.txt"
  tee -a "$summary" < "$OUT/$session.txt"
  if [ $code -ne 0 ]; then
    status=1
    failed_sessions=$((failed_sessions + 1))
  fi
done

if [ $status -eq 0 ]; then
  echo "ok    clock skew: every tile within $TOLERANCE_PS ps of the top's mean at SS and FF" | tee -a "$summary"
else
  echo "FAIL  clock skew: $failed_sessions of 2 corners failed, see $summary" | tee -a "$summary"
fi
exit $status
