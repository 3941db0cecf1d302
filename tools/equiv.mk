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

# The top's RTL against release 1.2's, the RTL of commit 46ff300 with ECO
# 1's RTL patch. eqcheck takes a reference on the golden side only, so
# gatesyn maps the present RTL once, keeping every register, and eqcheck
# proves that netlist equal to the references of both RTLs, with the tile
# a box on every side. The tile's sources must be byte-identical to the
# release's. The self-test sets the top's REVISION parameter to
# 0x02 in a copy of the top, which must fail. A copy of the revision field
# with another default is no fault, since the top passes its own value.
RELEASE_COMMIT := 46ff300
RELEASE_PATCHES := eco/eco1/1-rtl.patch
RELEASE_NEW_FILES := rtl/cpr_revision.sv
RELEASE_EQUIV_DIR ?= $(BUILD_ROOT)/equiv_release
RELEASE_FAULT := rtl/louvar_cpr.sv=s/parameter logic \[7:0\] REVISION = 8'h01/parameter logic [7:0] REVISION = 8'h02/

# The settings of each level, whichever LEVEL the make was called with.
level_setting = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory print-$(2) LEVEL=$(1))

RELEASE_EQUIV_ARGS = --top louvar_cpr --rtl "$(call level_setting,louvar_cpr,RTL_FILES)" \
  --release $(RELEASE_COMMIT) --patches "$(RELEASE_PATCHES)" --new-files "$(RELEASE_NEW_FILES)" \
  --same-files "$(call level_setting,cpr_tile,RTL_FILES)" --libs "$(call level_setting,louvar_cpr,EQUIV_LIBS)" \
  --blackboxes "$(call level_setting,louvar_cpr,BLACKBOXES)" --clocks "$(EQUIV_CLOCKS)" \
  --control-rule $(EQUIV_CONTROL_RULE_louvar_cpr) --work $(RELEASE_EQUIV_DIR) --threads $(THREADS) --wall $(EQUIV_WALL)

.PHONY: equiv-release equiv-release-selftest

equiv-release:
	@mkdir -p $(RELEASE_EQUIV_DIR)
	python3 tools/equiv_release.py $(RELEASE_EQUIV_ARGS)

equiv-release-selftest:
	@mkdir -p $(RELEASE_EQUIV_DIR)
	python3 tools/equiv_release.py --selftest "$(RELEASE_FAULT)" $(RELEASE_EQUIV_ARGS)
