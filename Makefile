# Concentrator build: synthesis, floorplan, grid, scan and placement

BUILD ?= build
DESIGN_JSON ?= design.json
N_BANKS ?=

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export DESIGN_TOP := $(shell jq -r .top $(DESIGN_JSON) 2>/dev/null)
export RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
export RTL_INCLUDES := $(shell jq -r '(.inc // [])[]' $(DESIGN_JSON) 2>/dev/null)
export N_BANKS

include flow/settings.mk
include tools/tools.mk

PYTHON_EXE ?= python3

RUN := $(BUILD)/$(DESIGN_TOP)
SUMS := $(RUN)/sums
LOGS := $(RUN)/logs
export REPORTS := $(RUN)/reports

SYNTH_DIR := $(RUN)
export SYNTH_NETLIST := $(RUN)/synth.v
export SYNTH_REPORTS := $(REPORTS)
export SYNTH_STAGES := $(RUN)/stages

.PHONY: all synth floorplan pdn scan_swap place_global scan_stitch place cts global_route route antenna_eco gds clocks clock-levels route-overflow ci-flow check equiv equiv-synth congestion image readme-image clean-run FORCE
.DELETE_ON_ERROR:

all: place

synth: $(SYNTH_NETLIST)
floorplan: $(RUN)/floorplan.odb
pdn: $(RUN)/pdn.odb
scan_swap: $(RUN)/scan_swap.odb
place_global: $(RUN)/place_global.odb
scan_stitch: $(RUN)/scan_stitch.odb
place: $(RUN)/place_detail.odb
cts: $(RUN)/cts.odb
global_route: $(RUN)/global_route.odb
route: $(RUN)/route.odb
antenna_eco: $(RUN)/antenna_eco.odb
gds: $(RUN)/final.gds

# A stage is redone when the content of its inputs or settings changes. Each
# sum file is rewritten on every call but keeps its date unless the sum moves.
define content_sum
	@mkdir -p $(@D)
	@test -n "$(DESIGN_TOP)" || { echo "no top in $(DESIGN_JSON)"; exit 1; }
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(foreach v,$(2),$(v)=$($(v)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run-time copies of the SRAM views
$(SRAM_LIB): $(SRAM_KIT_LIB)
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(SRAM_LEF): $(SRAM_KIT_LEF)
	@mkdir -p $(@D)
	awk '/^ *PIN /{pin=$$2} /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} {print}' $< > $@

# cell LEF with the drawn mcons that it leaves out, as obstructions
$(SC_LEF): $(SC_KIT_LEF) flow/cell_lef.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/cell_lef.py $(SC_KIT_LEF) $(SC_GDS) $@

KIT_COPIES := $(SRAM_LIB) $(SRAM_LEF) $(SC_LEF)
FLOW_COMMON := flow/common.tcl flow/spares.tcl $(SDC_FILES) $(KIT_COPIES)

# synthesis
$(SUMS)/synth.sum: $(KIT_COPIES) FORCE
	$(call content_sum,$(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(KIT_COPIES),$(SYNTH_SETTINGS) $(COMMON_SETTINGS) SYNTH_VERSION)

$(SYNTH_NETLIST): $(SUMS)/synth.sum
	@mkdir -p $(LOGS) $(REPORTS)
	@date +%s > $(LOGS)/synth.start
	$(SYNTH_RUN) 2>&1 | tee $(LOGS)/synth.log > /dev/null
	@echo "synth $$(( $$(date +%s) - $$(cat $(LOGS)/synth.start) )) s" | tee -a $(LOGS)/times.txt

# layout stages, each from the database before it
STAGE_SCRIPTS_place_detail = flow/reset_tree.tcl
define layout_stage
$(SUMS)/$(1).sum: $(2) FORCE
	$$(call content_sum,$(2) flow/$(1).tcl $(FLOW_COMMON) $(STAGE_SCRIPTS_$(1)),$(3) $(COMMON_SETTINGS) PNR_VERSION)

$(RUN)/$(1).odb: $(SUMS)/$(1).sum
	@mkdir -p $(LOGS) $(REPORTS)
	@date +%s > $(LOGS)/$(1).start
	STAGE=$(1) STAGE_INPUT=$(2) STAGE_OUTPUT=$(RUN)/$(1) $(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log > /dev/null
	@grep -q "^stage $(1) done" $(LOGS)/$(1).log || { echo "$(1) did not finish, see $(LOGS)/$(1).log"; rm -f $$@; exit 1; }
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(LOGS)/$(1).start) )) s" | tee -a $(LOGS)/times.txt
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST),$(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,pdn,$(RUN)/floorplan.odb,$(PDN_SETTINGS)))
$(eval $(call layout_stage,scan_swap,$(RUN)/pdn.odb,$(SCAN_SETTINGS)))
$(eval $(call layout_stage,place_global,$(RUN)/scan_swap.odb,$(PLACE_SETTINGS)))
$(eval $(call layout_stage,scan_stitch,$(RUN)/place_global.odb,$(SCAN_SETTINGS)))
$(eval $(call layout_stage,place_detail,$(RUN)/scan_stitch.odb,$(PLACE_SETTINGS)))
$(eval $(call layout_stage,cts,$(RUN)/place_detail.odb,$(CTS_SETTINGS)))
$(eval $(call layout_stage,global_route,$(RUN)/cts.odb,$(ROUTE_SETTINGS)))
$(eval $(call layout_stage,route,$(RUN)/global_route.odb,$(ROUTE_SETTINGS)))

