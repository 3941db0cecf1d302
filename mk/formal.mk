# Formal proofs of mutants

FORMAL_DIR ?= $(BUILD_ROOT)/formal

.PHONY: formal-mutants formal-mutants-selftest

# Sign-off's mutant run leaves three stuck-at-1 mutants of the unwrap's
# previous_enable, which no test at the top's ports can reach. Each is
# proved equal to the original in the row's context with scan_en low.
formal-mutants:
	@$(call run_check,$(FORMAL_DIR)/unwrap_enable.txt,formal/unwrap_enable/prove.sh $(FORMAL_DIR)/unwrap_enable)

formal-mutants-selftest:
	@$(call run_check,$(FORMAL_DIR)/unwrap_enable_selftest.txt,formal/unwrap_enable/prove.sh $(FORMAL_DIR)/unwrap_enable_selftest --selftest)
