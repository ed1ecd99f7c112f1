#!/usr/bin/env bash
# Deliberate test bugs in a netlist, for the scan shift and reset-from-X checks
set -uo pipefail

usage="usage: tests/faults/plant.sh scan_gate|spare_gate|count_reset NETLIST OUTPUT"
[ $# -eq 3 ] || { echo "$usage"; exit 2; }
fault=$1
netlist=$2
output=$3
[ -s "$netlist" ] || { echo "PLANT FAIL: missing netlist $netlist"; exit 1; }

case $fault in
  # the first clock gate gets its test enable tied low, so it blocks the clock in shift
  scan_gate)
    pattern='s/(sky130_fd_sc_hd__sdlclkp_\d+\s+\S+\s*\((?:(?!\);).)*?\.SCE\()[^)]*\)/${1}1\x27b0)/s' ;;
  # the first spare module's clock gate gets GATE and its test enable tied
  # low, so it is shut and its flops stop their chains in shift (with GATE
  # tied high, as the spares are, the test enable alone changes nothing)
  spare_gate)
    pattern='s/(sky130_fd_sc_hd__sdlclkp_\d+\s+spare_\S+\s*\((?:(?!\);).)*?)\.GATE\([^)]*\)((?:(?!\);).)*?\.SCE\()[^)]*\)/${1}.GATE(1\x27b0)${2}1\x27b0)/s' ;;
  # one bit of the formatter's buffer count loses its reset
  count_reset)
    pattern='s/(\\u_formatter\.buffer_count\[0\]\$\S*\s*\((?:(?!\);).)*?\.RESET_B\()[^)]*\)/${1}1\x27b1)/s' ;;
  *) echo "$usage"; exit 2 ;;
esac

# written beside the output first, so that the netlist can be planted in place
perl -0pe "$pattern" "$netlist" > "$output.planted" || { echo "PLANT FAIL: perl failed"; exit 1; }
if cmp -s "$netlist" "$output.planted"; then
  rm -f "$output.planted"
  echo "PLANT FAIL: $fault does not apply to $netlist"
  exit 1
fi
mv "$output.planted" "$output"
echo "planted $fault in $output"
