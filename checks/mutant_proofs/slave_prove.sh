#!/bin/sh
# usage: slave_prove.sh SBY RTL_DIR WORK ANSWERED [ASSERTION]
# Proves the AHB slave with its answered flag made ANSWERED equal to the slave as built, at every output as
# a master takes it, with the vector side held to the handshake (slave_miter.sv). With ASSERTION the proof
# must instead fail on the assertion holding that text.
set -u
sby="$1"
rtl="$2"
work="$3"
answered="$4"
assertion="${5:-}"
here=$(cd "$(dirname "$0")" && pwd)
built='wire answered = (state == STATE_WAIT) \& vector_ready \& acknowledged;'

rm -rf "$work"
mkdir -p "$work"
grep -q "^  $(echo "$built" | sed 's/\\&/\&/g')\$" "$rtl/fmc_ahb_slave.v" || {
  echo "slave: the answered flag of $rtl/fmc_ahb_slave.v is not as this proof takes it"; exit 1; }
escaped=$(printf '%s' "$answered" | sed 's/[&/\]/\\&/g')
sed -e 's/^module fmc_ahb_slave (/module fmc_ahb_slave_mutant (/' \
    -e "s/^  $built\$/  wire answered = $escaped;/" "$rtl/fmc_ahb_slave.v" > "$work/fmc_ahb_slave_mutant.v"
grep -qF "wire answered = $answered;" "$work/fmc_ahb_slave_mutant.v" || { echo "slave: the change was not made"; exit 1; }
cp "$here/clock_gate_cell.v" "$here/slave_miter.sv" "$here/slave_miter.sby" \
  "$rtl/fmc_clock_gate.v" "$rtl/fmc_sync.v" "$rtl/fmc_ahb_slave.v" "$work/" || exit 1

cd "$work" || exit 1
. "$here/verdict.sh"
run_miter slave_miter "answered = $answered" "$assertion"
