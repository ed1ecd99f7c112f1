#!/usr/bin/env bash
# Admission trace and port-to-bank latency of the RTL or a netlist, against the reference model
set -uo pipefail

usage="usage: tests/trace/run.sh [--netlist FILE] [--fault | --fault-latency] [--design FILE] [--out DIR] [--timeout SECONDS] [--seed N]"
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fault=0
fault_latency=0
netlist=
design=design.json
build=
time_limit=300
export SEED=1
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=1 ;;
    --fault-latency) fault_latency=1 ;;
    --design) design=${2:-}; shift ;;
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
[ -f "$design" ] || fail "missing design description $design"
json_list() {
  local text
  text=$(jq -r "$1" "$design") || fail "cannot read $1 from $design"
  mapfile -t "$2" < <(grep -v '^$' <<< "$text")
}
json_list '.files[]' rtl_files
json_list '(.inc // [])[]' rtl_includes
json_list '.bench.files[]' bench_files
json_list '.model // empty' model_file
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files in $design"
[ ${#bench_files[@]} -gt 0 ] || fail "no bench files in $design"
[ ${#model_file[@]} -eq 1 ] || fail "no model in $design"
model=${model_file[0]}
case " ${bench_files[*]} " in
  *" $model "*) ;;
  *) bench_files=("$model" "${bench_files[@]}") ;;
esac
bench_files+=(tests/trace/trace_check.sv)

[ $fault = 1 ] && [ $fault_latency = 1 ] && fail "--fault and --fault-latency are separate runs"
[ $fault_latency = 1 ] && [ -n "$netlist" ] && fail "--fault-latency plants its stage in the RTL, not in a netlist"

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

# Planted faults, on a copy of the RTL: the early drain for the admission
# trace, or an extra register stage in front of every SRAM write port.
rtl_patch=
[ $fault = 1 ] && [ -z "$netlist" ] && rtl_patch=tests/faults/drain_early.patch
[ $fault_latency = 1 ] && rtl_patch=tests/faults/write_stage.patch
if [ -n "$rtl_patch" ]; then
  rm -rf "$build/fault"
  mkdir -p "$build/fault/rtl"
  copies=()
  for file in "${rtl_files[@]}"; do
    [ -f "$file" ] || fail "missing file $file"
    cp "$file" "$build/fault/rtl/" || fail "cannot copy $file"
    copies+=("$build/fault/rtl/$(basename "$file")")
  done
  patch -s -d "$build/fault" -p1 < "$rtl_patch" || fail "fault patch $rtl_patch does not apply"
  rtl_files=("${copies[@]}")
fi
if [ $fault = 1 ]; then
  log_name=fault
elif [ $fault_latency = 1 ]; then
  log_name=fault_latency
else
  log_name=trace
fi

# cell and SRAM models from the PDK
cell_dir=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

for file in "${rtl_files[@]}" "$sram_model" "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" "${bench_files[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done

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

# The workload never packs a full A half, so its slowest word takes five
# edges and one extra stage would still pass. The lanes run packs every count
# in each half and reaches the six-edge A cell at offset N.
runs=("workload:+test=workload +seed=1" "lanes:+test=lanes +seed=3")
edges=()
words=0
for run in "${runs[@]}"; do
  name=${run%%:*}
  read -r -a plusargs <<< "${run#*:}"
  log=$build/${log_name}_$name.log
  timeout "$time_limit" tools/simulate.sh "$file_list" trace_check "${plusargs[@]}" > "$log" 2>&1
  status=$?
  echo "$name:"
  grep -m 10 "trace mismatch\|latency trace at\|latency [0-9]* edges at" "$log"
  grep -m 1 "^BENCH" "$log"
  grep "^latency" "$log"
  [ $status -ne 124 ] || fail "time-out after $time_limit s, see $log"
  grep -q "^TRACE FAIL" "$log" && fail "$(grep -m 1 '^TRACE FAIL' "$log" | sed 's/^TRACE FAIL: //'), see $log"
  [ $status -eq 0 ] || fail "simulator exit status $status, see $log"
  result=$(grep -E "^TRACE PASS: [1-9][0-9]* edges compared" "$log") || fail "no result line in $log"
  edges+=("$(sed -E 's/^TRACE PASS: ([0-9]+) edges.*/\1/' <<< "$result")")
  words=$((words + $(sed -E 's/.* ([0-9]+) SRAM words.*/\1/' <<< "$result")))
done
echo "TRACE PASS: ${edges[0]} edges compared on the workload and ${edges[1]} on lanes, $words SRAM words within 6 edges of the ports"
