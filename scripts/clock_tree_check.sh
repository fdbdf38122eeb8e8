#!/usr/bin/env bash
# Clock tree check at every corner
set -uo pipefail

usage() {
  echo "usage: scripts/clock_tree_check.sh [--spef-dir DIR | --placement | --global] [DB]" >&2
  exit 2
}

# Read the options
repo=$(cd "$(dirname "$0")/.." && pwd)
parasitics=signoff
spef_dir=$repo/build/signoff/parasitics
database=""
while [ $# -gt 0 ]; do
  case "$1" in
    --spef-dir) [ $# -gt 1 ] || usage; spef_dir=$2; shift ;;
    --placement) parasitics=placement ;;
    --global) parasitics=global ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) [ -z "$database" ] || usage; database=$1 ;;
  esac
  shift
done
database=$(realpath -m "${database:-$repo/build/pcc/6_final.odb}")
out=${CLOCK_DIR:-$repo/build/clock_check}
threads=${THREADS:-2}
mkdir -p "$out"
summary=$out/summary.txt

fail() {
  echo "clock_check: $1"
  echo "CLOCKS FAIL"
  exit 1
}

if [ ! -f "$database" ]; then
  fail "no database at $database"
fi
command -v openroad > /dev/null || fail "openroad is not on the path"
if [ "$parasitics" != signoff ]; then
  echo "clock_check: PARASITICS FROM A ${parasitics^^} ESTIMATE, NOT EXTRACTED, so this run is no sign-off"
fi

# Run each corner in its own session
status=0
rm -f "$summary"
for corner in slow typ fast; do
  log=$out/$corner.log
  table=$out/$corner.table
  rm -f "$log" "$table"
  echo "clock_check: $corner corner, $parasitics parasitics, log in $log"
  start=$(date +%s)
  CLOCK_CORNER=$corner CLOCK_DB=$database CLOCK_PARASITICS=$parasitics CLOCK_SPEF_DIR=$spef_dir CLOCK_DIR=$out \
    openroad -no_init -no_splash -exit -threads "$threads" -log "$log" "$repo/scripts/clock_tree_check.tcl" 2>&1 \
    | grep --line-buffered '^clock_check: '
  code=${PIPESTATUS[0]}
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -o "^clock_check: $corner \(PASS\|FAIL\)$" "$log" 2> /dev/null | tail -1 | awk '{print $3}')
  if [ "$code" -ne 0 ] && [ "$verdict" != FAIL ]; then
    grep -v '^clock_check: ' "$log" 2> /dev/null | tail -5
    echo "clock_check: $corner did not finish (exit $code) after ${seconds} s"
    status=1
    continue
  fi
  if [ ! -s "$table" ] || [ -z "$verdict" ]; then
    echo "clock_check: $corner wrote no result after ${seconds} s"
    status=1
    continue
  fi
  echo "clock_check: $corner took ${seconds} s"
  [ "$verdict" = PASS ] || status=1
  if [ -s "$summary" ]; then
    tail -n +2 "$table" >> "$summary"
  else
    cat "$table" > "$summary"
  fi
done

# Print every corner together
if [ -s "$summary" ]; then
  echo
  column -t -s $'\t' "$summary"
  echo
fi
if [ "$parasitics" = signoff ]; then
  echo "clock_check: parasitics from the sign-off SPEF files in $spef_dir, on $database"
else
  echo "clock_check: $parasitics parasitics on $database"
fi
if [ "$status" -eq 0 ]; then
  echo "CLOCKS PASS"
else
  echo "CLOCKS FAIL"
fi
exit "$status"
