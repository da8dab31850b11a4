#!/bin/sh
# usage: prove.sh "EQUIV_RUN" FOLDER [EXPECTED_EXIT]
# Runs the job of FOLDER there, prints the verdict line and passes only when
# the checker exits as expected (0, a proof, unless told otherwise).
set -u
run="$1"
folder="$2"
name=$(basename "$folder")
expected="${3:-0}"

# the checker refuses a working folder reached through a link
cd "$(readlink -f "$folder")" || exit 1

$run job.yaml > eqcheck.out 2>&1
status=$?
verdict=$(sed -n 's/^.*\[eqcheck\] Verdict: /Verdict: /p' eqcheck.out)
if [ -z "$verdict" ]; then
  tail -20 eqcheck.out
  echo "$name: no verdict, exit $status"
  exit 1
fi
echo "$name: $verdict"
grep -h 'Found difference\|diagnosis' eqcheck.out | sed 's/^.*\[eqcheck\] /  /' | head -6

if [ "$status" -ne "$expected" ]; then
  echo "$name: exit $status where $expected was expected"
  exit 1
fi
