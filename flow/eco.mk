# Hysteresis revision as a functional ECO on the signed-off base layout

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_RUN := $(ECO_BUILD)/$(DESIGN_TOP)
ECO_DESIGN_JSON ?= eco/design.json
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_BENCH_PATCH ?= eco/bench.patch
ECO_LOGS := $(ECO_RUN)/logs
ECO_REPORTS := $(ECO_RUN)/reports
ECO_SYNTH := $(ECO_RUN)/synth.v
ECO_BASE := $(RUN)/$(FINAL_STAGE)
ECO_FINAL := $(ECO_RUN)/antenna_eco
ECO_NETLIST := $(ECO_RUN)/final.v

.PHONY: eco-src eco-synth eco eco-antenna eco-gds eco-netlist eco-count eco-timing eco-timing-signoff eco-equiv eco-check eco-scan-sim eco-xcheck eco-signoff

eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_SYNTH)
eco: $(ECO_RUN)/eco.odb
eco-antenna: $(ECO_FINAL).odb
eco-gds: $(ECO_RUN)/final.gds
eco-netlist: $(ECO_NETLIST)

# patched copy of the sources
$(ECO_SRC)/patched: $(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH)) $(wildcard rtl/* model/* tb/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH)); do \
	  echo "eco-src: $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --no-backup-if-mismatch < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@rejects=$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig'); \
	[ -z "$$rejects" ] || { echo "eco-src: rejected hunks in $$rejects"; exit 1; }
	touch $@

# The revision is synthesized by the base's own synth target, so the script
# and settings are those of the base. The record of each run lists the kit
# files that it read, and those must be the same files.
$(ECO_SYNTH): $(ECO_SRC)/patched $(ECO_DESIGN_JSON) FORCE
	@outside=$$(jq -r '.files[]' $(ECO_DESIGN_JSON) | grep -v '^$(ECO_SRC)/') ; \
	[ -z "$$outside" ] || { echo "eco-synth: $(ECO_DESIGN_JSON) names RTL outside $(ECO_SRC): $$outside"; exit 1; }
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON)
	@for record in $(RUN)/synth.record.json $(ECO_RUN)/synth.record.json; do \
	  jq -r '[.tool.version, (.settings.words | join(" ")), (.inputs[] | select(.role != "rtl") | .sha256)] | join(" ")' $$record \
	    || { echo "eco-synth: no synthesis record $$record"; exit 1; }; \
	done > $(ECO_RUN)/synth.compare.txt
	@[ $$(sort -u $(ECO_RUN)/synth.compare.txt | wc -l) = 1 ] \
	  || { echo "eco-synth: the revision was synthesized with other kit files or another script than the base"; exit 1; }
	@echo "eco-synth: same script, tool and kit files as the base"

# The base layout is read and never built from here. It is no prerequisite,
# so that an ECO target does not rebuild a stale base, but its content is in
# the sum, so the ECO runs again on a rebuilt base.
$(ECO_RUN)/sums/eco.sum: $(ECO_SYNTH) FORCE
	$(call content_sum,$(ECO_SYNTH) $(ECO_BASE).def flow/eco.tcl flow/eco_cones.py $(FLOW_COMMON),$(ECO_SETTINGS) $(ROUTE_SETTINGS) $(COMMON_SETTINGS) PNR_VERSION)

$(ECO_RUN)/eco.odb: $(ECO_RUN)/sums/eco.sum
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@date +%s > $(ECO_LOGS)/eco.start
	STAGE=write_netlist STAGE_INPUT=$(ECO_BASE).odb NETLIST_OUTPUT=$(ECO_RUN)/base.v \
	  $(PNR_RUN) flow/write_netlist.tcl 2>&1 | tee $(ECO_LOGS)/base_netlist.log > /dev/null
	@grep -q "^wrote $(ECO_RUN)/base.v" $(ECO_LOGS)/base_netlist.log || { echo "no netlist of the base layout"; exit 1; }
	$(PYTHON_EXE) flow/eco_cones.py --netlist $(ECO_SYNTH) --layout $(ECO_RUN)/base.v --lef $(SC_LEF) --lef $(SRAM_LEF) \
	  --liberty $(LIB_SLOW) --def $(ECO_BASE).def --registers "$(ECO_REGISTERS)" --siblings "$(ECO_SIBLINGS)" \
	  --output $(ECO_RUN)/eco_edits.tcl 2>&1 | tee $(ECO_LOGS)/eco_cones.log
	STAGE=eco STAGE_INPUT=$(ECO_BASE).odb STAGE_OUTPUT=$(ECO_RUN)/eco ECO_EDITS=$(ECO_RUN)/eco_edits.tcl REPORTS=$(ECO_REPORTS) \
	  $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco.log > /dev/null
	@grep -q "^stage eco done" $(ECO_LOGS)/eco.log || { echo "eco did not finish, see $(ECO_LOGS)/eco.log"; rm -f $@; exit 1; }
	@grep "^eco:" $(ECO_LOGS)/eco.log
	@echo "eco $$(( $$(date +%s) - $$(cat $(ECO_LOGS)/eco.start) )) s" | tee -a $(ECO_LOGS)/times.txt

# antenna check and repair, in rounds as on the base
$(ECO_FINAL).odb: $(ECO_RUN)/eco.odb flow/antenna_check.tcl flow/antenna_eco.tcl
	@date +%s > $(ECO_LOGS)/antenna_eco.start
	@input=$(ECO_RUN)/eco; \
	for round in $$(seq 1 $(ANTENNA_ROUNDS)) last; do \
	  report=$(ECO_REPORTS)/antenna_eco.check$$round.txt; \
	  ANTENNA_DEF=$$input.def ANTENNA_REPORT=$$report $(VIEW_RUN) flow/antenna_check.tcl 2>&1 | tee $(ECO_LOGS)/antenna_check$$round.log > /dev/null; \
	  faults=$$(sed -n 's/^antenna check: \([0-9]*\) nets$$/\1/p' $(ECO_LOGS)/antenna_check$$round.log); \
	  [ -n "$$faults" ] || { echo "the antenna check did not run, see $(ECO_LOGS)/antenna_check$$round.log"; rm -f $@; exit 1; }; \
	  echo "eco antenna_eco: round $$round, $$faults nets in the side-area check"; \
	  if [ $$round != 1 ] && [ $$faults = 0 ]; then break; fi; \
	  if [ $$round = last ]; then echo "eco antenna_eco: $$faults nets still fail"; rm -f $@; exit 1; fi; \
	  STAGE=antenna_eco STAGE_INPUT=$$input.odb STAGE_OUTPUT=$(ECO_FINAL) ANTENNA_REPORT=$$report REPORTS=$(ECO_REPORTS) \
	    $(PNR_RUN) flow/antenna_eco.tcl 2>&1 | tee $(ECO_LOGS)/antenna_eco$$round.log > /dev/null; \
	  grep -q "^stage antenna_eco done" $(ECO_LOGS)/antenna_eco$$round.log || { echo "antenna_eco did not finish, see $(ECO_LOGS)/antenna_eco$$round.log"; rm -f $@; exit 1; }; \
	  input=$(ECO_FINAL); \
	done
	@grep -h "^antenna_eco: .*\(diodes\|violations\|wns\)" $(ECO_LOGS)/antenna_eco[0-9].log
	@echo "antenna_eco $$(( $$(date +%s) - $$(cat $(ECO_LOGS)/antenna_eco.start) )) s" | tee -a $(ECO_LOGS)/times.txt

$(ECO_RUN)/final.gds: $(ECO_FINAL).odb flow/gds.py
	GDS_DEF=$(ECO_FINAL).def GDS_FILE=$@ $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(ECO_LOGS)/gds.log

$(ECO_NETLIST): $(ECO_FINAL).odb flow/write_netlist.tcl
	STAGE=write_netlist STAGE_INPUT=$< NETLIST_OUTPUT=$@ $(PNR_RUN) flow/write_netlist.tcl 2>&1 | tee $(ECO_LOGS)/write_netlist.log > /dev/null
	@grep -q "^wrote $@" $(ECO_LOGS)/write_netlist.log

# cells added, removed, resized and moved against the base
eco-count: $(ECO_FINAL).odb
	$(PYTHON_EXE) flow/eco_count.py $(ECO_BASE).def $(ECO_FINAL).def --limit $(ECO_MOVED_LIMIT) \
	  --fill "$(FILL_CELLS)" --list $(ECO_REPORTS)/eco_count.txt

# admission loop slack at ss on max-RC parasitics, before and after
eco-timing: $(ECO_FINAL).odb
	@for layout in $(ECO_BASE) $(ECO_FINAL); do \
	  STAGE=eco_timing STAGE_INPUT=$$layout.odb TIMING_SPEF=$$layout.max.spef REPORTS=$(ECO_REPORTS) \
	    $(PNR_RUN) flow/eco_timing.tcl 2>&1 | tee $(ECO_LOGS)/eco_timing.log > /dev/null; \
	  grep -q "^admission loop" $(ECO_LOGS)/eco_timing.log || { echo "no loop slack, see $(ECO_LOGS)/eco_timing.log"; exit 1; }; \
	  grep "^admission loop" $(ECO_LOGS)/eco_timing.log | sed "s|^|$$layout: |"; \
	done

# the same loop slack on the ss parasitics that the last whole sign-off run of
# each revision extracted; reads only, and fails where a run's parasitics are missing
eco-timing-signoff:
	@for pair in "$(ECO_BASE) $(SIGNOFF_OUT)" "$(ECO_FINAL) $(SIGNOFF_OUT)_eco"; do \
	  set -- $$pair; spef=$$2/parasitics/ss_100C_1v60.spef; \
	  test -f $$spef || { echo "no sign-off parasitics $$spef"; exit 1; }; \
	  STAGE=eco_timing STAGE_INPUT=$$1.odb TIMING_SPEF=$$spef REPORTS=$(ECO_REPORTS) \
	    $(PNR_RUN) flow/eco_timing.tcl 2>&1 | tee $(ECO_LOGS)/eco_timing_signoff.log > /dev/null; \
	  grep -q "^admission loop" $(ECO_LOGS)/eco_timing_signoff.log || { echo "no loop slack, see $(ECO_LOGS)/eco_timing_signoff.log"; exit 1; }; \
	  grep "^admission loop" $(ECO_LOGS)/eco_timing_signoff.log | sed "s|^|$$1 on $$spef: |"; \
	done

# Floorplan and scan checks on the final layout of the revision. The flops that
# it adds are the scan flops of its DEF less those of the base, spares left out
# on both. ECO_ADDED_FLOPS given on the command line stands in for the count.
ECO_ADDED_FLOPS ?=
eco-check:
	@test -f $(ECO_FINAL).odb || { echo "no $(ECO_FINAL).odb"; exit 1; }
	@mkdir -p $(ECO_LOGS)
	@count() { awk '$$1 == "-" && $$3 ~ /__se?df/ && $$2 !~ /^spare_/' $$1 | wc -l; }; \
	added=$(ECO_ADDED_FLOPS); \
	[ -n "$$added" ] || added=$$(( $$(count $(ECO_FINAL).def) - $$(count $(ECO_BASE).def) )); \
	echo "eco-check: the revision adds $$added scan flops"; \
	STAGE=check_floorplan STAGE_INPUT=$(ECO_FINAL).odb SCAN_ADDED_FLOPS=$$added \
	  $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(ECO_LOGS)/check_floorplan.log | grep "^check: \(chain\|clk\)\|^FAIL"; \
	grep "^floorplan checks passed" $(ECO_LOGS)/check_floorplan.log

# the final netlist against the revised RTL, with scan_en held low
ECO_RTL_FILES = $(shell jq -r '.files[]' $(ECO_DESIGN_JSON) 2>/dev/null)

eco-equiv: $(ECO_NETLIST)
	@test -n "$(ECO_RTL_FILES)" || { echo "eco-equiv: no RTL in $(ECO_DESIGN_JSON)"; exit 1; }
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_STAGES=$(ECO_RUN)/stages $(EQUIV_RUN) $(ECO_BUILD)/equiv $(ECO_NETLIST) --scan \
	  2>&1 | tee $(ECO_LOGS)/equiv.log

# gate-level checks on the final netlist
eco-scan-sim: $(ECO_NETLIST)
	tests/scan/run.sh $(ECO_NETLIST) --out $(ECO_BUILD)/sim_scan

eco-xcheck: $(ECO_NETLIST)
	tests/xcheck/run.sh $(ECO_NETLIST) --out $(ECO_BUILD)/sim_xcheck

ECO_SIGNOFF_ONLY ?= frozen,equiv,rtl,slack,electrical
ECO_SIGNOFF_OUT ?= $(ECO_BUILD)/signoff
eco-signoff: $(ECO_RUN)/final.gds $(ECO_NETLIST)
	signoff run signoff/$(DESIGN_TOP)_eco.toml --only $(ECO_SIGNOFF_ONLY) --out $(ECO_SIGNOFF_OUT)

# admission trace and latency on the revision's RTL, synthesized and final netlists, against its own model
eco-trace: $(ECO_SYNTH) $(ECO_NETLIST)
	tests/trace/run.sh --design $(ECO_DESIGN_JSON) --out $(ECO_BUILD)/sim_trace_rtl
	tests/trace/run.sh --design $(ECO_DESIGN_JSON) --netlist $(ECO_SYNTH) --out $(ECO_BUILD)/sim_trace_synth
	tests/trace/run.sh --design $(ECO_DESIGN_JSON) --netlist $(ECO_NETLIST) --out $(ECO_BUILD)/sim_trace_final

# the project's own checks on the revision, every one run even after a failure
eco-scripts: $(ECO_NETLIST)
	@status=0; \
	for target in eco-scan-sim eco-xcheck eco-trace eco-count eco-timing eco-equiv eco-check route-overflow \
	              "spare-report SPARE_REPORT_DEF=$(ECO_FINAL).def REPORTS=$(ECO_REPORTS)"; do \
	  $(MAKE) --no-print-directory $$target || { echo "eco script failed: $$target"; status=1; }; \
	done; \
	exit $$status

# hand-off views of the revision, one session a corner as for the base
ECO_HANDOFF_DIR := $(BUILD)/handoff/$(DESIGN_TOP)_eco

.PHONY: eco-trace eco-scripts eco-handoff
eco-handoff: $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib) $(ECO_RUN)/final.gds $(ECO_NETLIST)
	cp $(ECO_RUN)/final.gds $(ECO_HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(ECO_NETLIST) $(ECO_HANDOFF_DIR)/$(DESIGN_TOP).v
	@ls $(ECO_HANDOFF_DIR)

$(ECO_HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(ECO_FINAL).odb flow/handoff.tcl constraints/view.sdc constraints/concentrator.sdc
	@mkdir -p $(@D) $(ECO_LOGS)
	STAGE_INPUT=$< HANDOFF_CORNER=$* HANDOFF_LIB=$(HANDOFF_LIB_$*) HANDOFF_RC_RULES=$(HANDOFF_RC_$*) \
	  HANDOFF_SDC=constraints/view.sdc HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_OUTPUT=$(ECO_HANDOFF_DIR)/$(DESIGN_TOP)_$* \
	  $(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(ECO_LOGS)/handoff_$*.log > /dev/null
	@grep -q "^wrote $@" $(ECO_LOGS)/handoff_$*.log || { echo "no $* view, see $(ECO_LOGS)/handoff_$*.log"; rm -f $@; exit 1; }

# The [frozen] except list of the revision's sign-off configuration is
# written from the cell count, and committed, whenever the ECO or its base
# changes.
.PHONY: eco-frozen
eco-frozen: eco-count
	$(PYTHON_EXE) flow/eco_frozen.py $(ECO_REPORTS)/eco_count.txt signoff/$(DESIGN_TOP)_eco.toml
