#!/bin/bash
set -o pipefail
source scripts/own_checks.sh || { echo "FAIL  scripts/own_checks.sh cannot be read from $PWD"; exit 1; }

export TOP_DB=${TOP_DB:-build/tiv_top/final.odb}
export TOP_SPEF=${TOP_SPEF:-build/tiv_top/final.spef}
export SDC=${SDC:-constraints/tiv_top_func.sdc}
export OUT=${OUT:-build/own_checks/clock_skew}
export TOLERANCE_PS=${1:-${TOLERANCE_PS:-30}}
export THREADS=${THREADS:-2}
views=${TOP_VIEWS:-build/tiv_top/views}

require_inputs TOP_DB TOP_SPEF SDC

mkdir -p "$OUT"
rm -f "$OUT"/summary.txt "$OUT"/skew_*
summary=$OUT/summary.txt
status=0
failed_sessions=0
echo "      inputs: $TOP_DB, $TOP_SPEF, $views, $SDC, limit $TOLERANCE_PS ps" | tee -a "$summary"

# one corner a session, since OpenSTA mixes the clock latencies of loaded corners
for corner in SS FF; do
  export CORNER=$corner TILE_LIB=$views/tiv_tile_${corner,,}.lib
  run_session skew_${corner,,} "clock skew $corner" \
    openroad -no_init -no_splash -threads "$THREADS" -exit scripts/clock_skew.tcl
done

finish "clock skew: every tile within $TOLERANCE_PS ps of the top's mean at SS and FF" \
  "clock skew: $failed_sessions of 2 corners failed, see $summary"
