# Sign-off of the tile and of the released top

# The tile is built and signed off first, since the top takes its views
# and its GDS. Release 2.2's top is release 2.0's top after ECO 2 and
# ECO 3, so all three are built, and ECO 3's layout is signed off with its
# own checks and proofs. Release 2.0's top and ECO 2 are signed off by make
# signoff-previous, one after the other. Every step runs even after one
# fails, and the run fails at the end with the list of failed steps.
.PHONY: signoff signoff-previous

signoff:
	+@if [ "$(origin LEVEL)" = "command line" ]; then echo "signoff: runs both levels, give no LEVEL"; exit 2; fi; \
	failed=""; \
	$(call run_step,gds abstract LEVEL=cpr_tile); \
	$(call run_step,signoff-level LEVEL=cpr_tile); \
	$(call run_step,gds LEVEL=louvar_cpr); \
	$(call run_step,eco2); \
	$(call run_step,eco3); \
	$(call run_step,eco3-signoff); \
	$(call run_step,eco3-own-checks); \
	$(call run_step,eco3-check); \
	$(call run_step,eco3-equiv); \
	$(call run_step,eco3-paths); \
	$(call run_step,eco3-reset-checks); \
	$(call report_steps,signoff)

signoff-previous:
	+@if [ "$(origin LEVEL)" = "command line" ]; then echo "signoff-previous: runs both tops, give no LEVEL"; exit 2; fi; \
	failed=""; \
	$(call run_step,signoff-level LEVEL=louvar_cpr); \
	$(call run_step,own-checks); \
	$(call run_step,eco2-signoff); \
	$(call run_step,eco2-own-checks); \
	$(call run_step,eco2-check); \
	$(call run_step,eco2-equiv); \
	$(call run_step,eco2-paths); \
	$(call report_steps,signoff-previous)
