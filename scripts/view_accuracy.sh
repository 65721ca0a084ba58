#!/bin/bash
set -o pipefail
source scripts/own_checks.sh || { echo "FAIL  scripts/own_checks.sh cannot be read from $PWD"; exit 1; }

# LEVEL=tile times the tile's views in the top, LEVEL=top the top's own
LEVEL=${LEVEL:-tile}
TOP_NETLIST=${TOP_NETLIST:-build/tiv_top/final.v}
TOP_SPEF=${TOP_SPEF:-build/tiv_top/final.spef}
TILE_NETLIST=${TILE_NETLIST:-build/tiv_tile/final.v}
TILE_SPEF=${TILE_SPEF:-build/tiv_tile/views/tiv_tile.spef}
case $LEVEL in
  tile) VIEWS=${VIEWS:-build/tiv_tile/views}; OUT=${OUT:-build/own_checks/view_accuracy}; check="view accuracy" ;;
  top) VIEWS=${VIEWS:-build/tiv_top/handoff}; OUT=${OUT:-build/own_checks/top_view_accuracy}; check="top view accuracy" ;;
  *) echo "FAIL  LEVEL is $LEVEL, not tile or top"; exit 1 ;;
esac
CORNERS=${CORNERS:-SS FF}
MODES=${MODES:-func shift}
# two flat sessions and a view session run at once, one thread each
threads=${THREADS:-1}
export LEVEL TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF OUT

mkdir -p "$OUT"
summary=$OUT/summary.txt
rm -f "$summary"

# A flat table is kept while its inputs, level and scripts are unchanged, since
# a flat session takes about 7 GB and several minutes and the netlists do not
# change when only the views do. REUSE_FLAT=0 times it again.
script=scripts/view_accuracy.tcl
flat_current() {
  local table=$1
  [ "${REUSE_FLAT:-1}" = 1 ] && [ -s "$table" ] && [ "$(tail -n 1 "$table")" = end ] || return 1
  for name in TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF; do
    grep -qxF "$(printf 'source\t%s\t%s\t%s\t%s' "$name" "${!name}" "$(stat -c %s "${!name}")" "$(stat -c %Y "${!name}")")" "$table" || return 1
  done
  grep -qxF "$(printf 'source\tlevel\t%s' "$LEVEL")" "$table" || return 1
  for file in $script scripts/own_checks.tcl; do
    grep -qxF "$(printf 'source\tscript\t%s\t%s\t%s' $file "$(stat -c %s $file)" "$(stat -c %Y $file)")" "$table" || return 1
  done
}

session() {
  local model=$1 corner=$2 mode=$3
  local name=${model}_${mode}_${corner,,}
  TILE_LIB=$VIEWS/tiv_tile_${corner,,}.lib TOP_LIB=$VIEWS/tiv_top_${corner,,}.lib MODEL=$model CORNER=$corner MODE=$mode \
    /usr/bin/time -o "$OUT/$name.time" -f '%e s elapsed, %M kB peak' \
    sta -no_init -no_splash -threads "$threads" -exit $script > "$OUT/$name.log" 2>&1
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
    MODEL=compare CORNER=$corner MODE=$mode sta -no_init -no_splash -exit $script > "$compare_log" 2>&1
    code=$?
    case $(tail -n 1 "$compare_log") in
      "ok    $corner $mode: "*) ;;
      *) code=1 ;;
    esac
    grep -v "^      " "$compare_log" | tee -a "$summary"
    [ $code -eq 0 ] || status=1
  done
done

finish "$check: $VIEWS within the bound of flat timing at $CORNERS in $MODES" "$check: $VIEWS, see $summary"
