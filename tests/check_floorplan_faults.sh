#!/bin/sh
# Each case breaks one rule of the floorplan in a copy of the placed partition and must make the check fail on it.
set -u
check="$1"
def="$2"
lefs="$3"
work=build/tests/floorplan
mkdir -p "$work"
passed=0
failed=0

while IFS='	' read -r name item expression; do
  case "$name" in
    ''|'#'*) continue ;;
  esac
  broken="$work/$name.def"
  sed -e "$expression" "$def" > "$broken"
  if cmp -s "$def" "$broken"; then
    echo "case $name FAIL: the expression changed nothing"
    failed=$((failed + 1))
    continue
  fi
  FMC_LEVEL=fmc_part FMC_STAGE=placed FMC_DEF="$broken" FMC_CONFIG=flow/fmc_part/config.mk FMC_LEFS="$lefs" \
    FMC_PENDING=/dev/null FMC_SCAN_CHAINS="0 3" $check > "$work/$name.log" 2>&1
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
