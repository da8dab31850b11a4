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

. "$here/verdict.sh"

run_task $miter "$name" proof$suffix
if [ -z "$change" ]; then
  passed
  exit
fi
if ! failed_on $miter.sv "$assertion"; then
  echo "$name: expected the proof to fail on '$assertion'; it failed at ${failed:-no assertion}"
  exit 1
fi
echo "$name: fails on '$assertion' as expected"

# a counterexample of the proof need not reach a pin, so the shortest run to a bus read is replayed instead
run_task $miter "$name" bus_read$suffix
if ! failed_on $miter.sv "${word}_read"; then
  echo "$name: no bus read returns differing $word words within 40 steps (failed at ${failed:-no assertion})"
  exit 1
fi

python3 -B "$here/mask_witness.py" ${miter}_bus_read$suffix/engine_0/trace.yw trace.yw || exit 1
run_task $miter "$name" outputs$suffix
pin=$(failed_on mask_outputs.sv "assert (" && failed_text mask_outputs.sv | sed -n 's/^ *assert (\([a-z_]*\)_a == .*/\1/p')
if [ -z "$pin" ]; then
  echo "$name: the bus read changed no pin of the partition (failed at ${failed:-no assertion})"
  exit 1
fi
echo "$name: the bus read changes $pin as expected"
