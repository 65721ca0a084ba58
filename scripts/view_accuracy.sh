#!/bin/bash
set -o pipefail

TOP_NETLIST=${TOP_NETLIST:-build/tiv_top/final.v}
TOP_SPEF=${TOP_SPEF:-build/tiv_top/final.spef}
TILE_NETLIST=${TILE_NETLIST:-build/tiv_tile/final.v}
TILE_SPEF=${TILE_SPEF:-build/tiv_tile/views/tiv_tile.spef}
VIEWS=${VIEWS:-build/tiv_tile/views}
OUT=${OUT:-build/own_checks/view_accuracy}
CORNERS=${CORNERS:-SS FF}
MODES=${MODES:-func shift}
# two flat sessions and a view session run at once, one thread each
threads=${THREADS:-1}
export TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF OUT

mkdir -p "$OUT"
summary=$OUT/summary.txt
rm -f "$summary"

# A flat table is kept while its inputs are unchanged, since a flat session
# takes about 7 GB and several minutes and the netlists do not change when
# only the views do. REUSE_FLAT=0 times it again.
flat_current() {
  local table=$1
  [ "${REUSE_FLAT:-1}" = 1 ] && [ -s "$table" ] && [ "$(tail -n 1 "$table")" = end ] || return 1
  for name in TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF; do
    grep -qxF "$(printf 'source\t%s\t%s\t%s\t%s' "$name" "${!name}" "$(stat -c %s "${!name}")" "$(stat -c %Y "${!name}")")" "$table" || return 1
  done
}

session() {
  local model=$1 corner=$2 mode=$3
  local name=${model}_${mode}_${corner,,}
  TILE_LIB=$VIEWS/tiv_tile_${corner,,}.lib MODEL=$model CORNER=$corner MODE=$mode \
    /usr/bin/time -o "$OUT/$name.time" -f '%e s elapsed, %M kB peak' \
    sta -no_init -no_splash -threads "$threads" -exit scripts/view_accuracy.tcl > "$OUT/$name.log" 2>&1
}

# one corner and mode a session
status=0
for mode in $MODES; do
  pids=()
  for corner in $CORNERS; do
    if flat_current "$OUT/flat_${mode}_${corner,,}.tsv"; then
      echo "      flat $mode $corner: table kept from an earlier run on the same inputs" | tee -a "$summary"
    else
      rm -f "$OUT/flat_${mode}_${corner,,}".*
      session flat "$corner" "$mode" &
      pids+=($!)
    fi
  done
  for corner in $CORNERS; do
    session view "$corner" "$mode"
  done
  for pid in "${pids[@]}"; do
    wait "$pid"
  done

  for corner in $CORNERS; do
    for model in view flat; do
      log=$OUT/${model}_${mode}_${corner,,}.log
      if ! grep -q "^ok    $model $corner $mode" "$log" 2>/dev/null; then
        grep -hs "^FAIL" "$log" | tee -a "$summary"
        echo "FAIL  $model $corner $mode: session ended without its table, see $log" | tee -a "$summary"
        status=1
      fi
    done
    compare_log=$OUT/compare_${mode}_${corner,,}.log
    MODEL=compare CORNER=$corner MODE=$mode sta -no_init -no_splash -exit scripts/view_accuracy.tcl > "$compare_log" 2>&1
    code=$?
    case $(tail -n 1 "$compare_log") in
      "ok    $corner $mode: "*) ;;
      *) code=1 ;;
    esac
    grep -v "^      " "$compare_log" | tee -a "$summary"
    [ $code -eq 0 ] || status=1
  done
done

if [ $status -eq 0 ]; then
  echo "ok    view accuracy: $VIEWS within the bound of flat timing at $CORNERS in $MODES" | tee -a "$summary"
else
  echo "FAIL  view accuracy: $VIEWS, see $summary" | tee -a "$summary"
fi
exit $status
