# Own checks

# Reports go to CHECKS_DIR, and the checks that run the router or the
# simulator keep their working files beside them.
CHECKS_DIR ?= build/checks

# Each check reads the databases of one stage of both levels, the filled
# one unless told otherwise (such as SHARES_STAGE=place on a placed tile).
OWN_CHECKS_STAGE ?= fill
SHARES_STAGE ?= $(OWN_CHECKS_STAGE)
CLOCK_TREE_STAGE ?= $(OWN_CHECKS_STAGE)
FLAT_TIMING_STAGE ?= $(OWN_CHECKS_STAGE)
SCAN_STAGE ?= $(OWN_CHECKS_STAGE)

TILE_LEVEL := cpr_tile
TOP_LEVEL := louvar_cpr

# Arguments: level, stage, extension.
stage_file = $(BUILD_ROOT)/$(1)/$(2)/$(2).$(3)

# The top's database may come from another build folder and stage, such as
# an ECO's (TOP_CHECK_DIR=FOLDER TOP_CHECK_STAGE=STAGE), with its own chain
# report in TOP_CHAINS. Arguments: stage, extension.
TOP_CHECK_DIR ?= $(TOP_LEVEL)
TOP_CHECK_STAGE ?=
TOP_CHAINS ?=
top_file = $(call stage_file,$(TOP_CHECK_DIR),$(or $(TOP_CHECK_STAGE),$(1)),$(2))
level_file = $(if $(filter $(LEVEL),$(TOP_LEVEL)),$(call top_file,$(1),$(2)),$(call stage_file,$(LEVEL),$(1),$(2)))

# Run a check with its output shown as it comes and kept in a report.
# Arguments: report, command. The recipe ends with the check's status,
# and with 2 if the check left none.
run_check = mkdir -p $(dir $(1)) && rm -f $(1).status && \
  { $(2); echo $$? > $(1).status; } 2>&1 | tee $(1); \
  status=$$(cat $(1).status 2> /dev/null || echo 2); rm -f $(1).status; exit $$status

# Run make goals one after the other. A failed goal does not stop the
# ones after it, and report_steps fails at the end with every failed goal.
# Recipes that call it start with +, so that make -n also walks the goals.
run_step = echo "=== $(1)"; \
  if $(MAKE) --no-print-directory $(1); then echo "=== $(1): pass"; \
  else echo "=== $(1): FAIL"; failed="$$failed|$(1)"; fi
report_steps = if [ -n "$$failed" ]; then echo "$(1): FAIL in"; \
  echo "$$failed" | tr '|' '\n' | sed '/^$$/d; s/^/  /'; exit 1; fi; \
  echo "$(1): every step passed"

.PHONY: own-checks own-checks-selftest check-shares check-shares-selftest level-shares level-shares-selftest \
  check-clock-tree check-clock-tree-selftest flat-timing flat-timing-selftest scan-shift scan-shift-selftest \
  level-scan-shift level-scan-shift-selftest four-state four-state-selftest read-check-selftest

own-checks:
	+@failed=""; \
	$(call run_step,check-shares); \
	$(call run_step,check-clock-tree); \
	$(call run_step,flat-timing); \
	$(call run_step,scan-shift); \
	$(call run_step,check-tile-models); \
	$(call run_step,ir-check); \
	$(call run_step,four-state); \
	$(call report_steps,own checks)

own-checks-selftest:
	+@failed=""; \
	$(call run_step,check-shares-selftest); \
	$(call run_step,check-clock-tree-selftest); \
	$(call run_step,flat-timing-selftest); \
	$(call run_step,scan-shift-selftest); \
	$(call run_step,check-tile-models-selftest); \
	$(call run_step,ir-check-selftest); \
	$(call run_step,four-state-selftest); \
	$(call run_step,read-check-selftest); \
	$(call report_steps,own check self-tests)

# hold buffer and SLVT shares
# The levels are checked one at a time, each with its own LEFS.
SHARES_ARGS = --def $(call level_file,$(SHARES_STAGE),def) --lef "$(LEFS)"

check-shares:
	+@failed=""; \
	$(call run_step,level-shares LEVEL=$(TILE_LEVEL)); \
	$(call run_step,level-shares LEVEL=$(TOP_LEVEL)); \
	$(call report_steps,shares)

