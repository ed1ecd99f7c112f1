#!/usr/bin/env bash
# Four-state reset check of a netlist
set -uo pipefail

usage="usage: tests/xcheck/run.sh NETLIST [--fault] [--out DIR] [--timeout SECONDS]"
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=
fault=0
out=build/sim_xcheck
time_limit=300
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=1 ;;
    --out) out=${2:-}; shift ;;
    --timeout) time_limit=${2:-}; shift ;;
    -*) echo "$usage"; exit 2 ;;
    *) [ -z "$netlist" ] || { echo "$usage"; exit 2; }; netlist=$1 ;;
  esac
  shift
done

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

[ -n "$netlist" ] || fail "no netlist given ($usage)"
[ -s "$netlist" ] || fail "missing netlist $netlist"
mkdir -p "$out" || fail "cannot make $out"

# Planted fault, on a copy: one bit of the formatter's buffer count loses
# its reset, so the count holds X and the frames built from it stay unknown.
if [ $fault = 1 ]; then
  tests/faults/plant.sh count_reset "$netlist" "$out/fault.v" || fail "fault does not apply to $netlist"
  netlist=$out/fault.v
  log=$out/fault.log
else
  log=$out/xcheck.log
fi

# cell and SRAM models from the PDK
cell_dir=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" "$sram_model" tests/xcheck/reset_x_tb.sv; do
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
  realpath tests/xcheck/reset_x_tb.sv
} > "$file_list"

# run
start=$(date +%s)
timeout "$time_limit" tools/simulate.sh "$file_list" reset_x_tb > "$log" 2>&1
status=$?
grep -m 12 "^x check:" "$log"
[ $status -ne 124 ] || fail "time-out after $time_limit s, see $log"
grep -q "^XCHECK FAIL" "$log" && fail "$(grep -m 1 '^XCHECK FAIL' "$log" | sed 's/^XCHECK FAIL: //'), see $log"
[ $status -eq 0 ] || fail "simulator exit status $status, see $log"
result=$(grep -E "^XCHECK PASS: [1-9][0-9]* samples" "$log") || fail "no result line in $log"
echo "$result ($(( $(date +%s) - start )) s)"