# Diodes for antenna faults that the router's own check leaves out. The
# side-area check runs in OpenROAD on the routed DEF, and the repair on the
# routed database. The reroute can leave a new branch without a diode, so the
# check runs again on each result, for up to ANTENNA_ROUNDS repairs, and the
# stage fails unless the last check is clean.
$(SUMS)/antenna_eco.sum: $(RUN)/route.odb FORCE
	$(call content_sum,$(RUN)/route.def flow/antenna_check.tcl flow/antenna_eco.tcl $(FLOW_COMMON),$(ROUTE_SETTINGS) PNR_VERSION)

$(RUN)/antenna_eco.odb: $(SUMS)/antenna_eco.sum
	@mkdir -p $(LOGS) $(REPORTS)
	@date +%s > $(LOGS)/antenna_eco.start
	@input=$(RUN)/route; \
	for round in $$(seq 1 $(ANTENNA_ROUNDS)) last; do \
	  report=$(REPORTS)/antenna_eco.check$$round.txt; \
	  ANTENNA_DEF=$$input.def ANTENNA_REPORT=$$report $(VIEW_RUN) flow/antenna_check.tcl 2>&1 | tee $(LOGS)/antenna_check$$round.log > /dev/null; \
	  faults=$$(sed -n 's/^antenna check: \([0-9]*\) nets$$/\1/p' $(LOGS)/antenna_check$$round.log); \
	  [ -n "$$faults" ] || { echo "the antenna check did not run, see $(LOGS)/antenna_check$$round.log"; rm -f $@; exit 1; }; \
	  echo "antenna_eco: round $$round, $$faults nets in the side-area check"; \
	  if [ $$round != 1 ] && [ $$faults = 0 ]; then break; fi; \
	  if [ $$round = last ]; then echo "antenna_eco: $$faults nets still fail"; rm -f $@; exit 1; fi; \
	  STAGE=antenna_eco STAGE_INPUT=$$input.odb STAGE_OUTPUT=$(RUN)/antenna_eco ANTENNA_REPORT=$$report \
	    $(PNR_RUN) flow/antenna_eco.tcl 2>&1 | tee $(LOGS)/antenna_eco$$round.log > /dev/null; \
	  grep -q "^stage antenna_eco done" $(LOGS)/antenna_eco$$round.log || { echo "antenna_eco did not finish, see $(LOGS)/antenna_eco$$round.log"; rm -f $@; exit 1; }; \
	  input=$(RUN)/antenna_eco; \
	done
	@echo "antenna_eco $$(( $$(date +%s) - $$(cat $(LOGS)/antenna_eco.start) )) s" | tee -a $(LOGS)/times.txt

