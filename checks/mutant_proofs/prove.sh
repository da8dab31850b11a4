#!/bin/sh
# usage: prove.sh SBY RTL_DIR WORK GATE [ASSERTION]
# Proves a channel whose GATE takes the inverted clock equal to the channel as built, at every output as the
# partition reads it. With ASSERTION the proof must instead fail on the assertion holding that text.
set -u
sby="$1"
rtl="$2"
work="$3"
gate="$4"
assertion="${5:-}"
here=$(cd "$(dirname "$0")" && pwd)

rm -rf "$work"
mkdir -p "$work"
python3 -B "$here/mutate.py" "$rtl" "$work" "$gate" || exit 1
cp "$here/clock_gate_cell.v" "$here/channel_miter.sv" "$here/channel_miter.sby" \
  "$rtl/fmc_clock_gate.v" "$rtl/fmc_channel.v" "$work/" || exit 1

cd "$work" || exit 1
timeout 900 $sby -f channel_miter.sby > sby.log 2>&1
status=$?
done_line=$(grep 'DONE (' sby.log | tail -1)
echo "$gate: ${done_line:-no verdict, exit $status}"

if [ -z "$assertion" ]; then
  case "$done_line" in
    *'DONE (PASS, rc=0)'*) [ "$status" -eq 0 ] && exit 0 ;;
  esac
  tail -20 sby.log
  exit 1
fi

case "$done_line" in
  *'DONE (FAIL, rc=2)'*) ;;
  *) echo "$gate: expected the proof to fail on '$assertion'"; exit 1 ;;
esac
line=$(sed -n 's/.*failed assertion .* at channel_miter\.sv:\([0-9]*\)\..*/\1/p' sby.log | head -1)
if [ -z "$line" ] || ! sed -n "${line}p" channel_miter.sv | grep -qF "$assertion"; then
  echo "$gate: failed on line ${line:-unknown} of the miter, not on '$assertion'"
  exit 1
fi
echo "$gate: fails on '$assertion' as expected"
