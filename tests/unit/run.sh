#!/usr/bin/env bash
# Engine unit tests and whole-design smoke runs

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/unit
PYTHON=${PYTHON:-python3}
KIT=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
ALL=0
SELFTEST=0
FAILED=()

for arg in "$@"; do
  case $arg in
    --all) ALL=1 ;;
    --selftest) SELFTEST=1 ;;
    *) echo "run.sh: unknown option $arg (use --all to play every case, --selftest to spoil each check once)"; echo "run.sh: FAIL"; exit 1 ;;
  esac
done

cd "$ROOT" || exit 1
mkdir -p "$OUT"

step() {
  echo "run.sh: $*"
}

fail() {
  echo "run.sh: failed: $*"
  FAILED+=("$1")
}

# Run a simulation and require its pass line
expect_pass() {
  local name=$1 pattern=$2
  shift 2
  local log=$OUT/$name.log
  if "$@" > "$log" 2>&1 && grep -q "$pattern" "$log"; then
    grep -E "PASS|cycles per block|processing cycles|delay|read back|core reset" "$log" | sed "s/^/  /"
  else
    tail -n 15 "$log" | sed "s/^/  /"
    fail "$name"
  fi
}

# Run a simulation on a spoiled expectation and require it to fail
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  local log=$OUT/$name.log
  "$@" > "$log" 2>&1
  if grep -q "$pattern" "$log"; then
    grep -E "FAIL" "$log" | head -n 1 | sed "s/^/  caught: /"
  else
    tail -n 5 "$log" | sed "s/^/  /"
    fail "$name (the spoiled expectation was not caught)"
  fi
}

for tool in verilator iverilog vvp "$PYTHON"; do
  if ! command -v "$tool" > /dev/null; then
    fail "missing tool $tool"
  fi
done
for model in sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  if [ ! -f "$KIT/$model" ]; then
    fail "missing kit model $KIT/$model"
  fi