# merged GDS, streamed from the final DEF
FINAL_STAGE := antenna_eco

$(SUMS)/gds.sum: $(RUN)/$(FINAL_STAGE).odb FORCE
	$(call content_sum,$(RUN)/$(FINAL_STAGE).def flow/gds.py $(SRAM_LEF),$(GDS_SETTINGS))

$(RUN)/final.gds: $(SUMS)/gds.sum
	@mkdir -p $(LOGS)
	@date +%s > $(LOGS)/gds.start
	GDS_DEF=$(RUN)/$(FINAL_STAGE).def GDS_FILE=$@ $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(LOGS)/gds.log
	@echo "gds $$(( $$(date +%s) - $$(cat $(LOGS)/gds.start) )) s" | tee -a $(LOGS)/times.txt

# checks on the placed design
CHECK_STAGE ?= place_detail
check: $(RUN)/$(CHECK_STAGE).odb
	STAGE=check_floorplan STAGE_INPUT=$(RUN)/$(CHECK_STAGE).odb $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

ci-flow: $(RUN)/scan_stitch.odb
	STAGE=ci_checks STAGE_INPUT=$(RUN)/scan_stitch.odb STAGE_LOGS=$(LOGS) $(PNR_RUN) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks.log
	@grep -q "^ci checks passed" $(LOGS)/ci_checks.log
	STAGE=check_floorplan STAGE_INPUT=$(RUN)/scan_stitch.odb $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	@grep -q "^floorplan checks passed" $(LOGS)/check_floorplan.log

# equivalence with the RTL, of the synthesized netlist and of the stitched one
# (scan_en held low, scan_out left out)
EQUIV_DIR := $(RUN)/equiv

equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV_RUN) $(EQUIV_DIR)/synth $(SYNTH_NETLIST) 2>&1 | tee $(LOGS)/equiv_synth.log

equiv: $(RUN)/scan_stitch.odb
	$(EQUIV_RUN) $(EQUIV_DIR)/scan_stitch $(RUN)/scan_stitch.v --scan 2>&1 | tee $(LOGS)/equiv.log

# insertion delay, skew, port registers and SRAM clock pins against the mean arrival
CLOCK_STAGE ?= antenna_eco
clocks: $(RUN)/$(CLOCK_STAGE).odb
	STAGE=$(CLOCK_STAGE) STAGE_INPUT=$< $(PNR_RUN) flow/clock_report.tcl 2>&1 | tee $(LOGS)/clocks_$(CLOCK_STAGE).log
	@grep -q "^clocks: every SRAM clock pin within its limit" $(LOGS)/clocks_$(CLOCK_STAGE).log

# clk tree by level, on placement estimates or on a stage's extracted SPEF
CLOCK_LEVELS_SPEF ?= placement
# A report only, so it never rebuilds the stage that it reads.
clock-levels:
	@test -f $(RUN)/$(CLOCK_STAGE).odb || { echo "no $(RUN)/$(CLOCK_STAGE).odb"; exit 1; }
	STAGE=clock_levels STAGE_INPUT=$(RUN)/$(CLOCK_STAGE).odb CLOCK_LEVELS_SPEF=$(CLOCK_LEVELS_SPEF) $(PNR_RUN) flow/clock_levels.tcl 2>&1 \
	  | tee $(LOGS)/clock_levels_$(CLOCK_STAGE).log | grep "^clock level"
	@grep -q "^clock levels done" $(LOGS)/clock_levels_$(CLOCK_STAGE).log

