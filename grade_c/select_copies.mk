# Select copies from a power-up state
# The bench's select_copies run deposits select copies that differ from the
# original before its resets and votes one ping. It must pass on the
# revision's sources, fail on release 2.2's, whose assertion compares the
# copies before the first pipeline clock, and fail on the revision with one
# copy loaded with its two bits swapped, which the assertion must name.
GRADE_C_COPIES_DIR := $(GRADE_C_DIR)/select_copies
GRADE_C_COPY_FAULT := s/rotation_copy\[row\]\[half\] <= rotation_next;/rotation_copy[row][half] <= (row == 2 \&\& half == 1) ? {rotation_next[0], rotation_next[1]} : rotation_next;/

# $(1) is the folder of the RTL, $(2) the run's folder
define grade_c_copies_run
	$(MAKE) --no-print-directory sim RTL="$(addprefix $(1)/,$(RTL))" BENCH="$(GRADE_C_BENCH)" \
		SIM_DIR=$(2) SIM_RUNS="$(GRADE_C_COPIES_RUN)" > $(2).log 2>&1
endef

.PHONY: grade-c-select-copies
grade-c-select-copies: $(GRADE_C_SRC)/patched $(GRADE_B_SRC)/patched
	@rm -rf $(GRADE_C_COPIES_DIR)
	@mkdir -p $(GRADE_C_COPIES_DIR)/fault
	@$(call grade_c_copies_run,$(GRADE_C_SRC),$(GRADE_C_COPIES_DIR)/revision) \
		|| { cat $(GRADE_C_COPIES_DIR)/revision.log; echo "grade-c-select-copies: FAIL (the run fails on the revision)"; exit 1; }
	@echo "PASS: the run passes on the revision's sources"
	@if $(call grade_c_copies_run,$(GRADE_B_SRC),$(GRADE_C_COPIES_DIR)/release_2.2); then \
		echo "grade-c-select-copies: FAIL (the run passes on release 2.2's sources)"; exit 1; \
	fi
	@grep -q "a_rotation_copy" $(GRADE_C_COPIES_DIR)/release_2.2/*.log \
		|| { echo "grade-c-select-copies: FAIL (release 2.2's run fails, but not at a_rotation_copy)"; exit 1; }
	@echo "PASS: the run fails on release 2.2's sources at a_rotation_copy"
	@cp -r $(GRADE_C_SRC)/rtl $(GRADE_C_COPIES_DIR)/fault/
	@sed -i '$(GRADE_C_COPY_FAULT)' $(GRADE_C_COPIES_DIR)/fault/rtl/vote_window.sv
	@! cmp -s $(GRADE_C_COPIES_DIR)/fault/rtl/vote_window.sv $(GRADE_C_SRC)/rtl/vote_window.sv \
		|| { echo "grade-c-select-copies: FAIL (the swapped copy was not planted)"; exit 1; }
	@if $(call grade_c_copies_run,$(GRADE_C_COPIES_DIR)/fault,$(GRADE_C_COPIES_DIR)/fault_run); then \
		echo "grade-c-select-copies: FAIL (the run passes with a copy's bits swapped)"; exit 1; \
	fi
	@grep -q "g_copy_row\[2\]\.g_copy_half\[1\]\.a_rotation_copy" $(GRADE_C_COPIES_DIR)/fault_run/*.log \
		|| { echo "grade-c-select-copies: FAIL (a swapped copy fails the run, but not at its a_rotation_copy)"; exit 1; }
	@echo "PASS: a copy with its bits swapped fails at its a_rotation_copy"
	@echo "grade-c-select-copies: PASS"
