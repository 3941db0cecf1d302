# Sign-off of both levels

# The tile is built and signed off first, since the top takes its views
# and its GDS. Every step runs even after one fails, and the run fails at
# the end with the list of failed steps.
.PHONY: signoff

signoff:
	+@if [ "$(origin LEVEL)" = "command line" ]; then echo "signoff: runs both levels, give no LEVEL"; exit 2; fi; \
	failed=""; \
	$(call run_step,gds abstract LEVEL=cpr_tile); \
	$(call run_step,signoff-level LEVEL=cpr_tile); \
	$(call run_step,gds LEVEL=louvar_cpr); \
	$(call run_step,signoff-level LEVEL=louvar_cpr); \
	$(call run_step,own-checks); \
	$(call report_steps,signoff)
