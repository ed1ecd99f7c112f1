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

# The patch and the routing of its changed nets run in one session on the
# routed database, with no placement or repair step. It is made again, up to
# METAL_ROUNDS times, while faults are left: a spare whose pin the router
# cannot reach is passed over, and a net with an antenna fault gets a spare
# diode beside its farthest load (beside every load once it faults again).
# Clock nets are held during routing and take their wires from the base
# layers' DEF, and the result is read back as the stage's database. Last,
# the wires are compared with the base layers: clock nets must be as they
# were.
$(2)/final.odb: $(2)/sums/metal_patch.sum flow/metal_compare.py flow/metal_clocks.py flow/metal_save.tcl
	@mkdir -p $(2)/logs $(2)/reports
	@date +%s > $(2)/logs/metal.start
	@rm -f $(2)/metal_exclude.txt $(2)/metal_diodes.txt $(2)/final.antenna; \
	touch $(2)/metal_exclude.txt $(2)/metal_diodes.txt; \
	for round in $$$$(seq 1 $(METAL_ROUNDS)); do \
	  log=$(2)/logs/metal_patch$$$$round.log; \
	  STAGE=metal_patch STAGE_INPUT=$(1).odb STAGE_OUTPUT=$(2)/metal_patch METAL_NETS=$(2)/metal_nets.txt \
	    METAL_EXCLUDE=$(2)/metal_exclude.txt METAL_DIODES=$(2)/metal_diodes.txt REPORTS=$(2)/reports \
	    $(PNR_RUN) flow/metal_patch.tcl > $$$$log 2>&1; \
	  grep "^metal: .*\(nets to route\|violations\)" $$$$log | sed "s/^/round $$$$round: /"; \
	  cp -f $(2)/metal_patch.antenna $(2)/final.antenna 2>/dev/null; \
	  if grep -q "^stage metal_patch done" $$$$log; then \
	    $(PYTHON_EXE) flow/metal_clocks.py $(1).def $(2)/metal_patch.def $(2)/metal_patch.clocks $(2)/metal_clocks.def || exit 1; \
	    STAGE=metal_save STAGE_INPUT=$(2)/metal_clocks.def STAGE_OUTPUT=$(2)/final METAL_DONT_TOUCH=$(2)/metal_patch.dont_touch \
	      METAL_PROPERTIES=$(2)/metal_patch.properties \
	      $(PNR_RUN) flow/metal_save.tcl > $(2)/logs/metal_save.log 2>&1; \
	    grep "^metal_save:" $(2)/logs/metal_save.log || { echo "metal_save did not finish, see $(2)/logs/metal_save.log"; exit 1; }; \
	    ANTENNA_DEF=$(2)/final.def ANTENNA_REPORT=$(2)/reports/antenna_check.txt \
	      $(VIEW_RUN) flow/antenna_check.tcl > $(2)/logs/antenna_check.log 2>&1; \
	    faults=$$$$(sed -n 's/^antenna check: \([0-9]*\) nets$$$$/\1/p' $(2)/logs/antenna_check.log); \
	    [ -n "$$$$faults" ] || { echo "the antenna check did not run, see $(2)/logs/antenna_check.log"; exit 1; }; \
	    echo "round $$$$round: $$$$faults nets in the side-area antenna check"; \
	    [ "$$$$faults" != 0 ] || break; \
	    sed -n 's/^Net: //p' $(2)/reports/antenna_check.txt > $(2)/final.antenna; \
	  fi; \
	  [ $$$$round != $(METAL_ROUNDS) ] || { echo "metal: no clean route in $(METAL_ROUNDS) rounds"; exit 1; }; \
	  blocked=$$$$(sed -n 's/.*No access point for \([^/ ]*\)\/.*/\1/p' $$$$log | grep "^spare_" | sort -u); \
	  if [ -n "$$$$blocked" ]; then \
	    echo "round $$$$round: spares with a pin the router cannot reach, passed over: $$$$(echo $$$$blocked)"; \
	    echo "$$$$blocked" >> $(2)/metal_exclude.txt; \
	  elif [ -s $(2)/final.antenna ]; then \
	    echo "round $$$$round: spare diodes for the antenna faults of $$$$(echo $$$$(cat $(2)/final.antenna))"; \
	    cat $(2)/final.antenna >> $(2)/metal_diodes.txt; \
	  else \
	    echo "metal: failed, see $$$$log"; exit 1; \
	  fi; \
	  rm -f $(2)/final.antenna; \
	done
	$(PYTHON_EXE) flow/metal_compare.py $(1).def $(2)/final.def $(2)/metal_nets.txt | tee $(2)/reports/metal_compare.txt
	@echo "metal $$$$(( $$$$(date +%s) - $$$$(cat $(2)/logs/metal.start) )) s" | tee -a $(2)/logs/times.txt

