# run_miter MITER LABEL [ASSERTION], sourced by the proofs of one miter each, in the miter's work folder:
# runs MITER.sby with the SymbiYosys command in $sby and judges it. With no ASSERTION the proof must pass;
# with one it must fail on the assertion of MITER.sv whose line holds that text.
run_miter() {
  miter="$1"
  label="$2"
  assertion="${3:-}"
  timeout 900 $sby -f "$miter.sby" > sby.log 2>&1
  status=$?
  done_line=$(grep 'DONE (' sby.log | tail -1)
  echo "$label: ${done_line:-no verdict, exit $status}"

  if [ -z "$assertion" ]; then
    case "$done_line" in
      *'DONE (PASS, rc=0)'*) [ "$status" -eq 0 ] && return 0 ;;
    esac
    tail -20 sby.log
    return 1
  fi

  case "$done_line" in
    *'DONE (FAIL, rc=2)'*) ;;
    *) echo "$label: expected the proof to fail on '$assertion'"; return 1 ;;
  esac
  line=$(sed -n "s/.*failed assertion .* at $miter\\.sv:\\([0-9]*\\)\\..*/\\1/p" sby.log | head -1)
  if [ -z "$line" ] || ! sed -n "${line}p" "$miter.sv" | grep -qF "$assertion"; then
    echo "$label: failed on line ${line:-unknown} of the miter, not on '$assertion'"
    return 1
  fi
  echo "$label: fails on '$assertion' as expected"
}
