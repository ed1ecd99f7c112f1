#!/usr/bin/env bash
# Prove a netlist equal to the RTL: equiv.sh FOLDER NETLIST [--scan]
set -euo pipefail

folder=$1
netlist=$2
scan=${3:-}

# The reference is written from the default parameters and has no include
# path, so a run with either set would compare the wrong design.
if [[ -n "${N_BANKS:-}" || -n "${RTL_INCLUDES:-}" ]]; then
    echo "equiv: N_BANKS and include folders are not supported" >&2
    exit 4
fi
test -s "$netlist" || { echo "equiv: no netlist $netlist" >&2; exit 5; }
test -s "$SYNTH_STAGES/hints.lec" || { echo "equiv: no synthesis stages in $SYNTH_STAGES" >&2; exit 5; }

# eqcheck refuses paths through the build link and inputs beside the job
mkdir -p "$folder"
folder=$(realpath "$folder")
stages=$(realpath "$SYNTH_STAGES")
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"

# reference and netlist
removed=()
constants=""
if [[ "$scan" == --scan ]]; then
    removed=(--remove-port scan_out)
    constants="scan_en: 0"
fi
gatesyn ref --top "$DESIGN_TOP" --lib "$LIB_SLOW" --lib "$SRAM_LIB" --threads 4 \
    "${removed[@]}" --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" $RTL_FILES

# The stitched chains drive scan_out, which the RTL ties low, so the port
# becomes an inner wire of the copy.
if [[ "$scan" == --scan ]]; then
    perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/^\s*output\s*(\[[^\]]*\])?\s*scan_out\s*;/ wire $1 scan_out;/m' \
        "$netlist" > "$folder/in/netlist.v"
    if grep -q "output.*scan_out" "$folder/in/netlist.v"; then
        echo "equiv: scan_out is still a port of the netlist copy" >&2
        exit 5
    fi
else
    cp "$netlist" "$folder/in/netlist.v"
fi

# job
clocks=$(jq -r '[.clocks[].port] | join(", ")' "${DESIGN_JSON:-design.json}")
sed -e "s|@TOP@|$DESIGN_TOP|g" -e "s|@LIB_SLOW@|$(realpath "$LIB_SLOW")|" -e "s|@SRAM_LIB@|$(realpath "$SRAM_LIB")|" \
    -e "s|@CLOCKS@|$clocks|" -e "s|@CONSTANTS@|$constants|" -e "s|@STAGES@|$stages|" \
    tools/equiv.yaml > "$folder/job.yaml"

cd "$folder"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
echo "equiv: $(basename "$folder") exit $status in $(( $(date +%s) - start )) s"
exit $status
