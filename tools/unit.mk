# Unit bench runs in Poppy

# The bench's list is copied with UNIT_REPLACE applied and the extra files
# added, since the lists in tb/unit are locked.
unit:
	@test -f $(UNIT_LIST) || { echo "unit: no bench $(UNIT_LIST); benches: $(UNIT_NAMES)"; exit 2; }
	@command -v poppy > /dev/null || { echo "unit: poppy not found"; exit 2; }
	@rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)
	@echo "unit bench $(UNIT): $(UNIT_LIST) $(UNIT_EXTRA_FILES_$(UNIT)) $(UNIT_REPLACE)"
	$(UNIT_MAKE_VECTORS_$(UNIT))
	@{ cat $(UNIT_LIST); for file in $(UNIT_EXTRA_FILES_$(UNIT)); do echo $$file; done; } \
	  | sed '$(if $(UNIT_REPLACE),s|^$(word 1,$(subst =, ,$(UNIT_REPLACE)))$$|$(word 2,$(subst =, ,$(UNIT_REPLACE)))|)' \
	  > $(UNIT_DIR)/files.f
	@for file in $$(cat $(UNIT_DIR)/files.f); do test -f $$file || { echo "unit: missing $$file"; exit 2; }; done
	@$(SIM) -f $(UNIT_DIR)/files.f --top $(UNIT_TOP) --seed $(UNIT_SEED) $(UNIT_PLUSARGS_$(UNIT)) \
	  > $(UNIT_DIR)/sim.log 2>&1; status=$$?; tail -15 $(UNIT_DIR)/sim.log; \
	  if [ $$status -ne 0 ]; then echo "unit bench $(UNIT): FAIL (exit $$status)"; exit 1; fi; \
	  echo "unit bench $(UNIT): PASS"
