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

RUN := $(BUILD)/$(DESIGN_TOP)
SUMS := $(RUN)/sums
LOGS := $(RUN)/logs
export REPORTS := $(RUN)/reports

SYNTH_DIR := $(RUN)
export SYNTH_NETLIST := $(RUN)/synth.v
export SYNTH_REPORTS := $(REPORTS)
export SYNTH_STAGES := $(RUN)/stages

.PHONY: all synth floorplan pdn scan_swap place_global scan_stitch place ci-flow check equiv equiv-synth congestion image readme-image clean-run FORCE
.DELETE_ON_ERROR:

all: place

synth: $(SYNTH_NETLIST)
floorplan: $(RUN)/floorplan.odb
pdn: $(RUN)/pdn.odb
scan_swap: $(RUN)/scan_swap.odb
place_global: $(RUN)/place_global.odb
scan_stitch: $(RUN)/scan_stitch.odb
place: $(RUN)/place_detail.odb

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

KIT_COPIES := $(SRAM_LIB) $(SRAM_LEF)
FLOW_COMMON := flow/common.tcl $(SDC_FILES) $(KIT_COPIES)

# synthesis
$(SUMS)/synth.sum: $(KIT_COPIES) FORCE
	$(call content_sum,$(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(KIT_COPIES),$(SYNTH_SETTINGS) $(COMMON_SETTINGS) SYNTH_VERSION)

$(SYNTH_NETLIST): $(SUMS)/synth.sum
	@mkdir -p $(LOGS) $(REPORTS)
	@date +%s > $(LOGS)/synth.start
	$(SYNTH_RUN) 2>&1 | tee $(LOGS)/synth.log > /dev/null
	@echo "synth $$(( $$(date +%s) - $$(cat $(LOGS)/synth.start) )) s" | tee -a $(LOGS)/times.txt

# layout stages, each from the database before it
define layout_stage
$(SUMS)/$(1).sum: $(2) FORCE
	$$(call content_sum,$(2) flow/$(1).tcl $(FLOW_COMMON),$(3) $(COMMON_SETTINGS) PNR_VERSION)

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

# checks on the placed design
check: $(RUN)/place_detail.odb
	STAGE=check_floorplan STAGE_INPUT=$(RUN)/place_detail.odb $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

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

# global-route estimate and the cut west of the crossbar
congestion: $(RUN)/place_detail.odb
	STAGE=congestion STAGE_INPUT=$(RUN)/place_detail.odb $(PNR_RUN) flow/congestion.tcl 2>&1 | tee $(LOGS)/congestion.log > /dev/null
	@grep "^congestion:" $(LOGS)/congestion.log

# picture of the placed layout, drawn from the DEF
IMAGE_STAGE ?= place_detail
image: $(RUN)/$(IMAGE_STAGE).odb
	IMAGE_DEF=$(RUN)/$(IMAGE_STAGE).def IMAGE_FILE=$(RUN)/$(IMAGE_STAGE).png $(VIEW_RUN) flow/image.tcl 2>&1 | tee $(LOGS)/image.log

# the README's picture, scaled from the placed layout
readme-image: image
	convert $(RUN)/$(IMAGE_STAGE).png -resize 1200x doc/images/placed.png

clean-run:
	rm -rf $(RUN)

FORCE:
