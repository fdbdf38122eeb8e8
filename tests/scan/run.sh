#!/bin/bash
# Scan shift simulation
set -o pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/pcc/6_final.v}
out=${SCAN_BUILD:-build/scan}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

fail() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

# Check tools and inputs
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for file in "$netlist" $liberty $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p $out || fail "cannot create $out"
rm -f $out/chains.json $out/netlist.v $out/cells.v $out/sim $out/shift.txt

# Trace the chains
echo "scan: tracing $netlist"
python3 tests/scan/trace.py "$netlist" --liberty $liberty --chains $out/chains.json \
  --simulation $out/netlist.v | tee $out/trace.log || fail "tracing failed"
cycles=$(python3 -c 'import json, sys; print(max(c["length"] for c in json.load(open(sys.argv[1]))) + 64)' \
  $out/chains.json) || fail "no chain lengths"

# Delay every flop output by 100 ps
# The cell models have no delays without SDF, so a flop whose clock leaf is fewer zero-time buffers from the
# root updates Q before a later flop on the chain has sampled it, and Icarus drops bits behind the clock tree.
# A Q delay puts every update after every capture of the same edge.
pattern='^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);'
expected=$(grep -cE "$pattern" $cells/sg13g2_stdcell.v)
sed -E "s/$pattern/\1buf #(0.1) (\2, \3);/" $cells/sg13g2_stdcell.v > $out/cells.v || fail "cannot write $out/cells.v"
delayed=$(grep -c 'buf #(0.1) (Q' $out/cells.v)
[ "$expected" -gt 0 ] && [ "$delayed" -eq "$expected" ] || fail "delayed $delayed of $expected flop outputs"
echo "scan: delayed the outputs of $delayed flop models"

# Compile
# Icarus runs the kit's own cell models, which are written with primitives that Verilator can't read, and its
# four-state values show a broken link as unknown.
echo "scan: compiling with Icarus"
iverilog -g2012 -DFUNCTIONAL -o $out/sim -s pcc_scan_tb \
  -y $sram $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v -l $out/cells.v -l $cells/sg13g2_udp.v \
  $out/netlist.v tests/scan/pcc_scan_tb.sv > $out/compile.log 2>&1 \
  || { tail -20 $out/compile.log; fail "compile failed"; }
if grep -q 'will not be driven' $out/compile.log; then
  fail "this Icarus leaves the delayed clock and data of the cell models undriven, version 13 is needed"
fi

# Simulate
echo "scan: simulating $cycles shift cycles"
timeout 1800 vvp -n $out/sim +cycles=$cycles +record=$out/shift.txt 2>&1 | tee $out/sim.log \
  | grep --line-buffered '^scan:'
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulator exited with status $status"
grep -qx "scan: shifted $cycles cycles" $out/sim.log || fail "simulation ended early"

# Compare each chain
echo "scan: comparing the scan outputs"
python3 tests/scan/compare.py $out/chains.json $out/shift.txt | tee $out/compare.log || fail "a chain shifted wrongly"
echo "scan: done in $SECONDS s"
echo "SCAN PASS"