# global-route estimate and the cut west of the crossbar
congestion: $(RUN)/place_detail.odb
	STAGE=congestion STAGE_INPUT=$(RUN)/place_detail.odb $(PNR_RUN) flow/congestion.tcl 2>&1 | tee $(LOGS)/congestion.log > /dev/null
	@grep "^congestion:" $(LOGS)/congestion.log

# overflow of the final global route, by layer, for the base and the revision
# A report only, so it never rebuilds the stage that it reads. The ECO's own
# session cuts the layers alone, without the met4 strips at the data pins.
route-overflow:
	@for run in "global_route $(RUN) $(REPORTS) $(LOGS) 1" "eco $(ECO_RUN) $(ECO_REPORTS) $(ECO_LOGS) 0"; do \
	  set -- $$run; \
	  test -f $$2/$$1.odb || { echo "no $$2/$$1.odb"; exit 1; }; \
	  mkdir -p $$4; \
	  STAGE=$$1 STAGE_INPUT=$$2/$$1.odb REPORTS=$$3 ROUTE_DATA_PIN_CUT=$$5 \
	    $(PNR_RUN) flow/route_overflow.tcl 2>&1 | tee $$4/route_overflow.log > /dev/null; \
	  grep "^overflow:" $$4/route_overflow.log || { echo "no overflow report, see $$4/route_overflow.log"; exit 1; }; \
	done

# picture of the placed layout, drawn from the DEF
IMAGE_STAGE ?= place_detail
image: $(RUN)/$(IMAGE_STAGE).odb
	IMAGE_DEF=$(RUN)/$(IMAGE_STAGE).def IMAGE_FILE=$(RUN)/$(IMAGE_STAGE).png $(VIEW_RUN) flow/image.tcl 2>&1 | tee $(LOGS)/image.log

# the README's picture, scaled from the placed layout
readme-image: image
	@mkdir -p doc/images
	convert $(RUN)/$(IMAGE_STAGE).png -resize 1200x doc/images/placed.png

clean-run:
	rm -rf $(RUN)

FORCE:

# Gate-level simulation checks on the netlists
# (scan shift, reset from X and the admission trace)
SIM_NETLIST = $(or $(NETLIST),$(RUN)/scan_stitch.v)
SIM_OUT = $(BUILD)/sim_$(1)/$(basename $(notdir $(2)))

.PHONY: scan-sim xcheck trace-synth trace-stitched trace-netlist sim-checks sim-faults

scan-sim:
	tests/scan/run.sh $(SIM_NETLIST) --out $(call SIM_OUT,scan,$(SIM_NETLIST))

xcheck:
	tests/xcheck/run.sh $(SIM_NETLIST) --out $(call SIM_OUT,xcheck,$(SIM_NETLIST))

trace-synth:
	tests/trace/run.sh --netlist $(SYNTH_NETLIST) --out $(call SIM_OUT,trace,$(SYNTH_NETLIST))

trace-stitched:
	tests/trace/run.sh --netlist $(RUN)/scan_stitch.v --out $(call SIM_OUT,trace,$(RUN)/scan_stitch.v)

trace-netlist:
	@test -n "$(NETLIST)" || { echo "TRACE FAIL: no NETLIST given"; exit 1; }
	tests/trace/run.sh --netlist $(NETLIST) --out $(call SIM_OUT,trace,$(NETLIST))

# one after another, since each simulation takes four threads
sim-checks:
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory trace-synth
	$(MAKE) --no-print-directory trace-stitched

# Each planted fault must be caught by its own mismatch line, not by a
# failure to run.
define expect_caught
	@$(1) > $(2)/caught.log 2>&1; status=$$?; tail -n 1 $(2)/caught.log; \
	if [ $$status -ne 0 ] && grep -q "$(3)" $(2)/caught.log; then echo "caught: $(4)"; \
	else echo "SIM FAULTS FAIL: $(4) not caught, see $(2)/caught.log"; exit 1; fi
endef

