# Equivalence check

# The check reads the filled netlist unless told otherwise, such as
# EQUIV_NETLIST=build/cpr_tile/place/place.v. eqcheck refuses paths through
# links, so the script resolves EQUIV_DIR and the inputs to their real paths.
EQUIV_NETLIST ?= $(OUT)/fill/fill.v
EQUIV_DIR ?= $(OUT)/equiv
EQUIV_WALL ?= 3600

# Scan is left to the scan shift simulation. The check holds scan_en low
# and leaves out scan_out, which the stitch drives where the RTL ties it.
EQUIV_CLOCKS := clk
EQUIV_CONSTANTS := scan_en=0
EQUIV_REMOVED_PORTS := scan_out

# The top's AXI clock is divided from clk and passes a test clock mux,
# which the rule against new clock pulses cannot follow. Turn the rule off
# there, so clock crossings are left to timing.
EQUIV_CONTROL_RULE_cpr_tile := on
EQUIV_CONTROL_RULE_louvar_cpr := off

# Hardened blocks are compared at their pins from the RTL's ports, so
# their own Liberty views stay out of the check.
EQUIV_LIBS = $(filter-out $(foreach box,$(BLACKBOXES),%/$(box)_ss.lib),$(LIBS_SS))

EQUIV_ARGS = --top $(TOP) --netlist $(EQUIV_NETLIST) --rtl "$(RTL_FILES)" --libs "$(EQUIV_LIBS)" \
  --blackboxes "$(BLACKBOXES)" --clocks "$(EQUIV_CLOCKS)" --control-rule $(EQUIV_CONTROL_RULE_$(LEVEL)) \
  --constants "$(EQUIV_CONSTANTS)" --remove-ports "$(EQUIV_REMOVED_PORTS)" --work $(EQUIV_DIR) \
  --threads $(THREADS) --wall $(EQUIV_WALL)

$(OUT)/fill/fill.v: $(OUT)/fill/fill.odb

.PHONY: equiv equiv-selftest

equiv: $(EQUIV_NETLIST)
	@mkdir -p $(EQUIV_DIR)
	python3 tools/equiv.py $(EQUIV_ARGS)

# The selftest checks the netlist, then a copy with one gate changed,
# and passes only when the copy fails.
equiv-selftest: $(EQUIV_NETLIST)
	@mkdir -p $(EQUIV_DIR)
	python3 tools/equiv.py --selftest $(EQUIV_ARGS)
