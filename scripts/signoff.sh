#!/usr/bin/env bash
# Sign-off of pcc
# Runs the signoff command on the final database in both modes and at every corner, then the project's own
# checks on the final netlist and database. Each result goes into build/signoff-summary.txt. The script fails
# when signoff ends in FAIL or ERROR, or when an own check fails whose key is not in signoff/pending.

set -u -o pipefail
cd "$(dirname "$0")/.."
build=build/pcc
summary=build/signoff-summary.txt
mkdir -p build/signoff-logs
: > $summary
status=0

# Look up a pending key
pending() {
  grep -q "^$1[[:space:]]" signoff/pending
}

# Run one own check and record its last line
own_check() {
  local key=$1
  shift
  echo "signoff: running $key: $*"
  "$@" > build/signoff-logs/$key.log 2>&1
  local code=$?
  local last
  last=$(grep -E "PASS|FAIL" build/signoff-logs/$key.log | tail -n 1)
  if [ $code -eq 0 ]; then
    echo "$key pass: $last" | tee -a $summary
  elif pending $key; then
    echo "$key open (pending): $last" | tee -a $summary
  else
    echo "$key FAIL: $last" | tee -a $summary
    status=1
  fi
}

# Check the final views
for file in $build/6_final.odb $build/6_final.v $build/6_final.gds $build/1_synth.v; do
  [ -f $file ] || { echo "signoff: missing $file"; echo "SIGNOFF SCRIPT FAIL"; exit 1; }
done

# Run the signoff command
echo "signoff: signoff run signoff/pcc.toml"
signoff run signoff/pcc.toml --out build/signoff > build/signoff-logs/signoff.log 2>&1
code=$?
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' build/signoff-logs/signoff.log | tail -n 1)
echo "signoff: ${verdict:-no verdict} (exit $code)" | tee -a $summary
case "$verdict" in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
  *) status=1 ;;
esac

# Run the project's own checks
# The clock and power checks take their wires from the SPEF files that the signoff run extracted.
own_check scan_shift_sim tests/scan/run.sh $build/6_final.v
own_check fourstate_reset tests/fourstate/run.sh $build/6_final.v
own_check clock_insertion_skew scripts/clock_tree_check.sh --spef-dir build/signoff/parasitics $build/6_final.odb
own_check idle_power_ratio tests/power/run.sh $build/6_final.v build/signoff/parasitics/slow_1p08V_125C.spef \
  build/signoff/parasitics/typ_1p20V_25C.spef
own_check floorplan python3 scripts/check_floorplan.py --build $build

echo "signoff: summary in $summary"
cat $summary
if [ $status -ne 0 ]; then
  echo "SIGNOFF SCRIPT FAIL"
  exit 1
fi
echo "SIGNOFF SCRIPT DONE"