sim-faults:
	@mkdir -p $(BUILD)/sim_faults/scan $(BUILD)/sim_faults/xcheck $(BUILD)/sim_faults/trace $(BUILD)/sim_faults/latency
	$(call expect_caught,tests/scan/run.sh $(SIM_NETLIST) --fault --out $(BUILD)/sim_faults/scan,$(BUILD)/sim_faults/scan,^SCAN FAIL: [0-9]* of [0-9]* bits wrong,clock gate blocked in shift)
	@mkdir -p $(BUILD)/sim_faults/spare_gate
	$(call expect_caught,tests/scan/run.sh $(SIM_NETLIST) --fault-spare --out $(BUILD)/sim_faults/spare_gate,$(BUILD)/sim_faults/spare_gate,^SCAN FAIL: [0-9]* of [0-9]* bits wrong,spare module clock gate blocked in shift)
	$(call expect_caught,tests/xcheck/run.sh $(SIM_NETLIST) --fault --out $(BUILD)/sim_faults/xcheck,$(BUILD)/sim_faults/xcheck,^XCHECK FAIL: [1-9][0-9]* unknown,buffer count without reset)
	$(call expect_caught,tests/trace/run.sh --netlist $(SIM_NETLIST) --fault --out $(BUILD)/sim_faults/trace,$(BUILD)/sim_faults/trace,^TRACE FAIL: [1-9][0-9]* mismatching edges,occupancy bit stuck low)
	$(call expect_caught,tests/trace/run.sh --design $(DESIGN_JSON) --fault-latency --out $(BUILD)/sim_faults/latency,$(BUILD)/sim_faults/latency,^TRACE FAIL: latency [0-9]* edges above 6,extra write stage in the RTL)

# Whole sign-off from the routed layout: the sign-off command, then the
# project's own checks on the final netlist. Every step runs, and the target
# fails if any of them failed.
FINAL_NETLIST := $(RUN)/final.v
SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN_TOP)
# --release adds the release bars to both whole runs
SIGNOFF_FLAGS ?=

$(FINAL_NETLIST): $(RUN)/$(FINAL_STAGE).odb flow/write_netlist.tcl
	STAGE=write_netlist STAGE_INPUT=$< NETLIST_OUTPUT=$@ $(PNR_RUN) flow/write_netlist.tcl 2>&1 | tee $(LOGS)/write_netlist.log > /dev/null
	@grep -q "^wrote $@" $(LOGS)/write_netlist.log

# Whole sign-off of the four layouts of release 1.2: the base layers of both
# revisions (the base and the hysteresis ECO on it) and the marker change in
# metal on each. The layouts are built first, then the whole runs go side by
# side, SIGNOFF_JOBS at a time, and then the project's own checks. Every step
# runs, and the target fails if any of them failed.
SIGNOFF_JOBS ?= 2
SIGNOFF_NAMES = $(DESIGN_TOP) $(DESIGN_TOP)_metal $(DESIGN_TOP)_eco $(DESIGN_TOP)_eco_metal
.PHONY: signoff signoff-layouts signoff-runs
signoff-layouts: $(RUN)/final.gds $(FINAL_NETLIST)
	$(MAKE) --no-print-directory eco-gds eco-netlist
	$(MAKE) --no-print-directory metal-synth eco-metal-synth
	$(MAKE) --no-print-directory metal-gds metal-netlist eco-metal-gds eco-metal-netlist

signoff-runs:
	@mkdir -p $(BUILD)/signoff
	@printf '%s\n' $(SIGNOFF_NAMES) | xargs -P $(SIGNOFF_JOBS) -I NAME sh -c \
	  'signoff run signoff/NAME.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/NAME > $(BUILD)/signoff/NAME.log 2>&1; \
	   status=$$?; tail -n 1 $(BUILD)/signoff/NAME.log; exit $$status'

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-layouts || status=1; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	for name in $(SIGNOFF_NAMES); do \
	  $(MAKE) --no-print-directory power-classes SIGNOFF_OUT=$(BUILD)/signoff/$$name || status=1; \
	done; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	$(MAKE) --no-print-directory eco-scripts || status=1; \
	$(MAKE) --no-print-directory eco-timing-signoff || status=1; \
	$(MAKE) --no-print-directory reset-reports || status=1; \
	$(MAKE) --no-print-directory marker-scripts MARKER=base || status=1; \
	$(MAKE) --no-print-directory marker-scripts MARKER=eco || status=1; \
	exit $$status

