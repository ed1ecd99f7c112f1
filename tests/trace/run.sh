#!/usr/bin/env bash
# Admission trace check, RTL or a netlist against the reference model on the sustained workload
set -uo pipefail

usage="usage: tests/trace/run.sh [--netlist FILE] [--fault] [--out DIR] [--timeout SECONDS] [--seed N]"
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fault=0
netlist=
build=
time_limit=300
export SEED=1
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=1 ;;
    --netlist) netlist=${2:-}; [ -n "$netlist" ] || { echo "TRACE FAIL: --netlist needs a file"; exit 1; }; shift ;;
    --out) build=${2:-}; shift ;;
    --timeout) time_limit=$2; shift ;;
    --seed) SEED=$2; shift ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift
done

fail() {
  echo "TRACE FAIL: $*"
  exit 1
}

if [ -z "$build" ]; then
  build=build/trace
  [ -z "$netlist" ] || build=build/sim_trace
fi
mkdir -p "$build" || fail "cannot make $build"

# design files
rtl_includes=()
if [ -f design.json ]; then
  mapfile -t rtl_files < <(jq -r '.files[]' design.json) || fail "design.json has no file list"
  mapfile -t rtl_includes < <(jq -r '(.inc // [])[]' design.json)
else
  rtl_files=(rtl/*_pkg.sv)
  for file in rtl/*.sv; do
    case $file in *_pkg.sv) ;; *) rtl_files+=("$file") ;; esac
  done
fi
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files"

# A netlist stands in for the RTL, and its probes come from its own flop names.
# Its planted fault ties the D pin of occupancy bit 0 low, on a copy.
if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || fail "missing netlist $netlist"
  if [ $fault = 1 ]; then
    perl -0pe 's/(\\u_admission\.occupancy\[0\]\$\S*\s*\((?:(?!\);).)*?\.D\()[^)]*\)/${1}1\x27b0)/s' \
      "$netlist" > "$build/fault.v"
    cmp -s "$netlist" "$build/fault.v" && fail "fault does not apply to $netlist"
    netlist=$build/fault.v
  fi
  python3 tests/trace/probes.py "$netlist" "$build/probes_netlist.svh" || fail "no probes from $netlist"
  rtl_files=("$netlist")
  rtl_includes=()
fi

# planted fault, on a copy of the RTL
if [ $fault = 1 ] && [ -z "$netlist" ]; then
  rm -rf "$build/fault"
  mkdir -p "$build/fault"
  cp -rL rtl "$build/fault/rtl"
  patch -s -d "$build/fault" -p1 < tests/faults/drain_early.patch || fail "fault patch does not apply"
  rtl_files=("${rtl_files[@]/#rtl\//$build/fault/rtl/}")
  rtl_includes=("${rtl_includes[@]/#rtl/$build/fault/rtl}")
fi
if [ $fault = 1 ]; then
  log=$build/fault.log
else
  log=$build/trace.log
fi

# cell and SRAM models from the PDK
cell_dir=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

bench_files=(tb/*.sv model/concentrator_model.sv tests/trace/trace_check.sv)
for file in "${rtl_files[@]}" "$sram_model" "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" "${bench_files[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done
[ -f tb/concentrator_tb.sv ] || fail "missing file tb/concentrator_tb.sv"

file_list=$build/files.f
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  if [ -n "$netlist" ]; then
    echo "-nospecify"
    echo "-DNETLIST_PROBES"
    echo "+incdir+$(realpath "$build")"
  fi
  echo "+incdir+$root/tests/trace"
  for dir in "${rtl_includes[@]}"; do echo "+incdir+$(realpath "$dir")"; done
  echo "-v $cell_dir/primitives.v"
  echo "-v $cell_dir/sky130_fd_sc_hd.v"
  echo "$sram_model"
  for file in "${rtl_files[@]}" "${bench_files[@]}"; do realpath "$file"; done
} > "$file_list"

# run
timeout "$time_limit" tools/simulate.sh "$file_list" trace_check +test=workload > "$log" 2>&1
status=$?
grep -m 10 "trace mismatch" "$log"
grep -m 1 "^BENCH" "$log"
[ $status -ne 124 ] || fail "time-out after $time_limit s, see $log"
grep -q "^TRACE FAIL" "$log" && fail "$(grep -m 1 '^TRACE FAIL' "$log" | sed 's/^TRACE FAIL: //'), see $log"
[ $status -eq 0 ] || fail "simulator exit status $status, see $log"
result=$(grep -E "^TRACE PASS: [1-9][0-9]* edges compared" "$log") || fail "no result line in $log"
echo "$result"
