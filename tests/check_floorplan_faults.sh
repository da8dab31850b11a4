#!/bin/sh
# Each case breaks one rule of the floorplan in a copy of a placed level (the partition, or the top for a case
# whose name starts with top_) and must make the check fail on it.
set -u
check="$1"
part_def="$2"
part_lefs="$3"
top_def="$4"
top_lefs="$5"
work=build/tests/floorplan
mkdir -p "$work"
passed=0
failed=0

while IFS='	' read -r name item expression; do
  case "$name" in
    ''|'#'*) continue ;;
  esac
  case "$name" in
    top_*) level=fmc_top; def="$top_def"; lefs="$top_lefs"; chains="16 18" ;;
    *) level=fmc_part; def="$part_def"; lefs="$part_lefs"; chains="0 3" ;;
  esac
  broken="$work/$name.def"
  sed -e "$expression" "$def" > "$broken"
  if cmp -s "$def" "$broken"; then
    echo "case $name FAIL: the expression changed nothing"
    failed=$((failed + 1))
    continue
  fi
  FMC_LEVEL=$level FMC_STAGE=placed FMC_DEF="$broken" FMC_CONFIG=flow/$level/config.mk FMC_LEFS="$lefs" \
    FMC_PENDING=/dev/null FMC_SCAN_CHAINS="$chains" $check > "$work/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "floorplan $item FAIL" "$work/$name.log"; then
    echo "case $name PASS: $item failed as it must"
    passed=$((passed + 1))
  else
    echo "case $name FAIL: exit $status, $item did not fail"
    failed=$((failed + 1))
  fi
done < tests/cases/floorplan_faults.tsv

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
