# Design checks of the last layout stage

DESIGN_STAGE ?= fill
DESIGN_CHECKS := $(OUT)/checks/design.txt

$(OUT)/checks/design_inputs.sha: FORCE $(OUT)/$(DESIGN_STAGE)/$(DESIGN_STAGE).odb flow/common/design_checks.tcl \
  flow/common/open_design.tcl flow/common/output_references.tcl $(SDC_FUNC) $(COMMON_INPUTS)
	$(write_digest)

$(DESIGN_CHECKS): $(OUT)/checks/design_inputs.sha
	@echo "design checks: $(TOP) $(DESIGN_STAGE)"
	@STAGE=design_checks STAGE_INPUT=$(OUT)/$(DESIGN_STAGE)/$(DESIGN_STAGE).odb STAGE_CORNERS=ss \
	  STAGE_SDC=$(SDC_FUNC) STAGE_HOOK=$(PNR_HOOK) CLOCK_TREE_BUILT=1 DESIGN_CHECKS_FILE=$@ \
	  $(PNR) $(PNR_LOG) $(OUT)/checks/design.log flow/common/design_checks.tcl \
	  > $(OUT)/checks/design_stdout.log 2>&1 || { tail -20 $(OUT)/checks/design.log; exit 1; }
	@test -s $@

# Slack, rule violations and design checks against the pending list.
FLOW_CHECK_ARGS = --level $(LEVEL) --stage $(DESIGN_STAGE) --build $(BUILD_ROOT) --routed \
  --design $(DESIGN_CHECKS) --design-log $(OUT)/checks/design.log

design-checks: $(DESIGN_CHECKS)
	python3 scripts/check_flow.py $(FLOW_CHECK_ARGS)

design-checks-selftest: $(DESIGN_CHECKS)
	python3 scripts/check_flow.py $(FLOW_CHECK_ARGS) --selftest

.PHONY: design-checks design-checks-selftest
