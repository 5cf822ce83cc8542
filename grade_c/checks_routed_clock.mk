# Early clock of each macro on the routed design
# The amount is the tree stage's (checks/macro_clock.tcl), measured on the
# final database with the hand-off's parasitics. The window of the
# Specification (Release 2.0, Early macro clock) is derived from slacks at
# slow, so it is checked at slow, and the fast amounts are recorded beside
# it. Both sessions must complete with every driven net annotated.

MACRO_CLOCK_ROUTED_MIN_NS ?= 0.295
MACRO_CLOCK_ROUTED_MAX_NS ?= 0.558
MACRO_CLOCK_ROUTED_SDC ?= $(GRADE_SDC)
MACRO_CLOCK_ROUTED_THREADS ?= $(CHECK_THREADS)
MACRO_CLOCK_ROUTED_CPUS ?= $(LAYOUT_CPUS)

# Release 2.2 and the revision
# The routing folder's extraction belongs to the database before the
# closure, which adds and resizes cells, so the final database is timed
# with the hand-off's extraction of its own DEF.
GRADE_B_MACRO_CLOCK_ROUTED_ODB ?= $(GRADE_B_LAYOUT_DIR)/final.odb
GRADE_B_MACRO_CLOCK_ROUTED_SPEF_DIR ?= $(GRADE_B_DIR)/handoff
GRADE_B_MACRO_CLOCK_ROUTED_DIR ?= $(GRADE_B_DIR)/checks_routed_clock
GRADE_C_MACRO_CLOCK_ROUTED_ODB ?= $(GRADE_C_DIR)/layout/final.odb
GRADE_C_MACRO_CLOCK_ROUTED_SPEF_DIR ?= $(GRADE_C_DIR)/handoff
GRADE_C_MACRO_CLOCK_ROUTED_DIR ?= $(GRADE_C_DIR)/checks_routed_clock

# One session: $(1) database, $(2) parasitics, $(3) corner, $(4) folder of
# the report and log. The fast corner has no window and only records.
macro_clock_routed_min_slow := $(MACRO_CLOCK_ROUTED_MIN_NS)
macro_clock_routed_max_slow := $(MACRO_CLOCK_ROUTED_MAX_NS)
macro_clock_routed_run = mkdir -p $(4) && rm -f $(4)/macro_clock_$(3).txt && \
  LAYOUT_DIR=$(4) LAYOUT_THREADS=$(MACRO_CLOCK_ROUTED_THREADS) LAYOUT_SETTINGS= SDC_FILE=$(MACRO_CLOCK_ROUTED_SDC) \
  ODB=$(1) SPEF=$(2) CORNER=$(3) MIN_NS=$(macro_clock_routed_min_$(3)) MAX_NS=$(macro_clock_routed_max_$(3)) \
  REPORT=$(4)/macro_clock_$(3).txt taskset -c $(MACRO_CLOCK_ROUTED_CPUS) \
  $(PNR) -no_init -exit checks/macro_clock_routed.tcl > $(4)/macro_clock_$(3).log 2>&1

# Both corners: $(1) database, $(2) folder of the corner parasitics, $(3) folder
define macro_clock_routed_check
	@for file in $(1) $(2)/$(TOP)_slow.spef $(2)/$(TOP)_fast.spef; do \
		test -s $$file || { echo "$@: FAIL (missing $$file)"; exit 1; }; \
	done
	@status=0; \
	$(call macro_clock_routed_run,$(1),$(2)/$(TOP)_slow.spef,slow,$(3)) || status=1; \
	$(call macro_clock_routed_run,$(1),$(2)/$(TOP)_fast.spef,fast,$(3)) || status=1; \
	for corner in slow fast; do \
		echo "$$corner:"; \
		grep "^annotation\|^macro \|^MISS\|^macro clock routed:" $(3)/macro_clock_$$corner.log | head -n 40; \
		grep -q "^macro clock routed: PASS" $(3)/macro_clock_$$corner.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then \
		grep -h "^Error\|ERROR" $(3)/macro_clock_slow.log $(3)/macro_clock_fast.log | head -n 5; \
		echo "$@: FAIL ($(1), logs $(3)/macro_clock_slow.log and _fast.log)"; exit 1; \
	fi
	@echo "$@: PASS ($(1), reports $(3)/macro_clock_slow.txt and _fast.txt)"
