#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist
set -uo pipefail

usage="usage: tests/scan/run.sh NETLIST [--fault|--fault-spare] [--out DIR] [--timeout SECONDS] [--seed N]"
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=
fault=
out=build/sim_scan
time_limit=300
export SEED=1
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=scan_gate ;;
    --fault-spare) fault=spare_gate ;;
    --out) out=${2:-}; shift ;;
    --timeout) time_limit=${2:-}; shift ;;
    --seed) SEED=${2:-1}; shift ;;
    -*) echo "$usage"; exit 2 ;;
    *) [ -z "$netlist" ] || { echo "$usage"; exit 2; }; netlist=$1 ;;
  esac
  shift
done

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ -n "$netlist" ] || fail "no netlist given ($usage)"
[ -s "$netlist" ] || fail "missing netlist $netlist"
mkdir -p "$out" || fail "cannot make $out"

# Planted fault, on a copy: the first clock gate in the netlist gets its
# test enable tied low, or that of the first spare cluster its GATE and test
# enable, so it blocks the clock in shift.
if [ -n "$fault" ]; then
  tests/faults/plant.sh $fault "$netlist" "$out/fault.v" || fail "fault does not apply to $netlist"
  netlist=$out/fault.v
  log=$out/fault.log
else
  log=$out/scan.log
fi

# chains from the netlist
python3 tests/scan/chains.py "$netlist" --chains "$out/chains.txt" --plusargs "$out/chains.args" \
  || fail "no chain table from $netlist"
mapfile -t chain_args < <(tr ' ' '\n' < "$out/chains.args" | grep .)

# cell and SRAM models from the PDK
cell_dir=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" "$sram_model" tests/scan/scan_shift_tb.sv; do
  [ -f "$file" ] || fail "missing file $file"
done

file_list=$out/files.f
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-nospecify"
  echo "-v $cell_dir/primitives.v"
  echo "-v $cell_dir/sky130_fd_sc_hd.v"
  echo "$sram_model"
  realpath "$netlist"
  realpath tests/scan/scan_shift_tb.sv
} > "$file_list"

# run
start=$(date +%s)
timeout "$time_limit" tools/simulate.sh "$file_list" scan_shift_tb "${chain_args[@]}" +seed="$SEED" > "$log" 2>&1
status=$?
grep -m 10 "^scan mismatch" "$log"
grep "^chain [0-9]*:.*bits compared" "$log"
[ $status -ne 124 ] || fail "time-out after $time_limit s, see $log"
grep -q "^SCAN FAIL" "$log" && fail "$(grep -m 1 '^SCAN FAIL' "$log" | sed 's/^SCAN FAIL: //'), see $log"
[ $status -eq 0 ] || fail "simulator exit status $status, see $log"
result=$(grep -E "^SCAN PASS: [1-9][0-9]* bits" "$log") || fail "no result line in $log"
echo "$result ($(( $(date +%s) - start )) s)"
