#!/usr/bin/env bash
# Idle and full-load power on a netlist

set -u -o pipefail

cd "$(dirname "$0")/../.."
root=$(pwd)
out=$root/build/power
limit=0.15
period_ns=8.51
started=$(date +%s)

fail() {
  echo "ERROR: $*"
  echo "POWER FAIL"
  exit 1
}

elapsed() {
  echo "$(( $(date +%s) - started )) s"
}

# Check the arguments, tools and inputs
[ $# -eq 3 ] || fail "usage: tests/power/run.sh NETLIST.v SLOW.spef TYPICAL.spef"
netlist=$1
corners=(slow_1p08V_125C typ_1p20V_25C)
declare -A spef=([slow_1p08V_125C]=$2 [typ_1p20V_25C]=$3)
[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || fail "FLOW_HOME and PDK_ROOT must be set"
for tool in verilator yosys python3 sta; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
function_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
clock_gate_model=tests/unit/models/sg13g2_slgcp_1.v
for file in "$netlist" "$function_lib" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$clock_gate_model" constraints/pcc_func.sdc tb/pcc_tb.sv tests/cases/idle/len.hex tests/cases/workload/len.hex; do
  [ -f "$file" ] || fail "missing $file"
done
for corner in "${corners[@]}"; do
  [ -f "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib" ] || fail "no standard-cell Liberty at $corner"
  for macro in 256x64_c2 512x32_c2 512x64_c2 256x32_c2; do
    [ -f "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_bm_bist_$corner.lib" ] ||
      fail "no Liberty of the $macro SRAM at $corner"
  done
done

# Check that each SPEF is of this design and named for its corner
# A SPEF does not record its corner, so its file name must give it, which catches swapped arguments.
for corner in "${corners[@]}"; do
  file=${spef[$corner]}
  [ -f "$file" ] || fail "missing SPEF for $corner: $file"
  case "$(basename "$file")" in
    *"${corner%%_*}"*.spef) ;;
    *) fail "SPEF $file is not named for the $corner corner" ;;
  esac
  design=$(head -n 20 "$file" | sed -n 's/^\*DESIGN "\(.*\)"$/\1/p')
  [ "$design" = pcc ] || fail "SPEF $file is of design '${design:-none}', not pcc"
  spef[$corner]=$(realpath "$file")
done
netlist=$(realpath "$netlist")
rm -rf "$out"
mkdir -p "$out"
echo "netlist $netlist"
for corner in "${corners[@]}"; do
  echo "parasitics at $corner ${spef[$corner]}"
done

# Write cell models
# Simulate the netlist in Verilator on models that yosys writes from the typical Liberty, because the bench
# fails on the kit's Verilog models in Verilator, and Icarus is slower and races behind clock buffers.
# Liberty gives the clock gate no function, so its latch model comes from the unit tests.
# Cell function is the same at every corner, so one simulation serves the power of both corners.
echo "writing cell models from $(basename "$function_lib")"
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $function_lib; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not write cell models, see $out/cells.log"

# Build the bench on the netlist
# The dump module is a second top level beside the bench, so the bench stays as it is.
echo "building the bench on the netlist"
build_start=$(date +%s)
verilator --binary --timing -j 3 --timescale 1ns/1ps --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP \
  --x-initial unique --x-assign unique -DFUNCTIONAL \
  --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$out/obj" --prefix Vbench -o bench \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  -v "$out/cells.v" -v "$clock_gate_model" \
  "$netlist" tb/pcc_tb.sv tests/power/power_window.sv > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  grep -m 5 -E "%Error|error:" "$out/build.log"
  fail "the bench did not build, see $out/build.log"
fi
echo "built in $(( $(date +%s) - build_start )) s"

# Run the bench once, passing only on a last line of BENCH PASS
run_bench() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$(date +%s)
  "$out/obj/bench" +verilator+seed+1 "+period_ns=$period_ns" "$@" > "$log" 2>&1
  local code=$?
  local last=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$log"; then
    grep -m 3 -E '^ERROR|%Error' "$log" | cut -c 1-300
    echo "$name: no BENCH PASS, see $log"
    return 1
  fi
  echo "$name: BENCH PASS in $(( $(date +%s) - start )) s"
}

# Wait for background runs
wait_runs() {
  local failed=0
  for pid in "$@"; do
    wait "$pid" || failed=1
  done
  return $failed
}

# Run idle and workload without a dump
echo "running idle and workload for their markers"
run_bench idle +test=idle &
idle_pid=$!
run_bench workload +test=workload &
workload_pid=$!
wait_runs $idle_pid $workload_pid || fail "a bench run failed"

# Take the idle window that the bench marks
idle_from=$(sed -n 's/^FIGURE idle_start_ns \([0-9.]*\)$/\1/p' "$out/idle.log")
idle_to=$(sed -n 's/^FIGURE idle_end_ns \([0-9.]*\)$/\1/p' "$out/idle.log")
[ -n "$idle_from" ] && [ -n "$idle_to" ] || fail "no idle_start_ns and idle_end_ns figures in $out/idle.log"

