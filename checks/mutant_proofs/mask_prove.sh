#!/bin/sh
# usage: mask_prove.sh [--unit capture] SBY RTL_DIR WORK [CHANGE ASSERTION]
# Proves that the mask unit with its SRAM enable stuck at 1 out of reset gives the modes of the unit as built,
# inside the partition as the top drives it. CHANGE is enable=EXPR (EXPR in place of 'access_select | tag_valid')
# or requests=any (no request rule), and with it the proof must fail on the assertion holding ASSERTION. The
# shortest run to a bus read of differing mask words is then replayed on the partitions built on either unit,
# which must differ at a pin.
# With --unit capture the same is done for capture bank 2 with 1'b1 in place of access_select in its load,
# whose read data and pointer must equal the built bank's. CHANGE is then load=EXPR (EXPR in place of
# 'access_select | record_write') or requests=any.
set -u
unit=mask
if [ "${1:-}" = --unit ]; then
  unit="$2"
  shift 2
fi
sby="$1"
rtl="$2"
work="$3"
change="${4:-}"
assertion="${5:-}"
here=$(cd "$(dirname "$0")" && pwd)

case "$unit" in
  mask)
    key=enable
    expression="1'b1"
    mirror=mask_sram_mirror.sv
    mutant=fmc_mask_unit_mutant.v
    word=mask
    ;;
  capture)
    key=load
    expression="1'b1 | record_write"
    mirror="capture_sram_mirror.sv capture_bank_lane.sv"
    mutant=fmc_capture_bank_mutant.v
    word=bank
    ;;
  *) echo "mask_prove.sh: unknown unit '$unit'"; exit 1 ;;
esac
miter=${unit}_miter

suffix=
case "$change" in
  '') ;;
  "$key"=*) expression="${change#*=}" ;;
  requests=any) suffix=_any_requests ;;
  *) echo "mask_prove.sh: unknown change '$change'"; exit 1 ;;
esac
name="${unit}_enable${change:+ ($change)}"

rm -rf "$work"
mkdir -p "$work"
python3 -B "$here/${unit}_mutate.py" "$rtl" "$work" "$expression" || exit 1
for file in clock_gate_cell.v sram_macro.v $mirror top_pins.sv $miter.sv mask_outputs.sv $miter.sby; do
  cp "$here/$file" "$work/" || exit 1
done
for file in fmc_clock_gate.v fmc_sram_256x64.v fmc_mask_unit.v fmc_access_port.v fmc_channel.v fmc_capture_bank.v \
  fmc_summary.v fmc_part.v fmc_config.vh; do
  cp "$rtl/$file" "$work/" || exit 1
done
printf '%s\n' clock_gate_cell.v sram_macro.v $mirror top_pins.sv $miter.sv mask_outputs.sv \
  $mutant fmc_part_mutant.v fmc_clock_gate.v fmc_sram_256x64.v fmc_mask_unit.v fmc_access_port.v \
  fmc_channel.v fmc_capture_bank.v fmc_summary.v fmc_part.v > "$work/files.f"
cd "$work" || exit 1

# one task, with its verdict and the place of its first failed assertion
run() {
  timeout 900 $sby -f $miter.sby "$1" > "$1.log" 2>&1
  status=$?
  verdict=$(grep 'DONE (' "$1.log" | tail -1)
  elapsed=$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\)).*/\1/p' "$1.log" | tail -1)
  failed=$(sed -n 's/.*failed assertion .* at \([^ ]*\) step .*/\1/p' "$1.log" | head -1)
  echo "$name, $1: ${verdict:-no verdict, exit $status}${elapsed:+ in $elapsed s}"
}

# line of the first failed assertion, if it is in the given file
failed_text() {
  line=$(echo "$failed" | sed -n "s/^$1:\([0-9]*\)\..*/\1/p")
  [ -n "$line" ] && sed -n "${line}p" "$1"
}

run proof$suffix
if [ -z "$change" ]; then
  case "$verdict" in
    *'DONE (PASS, rc=0)'*) [ "$status" -eq 0 ] && exit 0 ;;
  esac
  tail -20 proof.log
  exit 1
fi

case "$verdict" in
  *'DONE (FAIL, rc=2)'*) ;;
  *) echo "$name: expected the proof to fail on '$assertion'"; exit 1 ;;
esac
if ! failed_text $miter.sv | grep -qF "$assertion"; then
  echo "$name: failed at ${failed:-an unknown place}, not on '$assertion'"
  exit 1
fi
echo "$name: fails on '$assertion' as expected"

# a counterexample of the proof need not reach a pin, so the shortest run to a bus read is replayed instead
run bus_read$suffix
case "$verdict" in
  *'DONE (FAIL, rc=2)'*) ;;
  *) echo "$name: no bus read returns differing $word words within 40 steps"; exit 1 ;;
esac
if ! failed_text $miter.sv | grep -qF "${word}_read"; then
  echo "$name: the bus read search failed at ${failed:-an unknown place}, not on the $word word read"
  exit 1
fi

python3 -B "$here/mask_witness.py" ${miter}_bus_read$suffix/engine_0/trace.yw trace.yw || exit 1
run outputs$suffix
case "$verdict" in
  *'DONE (FAIL, rc=2)'*) ;;
  *) echo "$name: the bus read changed no pin of the partition"; exit 1 ;;
esac
pin=$(failed_text mask_outputs.sv | sed -n 's/^ *assert (\([a-z_]*\)_a == .*/\1/p')
if [ -z "$pin" ]; then
  echo "$name: the replay failed at ${failed:-an unknown place}, which compares no pin"
  exit 1
fi
echo "$name: the bus read changes $pin as expected"
