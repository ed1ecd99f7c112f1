# Tool commands, included by the Makefile
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = gatesyn --run-record $(SYNTH_DIR)/synth.record.json $(SYNTH_SCRIPT)

# floorplan, grid, scan and placement
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit

# equivalence with the RTL
EQUIV_RUN = DESIGN_JSON=$(DESIGN_JSON) tools/equiv.sh

# pictures
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# The metal-only change may add no cell, so laypnr's router cures antennas
# there by metal bridges alone.
export METAL_ROUTE_OPTIONS = -bridge_antennas
