require_inputs() {
  for name in "$@"; do
    if [ ! -f "${!name}" ] || [ ! -r "${!name}" ] || [ ! -s "${!name}" ]; then
      echo "FAIL  $name ${!name} is missing, unreadable or empty"
      exit 1
    fi
  done
}

# runs one session, whose summary $OUT/NAME.txt ends with its verdict on
# LABEL, and adds that summary to $summary
run_session() {
  local name=$1 label=$2
  shift 2
  /usr/bin/time -o "$OUT/$name.time" -f '%e s elapsed, %M kB peak' "$@" > "$OUT/$name.log" 2>&1
  local code=$?
  # a session that ends without its verdict line failed, whatever its exit code
  case $(tail -n 1 "$OUT/$name.txt" 2>/dev/null) in
    "ok    $label: "*) ;;
    "FAIL  $label: "*) code=1 ;;
    *)
      echo "FAIL  $label: session ended without a verdict, exit $code, see $OUT/$name.log" >> "$OUT/$name.txt"
      code=1
      ;;
  esac
  echo "      $label: $(tail -n 1 "$OUT/$name.time" 2>/dev/null)" >> "$OUT/$name.txt"
  tee -a "$summary" < "$OUT/$name.txt"
  if [ $code -ne 0 ]; then
    status=1
    failed_sessions=$((failed_sessions + 1))
  fi
}

# closing verdict: the first text when every session passed, else the second
finish() {
  if [ $status -eq 0 ]; then
    echo "ok    $1" | tee -a "$summary"
  else
    echo "FAIL  $2" | tee -a "$summary"
  fi
  exit $status
}
