# Sign-off of both levels and of ECO 2

# The tile is built and signed off first, since the top takes its views
# and its GDS. Release 2.0's top and ECO 2, which starts from it, are then
# signed off side by side, each with its own output folder and log, as
# neither reads the other's run. Every step runs even after one fails, and
# the run fails at the end with the list of failed steps.
.PHONY: signoff

# Run two make goals side by side. Arguments: first goal, second goal.
run_together = echo "=== $(1) and $(2), side by side, logs in $(BUILD_ROOT)/signoff_steps"; \
  mkdir -p $(BUILD_ROOT)/signoff_steps; \
  $(MAKE) --no-print-directory $(1) > $(BUILD_ROOT)/signoff_steps/first.log 2>&1 & first=$$!; \
  $(MAKE) --no-print-directory $(2) > $(BUILD_ROOT)/signoff_steps/second.log 2>&1 & second=$$!; \
  if wait $$first; then echo "=== $(1): pass"; else echo "=== $(1): FAIL"; failed="$$failed|$(1)"; fi; \
  tail -40 $(BUILD_ROOT)/signoff_steps/first.log; \
  if wait $$second; then echo "=== $(2): pass"; else echo "=== $(2): FAIL"; failed="$$failed|$(2)"; fi; \
  tail -40 $(BUILD_ROOT)/signoff_steps/second.log

signoff:
	+@if [ "$(origin LEVEL)" = "command line" ]; then echo "signoff: runs both levels, give no LEVEL"; exit 2; fi; \
	failed=""; \
	$(call run_step,gds abstract LEVEL=cpr_tile); \
	$(call run_step,signoff-level LEVEL=cpr_tile); \
	$(call run_step,gds LEVEL=louvar_cpr); \
	$(call run_step,eco2); \
	$(call run_together,signoff-level LEVEL=louvar_cpr,eco2-signoff); \
	$(call run_step,own-checks); \
	$(call run_step,eco2-own-checks); \
	$(call run_step,eco2-check); \
	$(call run_step,eco2-equiv); \
	$(call run_step,eco2-paths); \
	$(call report_steps,signoff)