# the last round's side-area antenna check must be clean
$(2)/antenna.ok: $(2)/final.odb
	@grep "^antenna check: 0 nets$$$$" $(2)/logs/antenna_check.log || { echo "antenna faults, see $(2)/logs/antenna_check.log"; exit 1; }
	touch $$@

# parasitics, whole-layout timing and the changed nets' paths at ss and ff
$(2)/final.max.spef: $(2)/final.odb flow/metal_timing.tcl
	STAGE=metal_timing STAGE_INPUT=$(2)/final.odb STAGE_OUTPUT=$(2)/final METAL_NETS=$(2)/metal_nets.txt REPORTS=$(2)/reports \
	  $(PNR_RUN) flow/metal_timing.tcl 2>&1 | tee $(2)/logs/metal_timing.log > /dev/null
	@grep "^metal timing" $(2)/logs/metal_timing.log
	@grep -q "^metal timing done" $(2)/logs/metal_timing.log || { rm -f $$@; exit 1; }

$(2)/final.gds: $(2)/antenna.ok $(2)/final.max.spef flow/gds.py
	GDS_DEF=$(2)/final.def GDS_FILE=$$@ $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(2)/logs/gds.log

$(2)/final.v: $(2)/final.odb flow/write_netlist.tcl
	STAGE=write_netlist STAGE_INPUT=$(2)/final.odb NETLIST_OUTPUT=$$@ $(PNR_RUN) flow/write_netlist.tcl 2>&1 | tee $(2)/logs/write_netlist.log > /dev/null
	@grep -q "^wrote $$@" $(2)/logs/write_netlist.log
endef
$(eval $(call metal_patch_rule,$(RUN)/$(FINAL_STAGE),$(METAL_RUN)))
$(eval $(call metal_patch_rule,$(ECO_FINAL),$(ECO_METAL_RUN)))

.PHONY: metal-patch eco-metal-patch metal-gds eco-metal-gds metal-netlist eco-metal-netlist
metal-patch: $(METAL_RUN)/final.odb
eco-metal-patch: $(ECO_METAL_RUN)/final.odb
metal-gds: $(METAL_RUN)/final.gds
eco-metal-gds: $(ECO_METAL_RUN)/final.gds
metal-netlist: $(METAL_RUN)/final.v
eco-metal-netlist: $(ECO_METAL_RUN)/final.v

# Free spares by kind for each unit within SPARE_REACH, and for each cluster.
# It fails when a unit has fewer than SPARE_NEEDS within reach.
SPARE_REPORT_DEF ?= $(RUN)/$(FINAL_STAGE).def
.PHONY: spare-report spare-dry-runs
spare-report:
	@test -f $(SPARE_REPORT_DEF) || { echo "SPARE REPORT FAIL: no $(SPARE_REPORT_DEF)"; exit 1; }
	@mkdir -p $(REPORTS)
	$(PYTHON_EXE) flow/spare_report.py $(SPARE_REPORT_DEF) --reach $(SPARE_REACH) --needs "$(SPARE_NEEDS)" \
	  | tee $(REPORTS)/spare_report.txt