check-shares-selftest:
	+@failed=""; \
	$(call run_step,level-shares-selftest LEVEL=$(TILE_LEVEL)); \
	$(call run_step,level-shares-selftest LEVEL=$(TOP_LEVEL)); \
	$(call report_steps,shares self-test)

level-shares:
	@$(call run_check,$(CHECKS_DIR)/shares_$(LEVEL).txt,python3 scripts/check_shares.py $(SHARES_ARGS))

level-shares-selftest:
	@$(call run_check,$(CHECKS_DIR)/shares_$(LEVEL)_selftest.txt,python3 scripts/check_shares.py --selftest $(SHARES_ARGS))

# flat clock tree and flat timing
# Without a database the scripts take the newest stage from the clock
# tree on, which is not the filled one after a rerun of the route, so
# both levels' databases are named.
flat_databases = --top-level $(TOP_LEVEL) --tile-db $(call stage_file,$(TILE_LEVEL),$(1),odb) \
  --top-db $(call top_file,$(1),odb)
FLAT_RUN = CHECKS_DIR=$(CHECKS_DIR) python3

check-clock-tree:
	@$(call run_check,$(CHECKS_DIR)/clock_tree.txt,$(FLAT_RUN) scripts/check_clock_tree.py $(call flat_databases,$(CLOCK_TREE_STAGE)))

check-clock-tree-selftest:
	@$(call run_check,$(CHECKS_DIR)/clock_tree_selftest.txt,$(FLAT_RUN) scripts/check_clock_tree.py --selftest $(call flat_databases,$(CLOCK_TREE_STAGE)))

flat-timing:
	@$(call run_check,$(CHECKS_DIR)/flat_timing.txt,$(FLAT_RUN) scripts/flat_timing.py $(call flat_databases,$(FLAT_TIMING_STAGE)))

flat-timing-selftest:
	@$(call run_check,$(CHECKS_DIR)/flat_timing_selftest.txt,$(FLAT_RUN) scripts/flat_timing.py --selftest $(call flat_databases,$(FLAT_TIMING_STAGE)))

# scan shift simulation
# A level that holds tiles runs its chains through them, so its bench
# also takes the tile's netlist of the same stage.
SCAN_ARGS = $(LEVEL) --netlist $(call level_file,$(SCAN_STAGE),v) \
  $(if $(BLACKBOXES),--tile-netlist $(call stage_file,$(TILE_LEVEL),$(SCAN_STAGE),v)) \
  $(if $(and $(filter $(LEVEL),$(TOP_LEVEL)),$(TOP_CHAINS)),--chains $(TOP_CHAINS)) \
  --out $(CHECKS_DIR)/scan/$(LEVEL)

scan-shift:
	+@failed=""; \
	$(call run_step,level-scan-shift LEVEL=$(TILE_LEVEL)); \
	$(call run_step,level-scan-shift LEVEL=$(TOP_LEVEL)); \
	$(call report_steps,scan shift)

scan-shift-selftest:
	+@failed=""; \
	$(call run_step,level-scan-shift-selftest LEVEL=$(TILE_LEVEL)); \
	$(call run_step,level-scan-shift-selftest LEVEL=$(TOP_LEVEL)); \
	$(call report_steps,scan shift self-test)

level-scan-shift:
	@$(call run_check,$(CHECKS_DIR)/scan_$(LEVEL).txt,tools/scan_shift.sh $(SCAN_ARGS))

level-scan-shift-selftest:
	@$(call run_check,$(CHECKS_DIR)/scan_$(LEVEL)_selftest.txt,tools/scan_shift.sh $(SCAN_ARGS) --selftest)

# four-state simulation of the RTL
# No control output may be unknown after the resets of the case.
FOUR_STATE_CASE ?= reset_both
FOUR_STATE_SCRIPT ?= tools/four_state.sh

four-state:
	@$(call run_check,$(CHECKS_DIR)/four_state.txt,$(FOUR_STATE_SCRIPT) $(FOUR_STATE_CASE))

four-state-selftest:
	@$(call run_check,$(CHECKS_DIR)/four_state_selftest.txt,$(FOUR_STATE_SCRIPT) --selftest $(FOUR_STATE_CASE))

# The bench's register file read check, seen to fail on copies of the delay
# line with one register file's read enable stuck at 1 and at 0.
READ_CHECK_CASE ?= gaps

read-check-selftest:
	@$(call run_check,$(CHECKS_DIR)/read_check_selftest.txt,tools/read_check.sh $(READ_CHECK_CASE))
