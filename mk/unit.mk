# Unit benches

# make unit UNIT=NAME runs the bench of tb/unit/NAME_unit_tb.f in the
# simulator, in UNIT_DIR. Benches that read vectors get them from the
# model first.
UNIT ?= cpr_axi
UNIT_NAMES := $(patsubst tb/unit/%_unit_tb.f,%,$(wildcard tb/unit/*_unit_tb.f))
UNIT_LIST = tb/unit/$(UNIT)_unit_tb.f
UNIT_TOP = $(UNIT)_unit_tb
UNIT_DIR ?= $(BUILD_ROOT)/unit/$(UNIT)
UNIT_SEED ?= 1
UNIT_VECTORS = $(UNIT_DIR)/vectors

# vectors and plusargs of each bench
UNIT_MAKE_VECTORS_cpr_lane = python3 tb/unit/tile_vectors.py lane --out $(UNIT_VECTORS)
UNIT_PLUSARGS_cpr_lane = +vectors=$(UNIT_VECTORS)/vectors.txt
UNIT_MAKE_VECTORS_cpr_angle = python3 tb/unit/tile_vectors.py angle --out $(UNIT_VECTORS)
UNIT_PLUSARGS_cpr_angle = +vectors=$(UNIT_VECTORS)/vectors.txt
UNIT_MAKE_VECTORS_cpr_derotator = python3 tb/unit/tile_vectors.py derotator --out $(UNIT_VECTORS)
UNIT_PLUSARGS_cpr_derotator = +vectors=$(UNIT_VECTORS)/vectors.txt +table=$(UNIT_VECTORS)/sine.txt
UNIT_MAKE_VECTORS_cpr_row = python3 tb/unit/tile_vectors.py row --out $(UNIT_VECTORS)
UNIT_PLUSARGS_cpr_row = +stimulus=$(UNIT_VECTORS)/stimulus.txt +expected=$(UNIT_VECTORS)/expected.txt
UNIT_MAKE_VECTORS_cpr_quadrant = python3 tb/unit/slip_vectors.py --out $(UNIT_VECTORS)
UNIT_PLUSARGS_cpr_quadrant = +vectors=$(UNIT_VECTORS)

# The top's revision field instantiates tie cells, which its locked list
# predates, so the wrapper and the cells' models are added to it.
UNIT_EXTRA_FILES_louvar_cpr = rtl/cpr_revision.sv sim/TIEHIx1_ASAP7_75t_L.sv sim/TIELOx1_ASAP7_75t_L.sv

# UNIT_REPLACE=SOURCE=COPY runs the bench with COPY in place of SOURCE.
UNIT_REPLACE ?=

# The self-test runs the AXI bench on a copy of the slave whose write
# response never reports SLVERR, which the bench must fail.
UNIT_FAULT_SOURCE := rtl/cpr_axi.sv
UNIT_FAULT_EDIT := s/assign s_axi_bresp = {write_error, 1'b0};/assign s_axi_bresp = 2'b00;/
UNIT_FAULT_DIR = $(BUILD_ROOT)/unit/selftest

.PHONY: unit unit-all unit-selftest

unit-all:
	+@failed=""; \
	$(foreach name,$(UNIT_NAMES),$(call run_step,unit UNIT=$(name));) \
	$(call report_steps,unit benches)

unit-selftest:
	@rm -rf $(UNIT_FAULT_DIR) && mkdir -p $(UNIT_FAULT_DIR)
	@sed "$(UNIT_FAULT_EDIT)" $(UNIT_FAULT_SOURCE) > $(UNIT_FAULT_DIR)/$(notdir $(UNIT_FAULT_SOURCE))
	@if cmp -s $(UNIT_FAULT_SOURCE) $(UNIT_FAULT_DIR)/$(notdir $(UNIT_FAULT_SOURCE)); then \
	  echo "unit self-test: the fault did not apply to $(UNIT_FAULT_SOURCE)"; exit 2; fi
	@diff $(UNIT_FAULT_SOURCE) $(UNIT_FAULT_DIR)/$(notdir $(UNIT_FAULT_SOURCE)) || true
	@if $(MAKE) --no-print-directory unit UNIT=cpr_axi UNIT_DIR=$(UNIT_FAULT_DIR)/run \
	  UNIT_REPLACE=$(UNIT_FAULT_SOURCE)=$(UNIT_FAULT_DIR)/$(notdir $(UNIT_FAULT_SOURCE)); then \
	  echo "unit self-test: FAIL, the AXI bench passed a slave without SLVERR on writes"; exit 1; \
	else echo "unit self-test: PASS, the AXI bench failed on the faulty slave"; fi

include tools/unit.mk
