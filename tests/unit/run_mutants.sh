#!/usr/bin/env bash
# Sequencer mutants against the sequencer testbench

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/unit-mutants
CELLS=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FAILED=()

cd "$ROOT" || exit 1

say() {
  echo "run_mutants.sh: $*"
}

# Check the tools, the cell models and the patches
for tool in iverilog vvp patch timeout; do
  if ! command -v "$tool" > /dev/null; then
    FAILED+=("missing tool $tool")
  fi
done
for model in "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v"; do
  if [ ! -f "$model" ]; then
    FAILED+=("missing kit model $model")
  fi
done
PATCHES=(tests/unit/mutants/*.diff)
if [ ! -f "${PATCHES[0]}" ]; then
  FAILED+=("no patches in tests/unit/mutants")
fi
if [ ${#FAILED[@]} -ne 0 ]; then
  say "FAIL (${FAILED[*]})"
  exit 1
fi

# Build and run the testbench on one copy of the sequencer, and print its verdict
simulate() {
  local folder=$1
  if ! iverilog -g2012 -DFUNCTIONAL -o "$folder/sim" -s sequencer_tb -l "$CELLS/sg13g2_stdcell.v" -l "$CELLS/sg13g2_udp.v" \
       rtl/pcc_clock_gate.sv "$folder/pcc_sequencer.sv" tests/unit/sequencer_tb.sv > "$folder/build.log" 2>&1; then
    echo "build error"
    return
  fi
  timeout 300 vvp -n "$folder/sim" > "$folder/sim.log" 2>&1
  if grep -q "^sequencer_tb: PASS$" "$folder/sim.log"; then
    echo "pass"
  elif grep -q "^sequencer_tb: FAIL" "$folder/sim.log"; then
    echo "fail"
  else
    echo "no verdict"
  fi
}

# Require a pass on the sequencer as it stands
say "unmutated sequencer"
rm -rf "$OUT"
mkdir -p "$OUT/original"
cp rtl/pcc_sequencer.sv "$OUT/original/pcc_sequencer.sv"
verdict=$(simulate "$OUT/original")
if [ "$verdict" = pass ]; then
  echo "  passes"
else
  echo "  $verdict, see $OUT/original"
  FAILED+=("unmutated sequencer")
fi

# Apply each patch to a copy and require the testbench to fail
for patch_file in "${PATCHES[@]}"; do
  name=$(basename "$patch_file" .diff)
  folder=$OUT/$name
  mkdir -p "$folder"
  say "$(head -n 1 "$patch_file")"
  if ! patch --batch --forward --fuzz=0 --reject-file=- -o "$folder/pcc_sequencer.sv" rtl/pcc_sequencer.sv \
       < "$patch_file" > "$folder/patch.log" 2>&1; then
    sed "s/^/  /" "$folder/patch.log" | head -n 5
    echo "  $name: the patch no longer applies"
    FAILED+=("$name")
    continue
  fi
  verdict=$(simulate "$folder")
  case $verdict in
    fail)
      grep -m 1 "^sequencer_tb: cycle" "$folder/sim.log" | sed "s/^/  first error: /"
      echo "  $name: caught"
      ;;
    pass)
      echo "  $name: survived"
      FAILED+=("$name")
      ;;
    *)
      echo "  $name: $verdict, see $folder"
      FAILED+=("$name")
      ;;
  esac
done

if [ ${#FAILED[@]} -eq 0 ]; then
  say "PASS (${#PATCHES[@]} mutants caught)"
  exit 0
fi
say "FAIL (${FAILED[*]})"
exit 1