done
if [ ${#FAILED[@]} -ne 0 ]; then
  echo "run.sh: FAIL"
  exit 1
fi

RTL=$($PYTHON -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MACROS="$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
CELLS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
SIM_FLAGS="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps"

# Lint the design, with the kit models' own warnings left out
step "lint of the whole design"
printf '`verilator_config\nlint_off -file "%s/*"\n' "$KIT" > "$OUT/kit.vlt"
if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL "$OUT/kit.vlt" $RTL $MACROS $CELLS \
     --top-module pcc > "$OUT/lint.log" 2>&1; then
  echo "  lint clean"
else
  grep -E "^%" "$OUT/lint.log" | head -n 20 | sed "s/^/  /"
  fail "lint"
fi

# Make the vectors from the reference model
step "vectors from the reference model"
if ! $PYTHON tests/unit/gen_engine_vectors.py --out "$OUT/vectors" --count 4000 | sed "s/^/  /"; then
  fail "vectors"
fi

# Build the unit testbenches
build() {
  local name=$1 top=$2
  shift 2
  step "build $name"
  mkdir -p "$OUT/$name"
  if ! verilator $SIM_FLAGS --Mdir "$OUT/$name/obj" "$@" --top-module "$top" -o tb > "$OUT/$name.build.log" 2>&1; then
    grep -E "Error" "$OUT/$name.build.log" | head -n 10 | sed "s/^/  /"
    fail "build $name"
    return 1
  fi
}

if build butterfly butterfly_tb rtl/pcc_butterfly.sv tests/unit/butterfly_tb.sv; then
  step "butterfly against the model"
  expect_pass butterfly "butterfly_tb: PASS" "$OUT/butterfly/obj/tb" +vectors="$OUT/vectors/butterfly.txt"
fi
if build spectral spectral_tb rtl/pcc_spectral.sv rtl/pcc_recip_table.sv tests/unit/spectral_tb.sv; then
  step "spectral unit and reciprocal table against the model"
  expect_pass spectral "spectral_tb: PASS" "$OUT/spectral/obj/tb" +vectors="$OUT/vectors"
fi
if build regfile regfile_tb rtl/pcc_regfile.sv tests/unit/regfile_tb.sv; then
  step "register file"
  expect_pass regfile "regfile_tb: PASS" "$OUT/regfile/obj/tb"
fi

# Check the sequencer's memory requests in four-state simulation
step "build sequencer with Icarus"
mkdir -p "$OUT/sequencer"
if iverilog -g2012 -DFUNCTIONAL -o "$OUT/sequencer/sim" -s sequencer_tb \
     -l "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -l "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
     rtl/pcc_clock_gate.sv rtl/pcc_sequencer.sv tests/unit/sequencer_tb.sv > "$OUT/sequencer.build.log" 2>&1; then
  step "sequencer memory requests against the block schedule"
  expect_pass sequencer "sequencer_tb: PASS" timeout 300 vvp -n "$OUT/sequencer/sim"
else
  grep -v "sorry" "$OUT/sequencer.build.log" | head -n 10 | sed "s/^/  /"
  fail "build sequencer"
fi

# Play cases through the whole design
SMOKE=$OUT/smoke/obj/smoke
step "build the smoke testbench"
mkdir -p "$OUT/smoke"
if ! verilator $SIM_FLAGS -O2 +define+FUNCTIONAL --Mdir "$OUT/smoke/obj" $RTL $MACROS $CELLS tests/unit/pcc_smoke_tb.sv \
     --top-module pcc_smoke_tb -o smoke > "$OUT/smoke.build.log" 2>&1; then
  grep -E "Error" "$OUT/smoke.build.log" | head -n 10 | sed "s/^/  /"
  fail "build smoke"
  SMOKE=""
fi

smoke() {
  local name=$1
  shift
  step "smoke $name"
  expect_pass "smoke_$name" "smoke: PASS" "$SMOKE" "$@"
}

if [ -n "$SMOKE" ]; then
  for case_name in paced workload; do
    if [ ! -f "tests/cases/$case_name/len.hex" ]; then
      fail "missing case tests/cases/$case_name"
    fi
  done
  smoke paced_fast +case=tests/cases/paced
  smoke workload_fast +case=tests/cases/workload
  smoke workload_sustained +case=tests/cases/workload +gap=35
  smoke paced_sustained +case=tests/cases/paced +gap=35
  if [ $ALL -eq 1 ]; then
    for folder in tests/cases/*/; do
      case_name=$(basename "$folder")

      # Play the bench cases only; other folders hold the inputs of other tests
      if [ ! -f "$folder/case.txt" ]; then
        step "not a bench case: $folder"
        continue
      fi
      smoke "${case_name}_fast" +case="$folder"
    done
    smoke ref_lag16_sustained +case=tests/cases/ref_lag16 +gap=35 +lag=560
    smoke backpressure_stalls +case=tests/cases/backpressure +stall=60
    for reset_cycle in 12345 27777; do
      smoke "reset_core_at_$reset_cycle" +case=tests/cases/reset_core +reset_at=$reset_cycle +gap=3 +stall=20
    done

    # Read the final coefficients back through the register port
    for case_name in workload param_changes; do
      step "final coefficients of $case_name from the reference model"
      if $PYTHON tests/unit/gen_engine_vectors.py --out "$OUT/coef" --coefficients "tests/cases/$case_name" | sed "s/^/  /"; then
        smoke "${case_name}_coefficients" +case="tests/cases/$case_name" +coef="$OUT/coef/${case_name}_coef.hex"
      else
        fail "coefficients of $case_name"
      fi
    done
  fi
fi

# Spoil one expectation of each check and require a failure
if [ $SELFTEST -eq 1 ]; then
  step "self-test on spoiled expectations"
  $PYTHON tests/unit/gen_engine_vectors.py --out "$OUT/spoiled_butterfly" --count 400 --corrupt butterfly > /dev/null
  $PYTHON tests/unit/gen_engine_vectors.py --out "$OUT/spoiled_spectral" --count 400 --corrupt spectral > /dev/null
  expect_fail spoiled_butterfly "butterfly_tb: FAIL" "$OUT/butterfly/obj/tb" +vectors="$OUT/spoiled_butterfly/butterfly.txt"
  expect_fail spoiled_spectral "spectral_tb: FAIL" "$OUT/spectral/obj/tb" +vectors="$OUT/spoiled_spectral"
  expect_fail spoiled_regfile "regfile_tb: FAIL" "$OUT/regfile/obj/tb" +corrupt=777
  if [ -n "$SMOKE" ]; then
    rm -rf "$OUT/spoiled_case"
    cp -r tests/cases/paced "$OUT/spoiled_case"
    $PYTHON - "$OUT/spoiled_case/res.hex" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split()
lines[300] = f"{int(lines[300], 16) ^ 1:08x}"
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EOF
    expect_fail spoiled_smoke "smoke: FAIL" "$SMOKE" +case="$OUT/spoiled_case"
  fi
fi

if [ ${#FAILED[@]} -eq 0 ]; then
  echo "run.sh: PASS"
  exit 0
fi
echo "run.sh: FAIL (${FAILED[*]})"
exit 1
