# Equivalence of ECO 3

# eqcheck proves the ECO's routed netlist equal to the patched RTL at
# revision 3, each spare flop that ECO 2 took renamed to its RTL register
# and the unused ones as scan links. It must then find the
# netlist different from release 2.1's RTL (ECO 2's patched copy), both at
# that release's revision and at the ECO's.
ECO3_EQUIV_DIR := $(ECO3_OUT)/equiv

eco3-equiv-run: $(ECO3_FINAL).v $(ECO3_SPARES_ALL) $(ECO2_SRC)/applied.txt
	@mkdir -p $(ECO3_EQUIV_DIR)
	python3 tools/eco_equiv.py --top $(TOP) --netlist $(ECO3_FINAL).v --rtl "$(RTL_FILES)" \
	  --release-rtl "$(patsubst $(ECO3_SRC)/rtl/%,$(ECO2_SRC)/rtl/%,$(RTL_FILES))" --spares $(ECO3_SPARES_ALL) \
	  --revision $(ECO3_REVISION) --old-revision $(ECO3_OLD_REVISION) --libs "$(EQUIV_LIBS)" \
	  --blackboxes "$(BLACKBOXES)" --clocks "$(EQUIV_CLOCKS)" --control-rule $(EQUIV_CONTROL_RULE_louvar_cpr) \
	  --constants "$(EQUIV_CONSTANTS)" --remove-ports "$(EQUIV_REMOVED_PORTS)" --work $(ECO3_EQUIV_DIR) \
	  --threads $(THREADS) --wall $(EQUIV_WALL)