# Take the blocks over which the bench measures block_cycles
read -r first_block last_block bench_cycles < <(sed -n \
  's/^\[[0-9]*\] composite blocks \([0-9]*\) to \([0-9]*\) (.*): \([0-9]*\) cycles$/\1 \2 \3/p' "$out/workload.log")
[ -n "${bench_cycles:-}" ] || fail "no line 'composite blocks F to L ...' in $out/workload.log"
echo "idle window from $idle_from to $idle_to ns; full-load window from composite block $first_block to $last_block"

# Dump activity from the start and from the end of each window
# Verilator can't close a SAIF dump before the run ends, so each window is the difference of two dumps.
echo "running with activity dumps"
run_bench workload_from +test=workload "+saif=$out/workload_from.saif" "+window_from_sample=$((first_block * 256))" &
full_from_pid=$!
run_bench workload_to +test=workload "+saif=$out/workload_to.saif" "+window_from_sample=$((last_block * 256))" &
full_to_pid=$!
run_bench idle_from +test=idle "+saif=$out/idle_from.saif" "+window_from_ns=$idle_from"
idle_from_code=$?
run_bench idle_to +test=idle "+saif=$out/idle_to.saif" "+window_from_ns=$idle_to"
idle_to_code=$?
wait_runs $full_from_pid $full_to_pid && [ $idle_from_code -eq 0 ] && [ $idle_to_code -eq 0 ] || fail "a bench run failed"

# Read the window bounds where the dumps opened
opening() {
  sed -n 's/^POWER WINDOW opens at \([0-9.]*\) ns, cycle \([0-9]*\),.*/\1 \2/p' "$out/$1.log"
}
read -r idle_start_ns idle_start_cycle < <(opening idle_from)
read -r idle_end_ns idle_end_cycle < <(opening idle_to)
read -r full_start_ns full_start_cycle < <(opening workload_from)
read -r full_end_ns full_end_cycle < <(opening workload_to)
[ -n "${idle_end_cycle:-}" ] && [ -n "${full_start_cycle:-}" ] && [ -n "${full_end_cycle:-}" ] || fail "a dump did not open"
if [ $((full_end_cycle - full_start_cycle)) -ne "$bench_cycles" ]; then
  fail "full-load window of $((full_end_cycle - full_start_cycle)) cycles, but the bench measured $bench_cycles"
fi
idle_window="$idle_start_ns to $idle_end_ns ns, $((idle_end_cycle - idle_start_cycle)) cycles"
full_window="$full_start_ns to $full_end_ns ns, $((full_end_cycle - full_start_cycle)) cycles"
window_ps() {
  python3 -c "import sys; print(round((float(sys.argv[2]) - float(sys.argv[1])) * 1000))" "$1" "$2"
}

# Subtract the dumps of each window
for run in idle full; do
  if [ $run = idle ]; then
    from=idle_from to=idle_to width=$(window_ps "$idle_start_ns" "$idle_end_ns")
  else
    from=workload_from to=workload_to width=$(window_ps "$full_start_ns" "$full_end_ns")
  fi
  python3 tests/power/saif_window.py --scope pcc_tb/dut --window-ps "$width" --period-ps "$(window_ps 0 $period_ns)" \
    --out "$out/$run.saif" "$out/$from.saif" "$out/$to.saif" || fail "no activity for the $run window"
done

# Report power of each window at each corner
echo "reporting power with sta ($(elapsed) so far)"
power_pids=()
for corner in "${corners[@]}"; do
  for run in idle full; do
    POWER_NETLIST=$netlist POWER_CORNER=$corner POWER_SPEF=${spef[$corner]} POWER_SAIF=$out/$run.saif \
      POWER_OUT=$out/$run.$corner sta -no_init -no_splash -threads 1 -exit tests/power/power.tcl \
      > "$out/$run.$corner.power.log" 2>&1 &
    power_pids+=($!)
  done
done
wait_runs "${power_pids[@]}" || fail "sta failed, see $out/*.power.log"
for corner in "${corners[@]}"; do
  for run in idle full; do
    log=$out/$run.$corner.power.log
    if grep -q -E '^(Error|ERROR|\[ERROR)' "$log"; then
      grep -m 3 -E '^(Error|ERROR|\[ERROR)' "$log"
      fail "sta reported an error, see $log"
    fi
    grep -q "^power reported at $corner" "$log" || fail "sta did not finish, see $log"
    grep -m 5 -i -E '^\[?warning' "$log"
  done
done

# Compare standard-cell power at slow against the limit, and print typical beside it
echo "finished in $(elapsed)"
python3 tests/power/power_ratio.py --limit $limit --reports "$out" --corners "${corners[@]}" \
  --idle-window "$idle_window" --full-window "$full_window" > "$out/summary.txt" 2>&1
code=$?
cat "$out/summary.txt"
if [ $code -ne 0 ] || [ "$(tail -n 1 "$out/summary.txt")" != "POWER PASS" ]; then
  grep -q "^POWER FAIL$" "$out/summary.txt" || echo "POWER FAIL"
  exit 1
fi