# power of a whole sign-off run by cell class and by unit
.PHONY: power-classes
power-classes:
	$(PYTHON_EXE) flow/power_classes.py $(SIGNOFF_OUT) | tee $(SIGNOFF_OUT)/power_classes.txt

signoff-scripts: $(FINAL_NETLIST)
	@status=0; \
	for target in "scan-sim NETLIST=$(FINAL_NETLIST)" "xcheck NETLIST=$(FINAL_NETLIST)" trace-synth \
	              "trace-netlist NETLIST=$(FINAL_NETLIST)" "clocks CLOCK_STAGE=$(FINAL_STAGE)" \
	              "check CHECK_STAGE=$(FINAL_STAGE)" sim-faults spare-report; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff script failed: $$target"; status=1; }; \
	done; \
	exit $$status

# Hand-off views of the four layouts (both revisions' base layers and their
# marker changes in metal): GDS, LEF abstract, netlist and constraints, with
# Liberty and SPEF at the slow and the fast corner. Each corner's view is
# written in a session of its own.
HANDOFF_DIR := $(BUILD)/handoff/$(DESIGN_TOP)
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_LIB_ss_100C_1v60 := $(LIB_SLOW)
HANDOFF_LIB_ff_n40C_1v95 := $(LIB_FAST)
HANDOFF_RC_ss_100C_1v60 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
HANDOFF_RC_ff_n40C_1v95 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

.PHONY: handoff
handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib) $(RUN)/final.gds $(FINAL_NETLIST)
	cp $(RUN)/final.gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(FINAL_NETLIST) $(HANDOFF_DIR)/$(DESIGN_TOP).v
	@ls $(HANDOFF_DIR)
	$(MAKE) --no-print-directory eco-handoff
	$(MAKE) --no-print-directory metal-handoff
	$(MAKE) --no-print-directory eco-metal-handoff

# masks that each marker change touches, from via and wire counts of its
# routed DEF against its base layers'; reads only, and fails on a missing DEF
.PHONY: metal-masks
metal-masks:
	$(PYTHON_EXE) flow/metal_masks.py $(RUN)/$(FINAL_STAGE).def $(METAL_RUN)/final.def
	$(PYTHON_EXE) flow/metal_masks.py $(ECO_FINAL).def $(ECO_METAL_RUN)/final.def

# port timing and insertion delays of the hand-off views that are built, for
# the integration notes; fails when there is none or one lacks an arc
.PHONY: view-figures
view-figures:
	$(PYTHON_EXE) flow/view_figures.py $(wildcard $(BUILD)/handoff/*/$(DESIGN_TOP)_*.lib)

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(RUN)/$(FINAL_STAGE).odb flow/handoff.tcl constraints/view.sdc constraints/concentrator.sdc
	@mkdir -p $(@D) $(LOGS)
	STAGE_INPUT=$< HANDOFF_CORNER=$* HANDOFF_LIB=$(HANDOFF_LIB_$*) HANDOFF_RC_RULES=$(HANDOFF_RC_$*) \
	  HANDOFF_SDC=constraints/view.sdc HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_OUTPUT=$(HANDOFF_DIR)/$(DESIGN_TOP)_$* \
	  $(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(LOGS)/handoff_$*.log > /dev/null
	@grep -q "^wrote $@" $(LOGS)/handoff_$*.log || { echo "no $* view, see $(LOGS)/handoff_$*.log"; rm -f $@; exit 1; }
include flow/eco.mk
include flow/metal.mk
include flow/reset.mk
