# one check: its log, and a status line that the summary reads
step() {
  local name=$1
  shift
  local log=$STEPS/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "pass $name $((SECONDS - start))" > "$STEPS/$name.status"
  else
    echo "FAIL $name $((SECONDS - start))" > "$STEPS/$name.status"
    return 1
  fi
}

# a signoff verdict outside ACCEPTED fails the step; CI takes open items and partial runs
ACCEPTED=${ACCEPTED:-PASS|PARTIAL|OPEN}
signoff_step() {
  local out
  out=$(signoff "$@" 2>&1)
  local status=$?
  echo "$out"
  [ $status -eq 0 ] && echo "$out" | tail -n 1 | grep -q -E "^SIGNOFF ($ACCEPTED)( |$)"
}

# one line a check and a closing count; a check that did not run counts as failed
summary() {
  local title=$1
  local expected=$2
  local passed=0
  local failed=0
  local status verdict name seconds
  for status in "$STEPS"/*.status; do
    [ -f "$status" ] || continue
    read -r verdict name seconds < "$status"
    echo "$verdict  $name ($seconds s)"
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      tail -n 15 "$STEPS/$name.log" | sed 's/^/      /'
    fi
  done
  if [ $((passed + failed)) -lt "$expected" ]; then
    echo "$((expected - passed - failed)) checks did not run"
    failed=$((expected - passed))
  fi
  echo "$title: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
