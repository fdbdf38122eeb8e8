#!/usr/bin/env bash
# Capacitance scale of the clock tree check

set -u -o pipefail

cd "$(dirname "$0")/../.."
cases=tests/cases/clock_scale
out=build/clock_check_test
mkdir -p "$out"
status=0

fail() {
  echo "ERROR: $*"
  echo "CLOCK SCALE TEST FAIL"
  exit 1
}

command -v openroad > /dev/null || fail "openroad is not on the path"

# Run the check on one corner of a case, with no database behind the SPEF
run_case() {
  local corner=$1 folder=$2
  CLOCK_CORNER=$corner CLOCK_SPEF_DIR=$cases/$folder CLOCK_DB=$out/no.odb CLOCK_DIR=$out \
    openroad -no_init -no_splash -exit scripts/clock_tree_check.tcl 2>&1 | grep '^clock_check: '
}

# Expect a line in the output of a case
expect() {
  local name=$1 output=$2 pattern=$3
  if grep -qE "$pattern" <<< "$output"; then
    echo "clock scale test: $name: found '$pattern'"
  else
    echo "clock scale test: $name: MISSING '$pattern' in:"
    sed 's/^/    /' <<< "$output"
    status=1
  fi
}

# Accept each corner's own scale, then stop at the missing database
for corner in slow typ fast; do
  scale=$(awk -v corner=$corner '$1 == corner {print $2}' <<< $'slow 1.12\ntyp 1\nfast 0.88')
  output=$(run_case $corner corner)
  expect "$corner scale" "$output" "^clock_check: $corner, parasitics from .*, capacitance times $scale \\(\\*C_UNIT $scale PF\\)$"
  expect "$corner scale" "$output" "^clock_check: ERROR no database at "
done

# Refuse a nominal SPEF at slow
output=$(run_case slow nominal)
expect "nominal at slow" "$output" "^clock_check: slow, parasitics from .*, capacitance times 1 \\(\\*C_UNIT 1 PF\\)$"
expect "nominal at slow" "$output" "^clock_check: ERROR the sign-off SPEF of slow scales capacitance by 1, not by the corner's 1.12$"

# Refuse a SPEF without a capacitance unit, and a missing SPEF
output=$(run_case slow no_unit)
expect "no unit" "$output" "^clock_check: ERROR no \\*C_UNIT line in the header of "
output=$(run_case typ nominal)
expect "missing SPEF" "$output" "^clock_check: ERROR no sign-off SPEF at .*/typ_1p20V_25C.spef$"

if [ $status -ne 0 ]; then
  echo "CLOCK SCALE TEST FAIL"
  exit 1
fi
echo "CLOCK SCALE TEST PASS"
