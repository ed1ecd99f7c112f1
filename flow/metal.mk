# Release 1.2: the orbit marker's occupancy, made in metal only on each
# revision's routed layout. This part builds the patched sources of the two
# marker revisions. The base marker revision applies the marker patches to
# the base sources; the hysteresis marker revision applies the hysteresis
# patches first and the marker patches on top of them, in that order.

METAL_BUILD := $(BUILD)/metal
ECO_METAL_BUILD := $(BUILD)/eco_metal
METAL_RTL_PATCH ?= eco/marker_rtl.patch
METAL_MODEL_PATCH ?= eco/marker_model.patch
METAL_BENCH_PATCH ?= eco/marker_bench.patch
METAL_PATCHES = $(METAL_RTL_PATCH) $(wildcard $(METAL_MODEL_PATCH)) $(wildcard $(METAL_BENCH_PATCH))

.PHONY: metal-src eco-metal-src
metal-src: $(METAL_BUILD)/src/patched
eco-metal-src: $(ECO_METAL_BUILD)/src/patched

# patched copy of the sources: $(1) the folder, $(2) the patches in order
define patched_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl model tb $(1)/
	@for patch in $(2); do \
	  echo "patched sources $(1): $$patch"; \
	  patch -d $(1) -p1 --batch --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply in $(1)"; exit 1; }; \
	done
	@rejects=$$(find $(1) -name '*.rej' -o -name '*.orig'); \
	[ -z "$$rejects" ] || { echo "rejected hunks in $$rejects"; exit 1; }
	touch $(1)/patched
endef

$(METAL_BUILD)/src/patched: $(METAL_PATCHES) $(wildcard rtl/* model/* tb/*)
	$(call patched_sources,$(METAL_BUILD)/src,$(METAL_PATCHES))

$(ECO_METAL_BUILD)/src/patched: $(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH)) $(METAL_PATCHES) $(wildcard rtl/* model/* tb/*)
	$(call patched_sources,$(ECO_METAL_BUILD)/src,$(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH)) $(METAL_PATCHES))

# synthesis of the marker RTL, by the base's own synth target
METAL_RUN := $(METAL_BUILD)/$(DESIGN_TOP)
ECO_METAL_RUN := $(ECO_METAL_BUILD)/$(DESIGN_TOP)

.PHONY: metal-synth eco-metal-synth
metal-synth: $(METAL_RUN)/synth.v
eco-metal-synth: $(ECO_METAL_RUN)/synth.v

$(METAL_RUN)/synth.v: $(METAL_BUILD)/src/patched eco/metal_design.json FORCE
	$(MAKE) --no-print-directory synth BUILD=$(METAL_BUILD) DESIGN_JSON=eco/metal_design.json

$(ECO_METAL_RUN)/synth.v: $(ECO_METAL_BUILD)/src/patched eco/eco_metal_design.json FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO_METAL_BUILD) DESIGN_JSON=eco/eco_metal_design.json

# the gate-level patch on a revision's routed layout: $(1) the layout, $(2) the run folder
define metal_patch_rule
$(2)/sums/metal_patch.sum: FORCE
	$$(call content_sum,$(1).def flow/metal_patch.tcl $(METAL_PATCH) $(FLOW_COMMON),$(METAL_SETTINGS) $(COMMON_SETTINGS) PNR_VERSION)

$(2)/metal_patch.odb: $(2)/sums/metal_patch.sum
	@mkdir -p $(2)/logs $(2)/reports
	STAGE=metal_patch STAGE_INPUT=$(1).odb STAGE_OUTPUT=$(2)/metal_patch METAL_NETS=$(2)/metal_nets.txt REPORTS=$(2)/reports \
	  $(PNR_RUN) flow/metal_patch.tcl 2>&1 | tee $(2)/logs/metal_patch.log > /dev/null
	@grep -q "^stage metal_patch done" $(2)/logs/metal_patch.log || { echo "metal_patch did not finish, see $(2)/logs/metal_patch.log"; rm -f $$@; exit 1; }
	@grep "^metal: .* nets to route" $(2)/logs/metal_patch.log
endef
$(eval $(call metal_patch_rule,$(RUN)/$(FINAL_STAGE),$(METAL_RUN)))
$(eval $(call metal_patch_rule,$(ECO_FINAL),$(ECO_METAL_RUN)))

.PHONY: metal-patch eco-metal-patch
metal-patch: $(METAL_RUN)/metal_patch.odb
eco-metal-patch: $(ECO_METAL_RUN)/metal_patch.odb

# Free spares by kind for each unit within SPARE_REACH, and for each cluster.
# It fails when a unit has fewer than SPARE_NEEDS within reach.
SPARE_REPORT_DEF ?= $(RUN)/$(FINAL_STAGE).def
.PHONY: spare-report spare-dry-runs
spare-report:
	@test -f $(SPARE_REPORT_DEF) || { echo "SPARE REPORT FAIL: no $(SPARE_REPORT_DEF)"; exit 1; }
	@mkdir -p $(REPORTS)
	$(PYTHON_EXE) flow/spare_report.py $(SPARE_REPORT_DEF) --reach $(SPARE_REACH) --needs "$(SPARE_NEEDS)" \
	  | tee $(REPORTS)/spare_report.txt

# The cells that each class of late change asks for, by kind and place, on
# a layout given as SPARE_DRY_LAYOUT (an .odb); nothing is changed.
SPARE_DRY_CASES ?= $(METAL_PATCH) $(sort $(wildcard tests/cases/spares/*.tcl))
spare-dry-runs:
	@test -f "$(SPARE_DRY_LAYOUT)" || { echo "no SPARE_DRY_LAYOUT given"; exit 1; }
	@mkdir -p $(BUILD)/spare_dry_runs
	@for case in $(SPARE_DRY_CASES); do \
	  log=$(BUILD)/spare_dry_runs/$$(basename $$case .tcl).log; \
	  STAGE=metal_patch STAGE_INPUT=$(SPARE_DRY_LAYOUT) STAGE_OUTPUT=$(BUILD)/spare_dry_runs/unused METAL_NETS=/dev/null \
	    METAL_DRY_RUN=1 METAL_PATCH=$$case $(PNR_RUN) flow/metal_patch.tcl > $$log 2>&1; \
	  grep -q "^metal dry run: [0-9]* cells" $$log || { echo "dry run of $$case did not finish, see $$log"; exit 1; }; \
	  echo "$$case: $$(grep '^metal dry run: [0-9]* [a-z]' $$log | sed 's/metal dry run: //' | paste -sd, | sed 's/,/, /g')"; \
	done
