# Run-and-verdict functions of the mutant proofs, sourced by the proof of each miter in the miter's work
# folder. The SymbiYosys command is in $sby.

# run_task MITER LABEL [TASK]: runs TASK of MITER.sby (the file's only task when none is given), logged to
# TASK.log (sby.log), and sets status, verdict (the DONE line) and failed (the place of the first failed
# assertion, FILE:LINE.COLUMNS).
run_task() {
  log="${3:-sby}.log"
  timeout 900 $sby -f "$1.sby" ${3:+"$3"} > "$log" 2>&1
  status=$?
  verdict=$(grep 'DONE (' "$log" | tail -1)
  elapsed=$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\)).*/\1/p' "$log" | tail -1)
  failed=$(sed -n 's/.*failed assertion .* at \([^ ]*\) step .*/\1/p' "$log" | head -1)
  echo "$2${3:+, $3}: ${verdict:-no verdict, exit $status}${elapsed:+ in $elapsed s}"
}

# passed: the last run proved every assertion; otherwise its log's tail is shown
passed() {
  case "$verdict" in
    *'DONE (PASS, rc=0)'*) [ "$status" -eq 0 ] && return 0 ;;
  esac
  tail -20 "$log"
  return 1
}

# failed_text FILE: the line of the last run's first failed assertion, if that assertion is in FILE
failed_text() {
  line=$(echo "$failed" | sed -n "s/^$1:\([0-9]*\)\..*/\1/p")
  [ -n "$line" ] && sed -n "${line}p" "$1"
}

# failed_on FILE TEXT: the last run failed, first on an assertion of FILE whose line holds TEXT
failed_on() {
  case "$verdict" in
    *'DONE (FAIL, rc=2)'*) failed_text "$1" | grep -qF "$2" ;;
    *) return 1 ;;
  esac
}

# run_miter MITER LABEL [ASSERTION]: runs MITER.sby's only task. With no ASSERTION the proof must pass; with
# one it must fail on the assertion of MITER.sv whose line holds that text.
run_miter() {
  run_task "$1" "$2"
  [ -z "${3:-}" ] && { passed; return; }
  if ! failed_on "$1.sv" "$3"; then
    echo "$2: expected the proof to fail on '$3'; it failed at ${failed:-no assertion}"
    return 1
  fi
  echo "$2: fails on '$3' as expected"
}