endef

.PHONY: grade-b-check-macro-clock-routed grade-c-check-macro-clock-routed grade-b-check-macro-clock-routed-fault

grade-b-check-macro-clock-routed:
	$(call macro_clock_routed_check,$(GRADE_B_MACRO_CLOCK_ROUTED_ODB),$(GRADE_B_MACRO_CLOCK_ROUTED_SPEF_DIR),$(GRADE_B_MACRO_CLOCK_ROUTED_DIR))

grade-c-check-macro-clock-routed:
	$(call macro_clock_routed_check,$(GRADE_C_MACRO_CLOCK_ROUTED_ODB),$(GRADE_C_MACRO_CLOCK_ROUTED_SPEF_DIR),$(GRADE_C_MACRO_CLOCK_ROUTED_DIR))

# Fault: a detour on one macro's clock net
# A copy of release 2.2's slow parasitics gets 0.05 pF more at the macro's
# clock pin, about 280 um of Metal3, which the tree stage cannot see. The
# macro must pass on the clean parasitics and be named as a miss on the
# copy.
MACRO_CLOCK_ROUTED_FAULT_MACRO ?= g_bank[1].u_bank.g_half[0].u_sram.u_macro
MACRO_CLOCK_ROUTED_FAULT_PF ?= 0.05
MACRO_CLOCK_ROUTED_FAULT_DIR := $(GRADE_B_MACRO_CLOCK_ROUTED_DIR)/fault
macro_clock_routed_fault_spef := $(GRADE_B_MACRO_CLOCK_ROUTED_SPEF_DIR)/$(TOP)_slow.spef
macro_clock_routed_fault_dirty := $(MACRO_CLOCK_ROUTED_FAULT_DIR)/$(TOP)_slow.spef

grade-b-check-macro-clock-routed-fault:
	@for file in $(GRADE_B_MACRO_CLOCK_ROUTED_ODB) $(macro_clock_routed_fault_spef); do \
		test -s $$file || { echo "$@: FAIL (missing $$file)"; exit 1; }; \
	done
	@rm -rf $(MACRO_CLOCK_ROUTED_FAULT_DIR)
	@mkdir -p $(MACRO_CLOCK_ROUTED_FAULT_DIR)
	@python3 tests/faults/load_macro_clock.py $(macro_clock_routed_fault_spef) $(macro_clock_routed_fault_dirty) \
		'$(MACRO_CLOCK_ROUTED_FAULT_MACRO)' $(MACRO_CLOCK_ROUTED_FAULT_PF) || { echo "$@: FAIL (the fault was not planted)"; exit 1; }
	@$(call macro_clock_routed_run,$(GRADE_B_MACRO_CLOCK_ROUTED_ODB),$(macro_clock_routed_fault_spef),slow,$(MACRO_CLOCK_ROUTED_FAULT_DIR)/clean); \
	awk -v name='$(MACRO_CLOCK_ROUTED_FAULT_MACRO)' '$$1 == name && $$6 == "ok" { found = 1 } END { exit !found }' \
		$(MACRO_CLOCK_ROUTED_FAULT_DIR)/clean/macro_clock_slow.txt \
		|| { echo "$@: FAIL ($(MACRO_CLOCK_ROUTED_FAULT_MACRO) is not inside the window on the clean parasitics)"; exit 1; }
	@if $(call macro_clock_routed_run,$(GRADE_B_MACRO_CLOCK_ROUTED_ODB),$(macro_clock_routed_fault_dirty),slow,$(MACRO_CLOCK_ROUTED_FAULT_DIR)/check); then \
		echo "FAIL: the routed macro clock check passed a macro clock net with a detour"; exit 1; \
	fi
	@grep -F "MISS $(MACRO_CLOCK_ROUTED_FAULT_MACRO):" $(MACRO_CLOCK_ROUTED_FAULT_DIR)/check/macro_clock_slow.log \
		|| { tail -n 5 $(MACRO_CLOCK_ROUTED_FAULT_DIR)/check/macro_clock_slow.log; \
			echo "FAIL: the routed macro clock check failed, but not on the loaded macro"; exit 1; }
	@echo "PASS: the routed macro clock check fails on a macro clock net with a detour"
