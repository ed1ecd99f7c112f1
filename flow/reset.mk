# Asynchronous reset trees of one routed layout

RESET_LAYOUT ?= $(RUN)/antenna_eco.odb
RESET_SPEF ?= $(basename $(RESET_LAYOUT)).max.spef
RESET_SPEF_FF ?= $(RESET_SPEF)
RESET_DIR ?= $(BUILD)/reset_report
RESET_NAME = $(basename $(notdir $(RESET_LAYOUT)))

# aims, in ns, and the load as a share of the driver's Liberty limit
export RESET_RECOVERY_MIN = 4.0
export RESET_REMOVAL_MIN = 0.1
export RESET_SLEW_MAX = 0.625
export RESET_LOAD_MAX = 0.85

.PHONY: reset-report
reset-report:
	@test -f $(RESET_LAYOUT) || { echo "reset report: FAIL (no layout $(RESET_LAYOUT))"; exit 1; }
	@mkdir -p $(RESET_DIR)
	@log=$(RESET_DIR)/$(RESET_NAME).log; \
	STAGE=reset_report STAGE_INPUT=$(RESET_LAYOUT) RESET_SPEF=$(RESET_SPEF) RESET_SPEF_FF=$(RESET_SPEF_FF) \
	  RESET_REPORT=$(RESET_DIR)/$(RESET_NAME).txt \
	  $(PNR_RUN) flow/reset_report.tcl 2>&1 | tee $$log | awk '/^reset trees of /{on = 1} on || /^reset report: /'; \
	status=$$?; \
	grep -q '^reset report: ' $$log || echo "reset report: FAIL (no result, see $$log)"; \
	[ $$status = 0 ] && tail -n 1 $$log | grep -q '^reset report: PASS$$'

# the four layouts of the release on their sign-off runs' parasitics
RESET_LAYOUTS = $(DESIGN_TOP):$(RUN)/$(FINAL_STAGE).odb $(DESIGN_TOP)_eco:$(ECO_FINAL).odb \
    $(DESIGN_TOP)_metal:$(METAL_RUN)/final.odb $(DESIGN_TOP)_eco_metal:$(ECO_METAL_RUN)/final.odb

.PHONY: reset-reports
reset-reports:
	@status=0; \
	for pair in $(RESET_LAYOUTS); do \
	  name=$${pair%%:*}; layout=$${pair#*:}; spef=$(BUILD)/signoff/$$name/parasitics; \
	  echo "$$name:"; \
	  $(MAKE) --no-print-directory reset-report RESET_LAYOUT=$$layout RESET_SPEF=$$spef/ss_100C_1v60.spef \
	    RESET_SPEF_FF=$$spef/ff_n40C_1v95.spef RESET_DIR=$(BUILD)/reset_report/$$name || status=1; \
	done; \
	exit $$status
