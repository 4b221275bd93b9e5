# Steps that run whatever the earlier ones gave, each with its log in $STEP_LOGS,
# and a count at the end. Sourced by ci.sh and signoff.sh.
mkdir -p "$STEP_LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=$STEP_LOGS/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

summary() {
  echo
  if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
