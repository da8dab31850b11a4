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
. "$here/verdict.sh"
run_miter channel_miter "$gate" "$assertion"