# Each class of late change (SPARE_DRY_CASES) is mapped onto the free spares
# of a candidate layout (SPARE_DRY_LAYOUT, an .odb), connected and routed
# globally, and its changed nets are timed at ss. A class passes when no
# changed net has a slew above SPARE_DRY_SLEW ns or a load above
# SPARE_DRY_LOAD of its limit, and it fails when the patch is refused or
# stops. Nothing is written back to the layout.
SPARE_DRY_CASES ?= $(METAL_PATCH) $(sort $(wildcard tests/cases/spares/*.tcl))
SPARE_DRY_SLEW = 0.625
SPARE_DRY_LOAD = 0.85
spare-dry-runs:
	@test -f "$(SPARE_DRY_LAYOUT)" || { echo "no SPARE_DRY_LAYOUT given"; exit 1; }
	@test -n "$(strip $(SPARE_DRY_CASES))" || { echo "no SPARE_DRY_CASES given"; exit 1; }
	@mkdir -p $(BUILD)/spare_dry_runs
	@status=0; runs=$(BUILD)/spare_dry_runs; row="%-16s %7s %8s %9s  %s\n"; \
	printf "$$row" class "leg um" "slew ns" "cap/limit" result > $$runs/table.txt; \
	: > $$runs/details.txt; \
	for case in $(SPARE_DRY_CASES); do \
	  name=$$(basename $$case .tcl); log=$$runs/$$name.log; \
	  STAGE=metal_patch STAGE_INPUT=$(SPARE_DRY_LAYOUT) STAGE_OUTPUT=$$runs/$$name METAL_PATCH=$$case \
	    METAL_DRY_RUN=1 METAL_DRY_SLEW=$(SPARE_DRY_SLEW) METAL_DRY_LOAD=$(SPARE_DRY_LOAD) \
	    $(PNR_RUN) flow/metal_patch.tcl > $$log 2>&1; \
	  result=$$(sed -n 's/^metal dry run: \(PASS\|FAIL\)$$/\1/p' $$log); \
	  if [ -z "$$result" ]; then \
	    reason=$$(grep -m1 "^Error\|^\[ERROR" $$log | sed 's/^Error: [^ ]* [0-9]* //'); \
	    printf "$$row" $$name - - - "did not finish: $${reason:-no error given}, see $$log" >> $$runs/table.txt; \
	    status=1; continue; \
	  fi; \
	  figure() { sed -n "s/^metal dry run: $$1 \([0-9.]*\) .*/\1/p" $$log; }; \
	  printf "$$row" $$name "$$(figure "longest leg")" "$$(figure "worst slew")" "$$(figure "worst capacitance")" $$result >> $$runs/table.txt; \
	  echo "$$name: $$(sed -n 's/^metal dry run: cells //p' $$log)" >> $$runs/details.txt; \
	  grep "^metal dry run: \(longest\|worst\)" $$log | sed "s/^metal dry run:/$$name:/" >> $$runs/details.txt; \
	  [ $$result = PASS ] || status=1; \
	done; \
	cat $$runs/table.txt $$runs/details.txt; \
	echo "spare dry runs: limits $(SPARE_DRY_SLEW) ns and $(SPARE_DRY_LOAD) of the capacitance limit at ss"; \
	exit $$status

# The project's own checks on a marker revision: MARKER=base or eco picks
# the run, its design description, its base layers and its sign-off runs.
MARKER ?= base
MARKER_RUN = $(if $(filter eco,$(MARKER)),$(ECO_METAL_RUN),$(METAL_RUN))
MARKER_BUILD = $(if $(filter eco,$(MARKER)),$(ECO_METAL_BUILD),$(METAL_BUILD))
MARKER_JSON = $(if $(filter eco,$(MARKER)),eco/eco_metal_design.json,eco/metal_design.json)
MARKER_BASE = $(if $(filter eco,$(MARKER)),$(ECO_FINAL),$(RUN)/$(FINAL_STAGE))
MARKER_SIGNOFF = $(if $(filter eco,$(MARKER)),$(SIGNOFF_OUT)_eco_metal,$(SIGNOFF_OUT)_metal)
MARKER_BASE_SIGNOFF = $(if $(filter eco,$(MARKER)),$(SIGNOFF_OUT)_eco,$(SIGNOFF_OUT))
MARKER_RTL_FILES = $(shell jq -r '.files[]' $(MARKER_JSON) 2>/dev/null)
# the admission loop may lose this much against the base layers
METAL_LOOP_LOSS = 0.05

.PHONY: marker-scan-sim marker-xcheck marker-trace marker-clocks marker-check marker-equiv marker-loop marker-scripts
marker-scan-sim:
	tests/scan/run.sh $(MARKER_RUN)/final.v --out $(MARKER_BUILD)/sim_scan

marker-xcheck:
	tests/xcheck/run.sh $(MARKER_RUN)/final.v --out $(MARKER_BUILD)/sim_xcheck

marker-trace:
	tests/trace/run.sh --design $(MARKER_JSON) --netlist $(MARKER_RUN)/final.v --out $(MARKER_BUILD)/sim_trace_final

# the clock report on the change's own ss parasitics
marker-clocks:
	@test -f $(MARKER_RUN)/final.odb || { echo "no $(MARKER_RUN)/final.odb"; exit 1; }
	STAGE=final STAGE_INPUT=$(MARKER_RUN)/final.odb $(PNR_RUN) flow/clock_report.tcl 2>&1 | tee $(MARKER_RUN)/logs/clocks.log
	@grep -q "^clocks: every SRAM clock pin within its limit" $(MARKER_RUN)/logs/clocks.log

# floorplan and scan check: the change adds no flop, so the chains must be
# those of the base layers
marker-check:
	@count() { awk '$$1 == "-" && $$3 ~ /__se?df/ && $$2 !~ /^spare_/' $$1 | wc -l; }; \
	added=$$(( $$(count $(MARKER_BASE).def) - $$(count $(RUN)/$(FINAL_STAGE).def) )); \
	echo "marker-check: the base layers add $$added scan flops to the base"; \
	STAGE=check_floorplan STAGE_INPUT=$(MARKER_RUN)/final.odb SCAN_ADDED_FLOPS=$$added \
	  $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(MARKER_RUN)/logs/check_floorplan.log | grep "^check: \(chain\|clk\)\|^FAIL"; \
	grep "^floorplan checks passed" $(MARKER_RUN)/logs/check_floorplan.log

# the final netlist against the marker RTL, with scan_en held low
marker-equiv:
	@test -n "$(MARKER_RTL_FILES)" || { echo "marker-equiv: no RTL in $(MARKER_JSON)"; exit 1; }
	RTL_FILES="$(MARKER_RTL_FILES)" SYNTH_STAGES=$(MARKER_RUN)/stages $(EQUIV_RUN) $(MARKER_BUILD)/equiv $(MARKER_RUN)/final.v --scan \
	  2>&1 | tee $(MARKER_RUN)/logs/equiv.log

# the admission loop on the ss parasitics of the sign-off runs, base layers
# against the change
marker-loop:
	@for pair in "base $(MARKER_BASE) $(MARKER_BASE_SIGNOFF)" "metal $(MARKER_RUN)/final $(MARKER_SIGNOFF)"; do \
	  set -- $$pair; spef=$$3/parasitics/ss_100C_1v60.spef; \
	  test -f $$spef || { echo "no sign-off parasitics $$spef"; exit 1; }; \
	  STAGE=eco_timing STAGE_INPUT=$$2.odb TIMING_SPEF=$$spef REPORTS=$(MARKER_RUN)/reports \
	    $(PNR_RUN) flow/eco_timing.tcl 2>&1 | tee $(MARKER_RUN)/logs/loop_$$1.log > /dev/null; \
	  grep -q "^admission loop" $(MARKER_RUN)/logs/loop_$$1.log || { echo "no loop slack, see $(MARKER_RUN)/logs/loop_$$1.log"; exit 1; }; \
	  grep "^admission loop" $(MARKER_RUN)/logs/loop_$$1.log | sed "s|^|$$1 $$2: |"; \
	done
	@$(PYTHON_EXE) -c 'import re, sys; \
	  figures = [dict(re.findall(r"(occupancy|level) ([+-][0-9.]+) ns", open(f).read())) for f in sys.argv[1:3]]; \
	  loss = max(float(figures[0][k]) - float(figures[1][k]) for k in ("occupancy", "level")); \
	  print(f"marker-loop: the change loses {loss:+.3f} ns of loop slack, at most $(METAL_LOOP_LOSS)"); \
	  sys.exit(loss > $(METAL_LOOP_LOSS))' $(MARKER_RUN)/logs/loop_base.log $(MARKER_RUN)/logs/loop_metal.log

# every check, each run even after a failure
marker-scripts:
	@status=0; \
	for target in marker-scan-sim marker-xcheck marker-trace marker-clocks marker-check marker-equiv marker-loop \
	              "spare-report SPARE_REPORT_DEF=$(MARKER_RUN)/final.def REPORTS=$(MARKER_RUN)/reports"; do \
	  $(MAKE) --no-print-directory $$target MARKER=$(MARKER) || { echo "marker script failed: $$target"; status=1; }; \
	done; \
	exit $$status

# Hand-off views of the two marker layouts, as for the base layers: $(1) the
# run folder, $(2) the views' folder, $(3) the target
define metal_handoff_rule
.PHONY: $(3)
$(3): $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(DESIGN_TOP)_$(corner).lib) $(1)/final.gds $(1)/final.v
	cp $(1)/final.gds $(2)/$(DESIGN_TOP).gds
	cp $(1)/final.v $(2)/$(DESIGN_TOP).v
	@ls $(2)

$(2)/$(DESIGN_TOP)_%.lib: $(1)/final.odb flow/handoff.tcl constraints/view.sdc constraints/concentrator.sdc
	@mkdir -p $$(@D) $(1)/logs
	STAGE_INPUT=$$< HANDOFF_CORNER=$$* HANDOFF_LIB=$$(HANDOFF_LIB_$$*) HANDOFF_RC_RULES=$$(HANDOFF_RC_$$*) \
	  HANDOFF_SDC=constraints/view.sdc HANDOFF_DIR=$(2) HANDOFF_OUTPUT=$(2)/$(DESIGN_TOP)_$$* \
	  $$(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(1)/logs/handoff_$$*.log > /dev/null
	@grep -q "^wrote $$@" $(1)/logs/handoff_$$*.log || { echo "no $$* view, see $(1)/logs/handoff_$$*.log"; rm -f $$@; exit 1; }
endef
$(eval $(call metal_handoff_rule,$(METAL_RUN),$(BUILD)/handoff/$(DESIGN_TOP)_metal,metal-handoff))
$(eval $(call metal_handoff_rule,$(ECO_METAL_RUN),$(BUILD)/handoff/$(DESIGN_TOP)_eco_metal,eco-metal-handoff))
