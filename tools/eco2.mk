# Equivalence of ECO 2

# eqcheck proves the ECO's routed netlist equal to the patched RTL at
# revision 2, each spare flop that the ECO took renamed to its RTL
# register and the unused ones as scan links. It must then find the
# netlist different from release 2.0's RTL, both at that release's
# revision and at the ECO's.
ECO2_EQUIV_DIR := $(ECO2_OUT)/equiv

eco2-equiv-run: $(ECO2_FINAL).v
	@mkdir -p $(ECO2_EQUIV_DIR)
	python3 tools/eco_equiv.py --top $(TOP) --netlist $(ECO2_FINAL).v --rtl "$(RTL_FILES)" \
	  --release-rtl "$(patsubst $(ECO2_SRC)/rtl/%,rtl/%,$(RTL_FILES))" --spares $(ECO2_OUT)/eco_route/spares_used.txt \
	  --revision $(ECO2_REVISION) --old-revision $(ECO2_OLD_REVISION) --libs "$(EQUIV_LIBS)" \
	  --blackboxes "$(BLACKBOXES)" --clocks "$(EQUIV_CLOCKS)" --control-rule $(EQUIV_CONTROL_RULE_louvar_cpr) \
	  --constants "$(EQUIV_CONSTANTS)" --remove-ports "$(EQUIV_REMOVED_PORTS)" --work $(ECO2_EQUIV_DIR) \
	  --threads $(THREADS) --wall $(EQUIV_WALL)
