# Early clock of the revision's macros, checked after the clock tree
# Each macro's clock pin must arrive inside the window before the mean
# arrival at the registers below its pair's gate. The window is derived in
# the Specification (Release 2.0, Early macro clock).

MACRO_CLOCK_ODB ?= $(GRADE_B_ROUTE_DIR)/cts.odb
MACRO_CLOCK_SDC ?= $(GRADE_SDC)
MACRO_CLOCK_DIR ?= $(GRADE_B_DIR)/checks
MACRO_CLOCK_MIN_NS ?= 0.295
MACRO_CLOCK_MAX_NS ?= 0.558
MACRO_CLOCK_THREADS ?= $(CHECK_THREADS)
MACRO_CLOCK_FAULT_DIR := $(MACRO_CLOCK_DIR)/fault
MACRO_CLOCK_FAULT_MACRO ?= peak,0,0

# The database is the layout tool's own, so the check runs in it, with the
# timing session of the flow's stages after the clock tree. The grade's
# layout settings only add steps to the stages, so they are left out.
# $(1) is the database and $(2) the folder of the report and the log.
macro_clock_run = mkdir -p $(2) && rm -f $(2)/macro_clock.txt && \
  LAYOUT_DIR=$(dir $(1)) LAYOUT_THREADS=$(MACRO_CLOCK_THREADS) LAYOUT_SETTINGS= SDC_FILE=$(MACRO_CLOCK_SDC) \
  ODB=$(1) MIN_NS=$(MACRO_CLOCK_MIN_NS) MAX_NS=$(MACRO_CLOCK_MAX_NS) REPORT=$(2)/macro_clock.txt \
  $(PNR) -no_init -exit checks/macro_clock.tcl > $(2)/macro_clock.log 2>&1

.PHONY: grade-b-check-macro-clock grade-b-check-macro-clock-fault

grade-b-check-macro-clock:
	@test -s $(MACRO_CLOCK_ODB) || { echo "$@: FAIL (missing $(MACRO_CLOCK_ODB))"; exit 1; }
	@$(call macro_clock_run,$(MACRO_CLOCK_ODB),$(MACRO_CLOCK_DIR)); status=$$?; \
	grep "^macro \|^MISS\|^macro clock:" $(MACRO_CLOCK_DIR)/macro_clock.log; \
	if [ $$status -ne 0 ] || ! grep -q "^macro clock: PASS" $(MACRO_CLOCK_DIR)/macro_clock.log; then \
		grep "^Error\|ERROR" $(MACRO_CLOCK_DIR)/macro_clock.log | head -n 5; \
		echo "$@: FAIL ($(MACRO_CLOCK_ODB), log $(MACRO_CLOCK_DIR)/macro_clock.log)"; exit 1; \
	fi
	@echo "$@: PASS ($(MACRO_CLOCK_ODB), report $(MACRO_CLOCK_DIR)/macro_clock.txt)"

# Fault: one macro's clock pin back on a leaf of its pair's gate
# The check must fail on a copy of the database, and name that macro.
grade-b-check-macro-clock-fault:
	@test -s $(MACRO_CLOCK_ODB) || { echo "$@: FAIL (missing $(MACRO_CLOCK_ODB))"; exit 1; }
	@mkdir -p $(MACRO_CLOCK_FAULT_DIR)
	@rm -f $(MACRO_CLOCK_FAULT_DIR)/cts.odb $(MACRO_CLOCK_FAULT_DIR)/moved.txt
	@ODB=$(MACRO_CLOCK_ODB) KEY=$(MACRO_CLOCK_FAULT_MACRO) OUT=$(MACRO_CLOCK_FAULT_DIR)/cts.odb \
		RECORD=$(MACRO_CLOCK_FAULT_DIR)/moved.txt $(PNR) -no_init -exit tests/faults/macro_under_gate.tcl \
		> $(MACRO_CLOCK_FAULT_DIR)/plant.log 2>&1 && test -s $(MACRO_CLOCK_FAULT_DIR)/cts.odb \
		|| { tail -n 5 $(MACRO_CLOCK_FAULT_DIR)/plant.log; echo "$@: FAIL (the fault was not planted)"; exit 1; }
	@grep "^fault" $(MACRO_CLOCK_FAULT_DIR)/plant.log
	@if $(call macro_clock_run,$(MACRO_CLOCK_FAULT_DIR)/cts.odb,$(MACRO_CLOCK_FAULT_DIR)/check); then \
		echo "FAIL: the macro clock check passed a macro under its pair's gate"; exit 1; \
	fi
	@grep -F "MISS $$(cat $(MACRO_CLOCK_FAULT_DIR)/moved.txt):" $(MACRO_CLOCK_FAULT_DIR)/check/macro_clock.log \
		|| { tail -n 5 $(MACRO_CLOCK_FAULT_DIR)/check/macro_clock.log; \
			echo "FAIL: the macro clock check failed, but not on the moved macro"; exit 1; }
	@echo "PASS: the macro clock check fails on a macro under its pair's gate"

# The same fault planted in the database itself, for the sign-off's fault
# step, which works on a copy of the build
.PHONY: grade-b-plant-macro-clock-fault
grade-b-plant-macro-clock-fault:
	@test -s $(MACRO_CLOCK_ODB) || { echo "$@: FAIL (missing $(MACRO_CLOCK_ODB))"; exit 1; }
	@mkdir -p $(MACRO_CLOCK_FAULT_DIR)
	@ODB=$(MACRO_CLOCK_ODB) KEY=$(MACRO_CLOCK_FAULT_MACRO) OUT=$(MACRO_CLOCK_ODB) \
		RECORD=$(MACRO_CLOCK_FAULT_DIR)/moved.txt $(PNR) -no_init -exit tests/faults/macro_under_gate.tcl \
		> $(MACRO_CLOCK_FAULT_DIR)/plant.log 2>&1 \
		|| { tail -n 5 $(MACRO_CLOCK_FAULT_DIR)/plant.log; echo "$@: FAIL (the fault was not planted)"; exit 1; }
	@grep "^fault" $(MACRO_CLOCK_FAULT_DIR)/plant.log
