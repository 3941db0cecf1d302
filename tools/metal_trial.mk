# Equivalence of the metal trial

# The routed netlist is proved equal to the RTL with the top's REVISION
# set to the trial's, and has to be found different at the old one. The
# settings are the level's check in tools/equiv.mk.
.PHONY: metal-trial-equiv

metal-trial-equiv: EQUIV_NETLIST = $(METAL_FINAL).v
metal-trial-equiv: EQUIV_DIR = $(METAL_OUT)/equiv
metal-trial-equiv: $(METAL_FINAL).v
	@mkdir -p $(METAL_OUT)/equiv
	python3 tools/metal_trial.py --revision $(METAL_REVISION) --old-revision $(METAL_OLD_REVISION) $(EQUIV_ARGS)
