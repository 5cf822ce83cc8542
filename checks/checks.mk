# Own checks of the netlist and layout, included by the Makefile

# The checks read the layout as it stands and never rebuild it, so run the
# flow first. A missing input fails the check.
CHECK_DIR ?= $(BUILD)/checks
CHECK_THREADS := 4
CHECK_NETLIST ?= $(FINAL_NETLIST)
CHECK_DEF ?= $(CHECK_NETLIST:.v=.def)
CHECK_SPEF ?= $(wildcard $(CHECK_DEF:.def=.spef))
CHECK_CHAINS ?= $(LAYOUT_DIR)/chains.txt
CHECK_SLOTS ?= $(LAYOUT_DIR)/slices.csv
SLICE_RECORD ?= $(CHECK_DIR)/slices/slice_placement.csv
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/placed.def

GATED_FLOPS_MIN_PCT := 95
IDLE_POWER_MAX_PCT := 15
SLICE_LIMIT_UM := 5

CHECKS := check-scan check-reset-x check-idle-power check-slices check-gate-enables \
	check-gated-flops check-floorplan
.PHONY: checks $(CHECKS)

# Every check runs, and the summary fails if any did
checks:
	@failed=""; \
	for check in $(CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS"

# Helpers
# $(1) is the check and $(2) the files it reads.
define check_inputs
	@mkdir -p $(CHECK_DIR)
	@for file in $(2); do \
		test -s $$file || { echo "$(1): FAIL (missing $$file)"; exit 1; }; \
	done
endef

# $(1) is the check, $(2) its log and $(3) the command, which must exit 0.
define check_step
	@$(3) > $(2) 2>&1 || { tail -n 30 $(2); echo "$(1): FAIL ($(2))"; exit 1; }
endef

# $(1) is the check and $(2) the simulator variable that it needs.
define check_simulator
	@test -n '$($(2))' || { echo "$(1): FAIL ($(2) is not set by the tool include)"; exit 1; }
endef

openroad_check = $(OPENROAD) -no_init -exit

# Scan shift through every chain
# The chain trace gives each chain's length and inversions, and the shift run
# puts twice the longest chain of random bits through all sixteen at once.
check-scan: BENCH_TOP = scan_shift_tb
check-scan:
	$(call check_inputs,$@,$(CHECK_NETLIST) $(CHECK_CHAINS))
	$(call check_simulator,$@,CHECK_SIMULATE_NETLIST)
	@mkdir -p $(CHECK_DIR)/scan
	$(call check_step,$@,$(CHECK_DIR)/scan/chains.log,NETLIST=$(CHECK_NETLIST) CHAINS=$(CHECK_CHAINS) \
		ARGS=$(CHECK_DIR)/scan/chains.args $(openroad_check) checks/scan_chains.tcl)
	@grep "^chain" $(CHECK_DIR)/scan/chains.log
	@printf '%s\n' $(CELL_MODELS) $(CHECK_NETLIST) checks/scan_shift_tb.sv > $(CHECK_DIR)/scan/files.f
	$(call check_step,$@,$(CHECK_DIR)/scan/shift.log,$(CHECK_SIMULATE_NETLIST) -f $(CHECK_DIR)/scan/files.f \
		-f $(CHECK_DIR)/scan/chains.args +seed=1)
	@grep -qx "SCAN PASS" $(CHECK_DIR)/scan/shift.log || { tail -n 30 $(CHECK_DIR)/scan/shift.log; echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS ($(CHECK_NETLIST))"

# Outputs after both resets, from an unknown start
check-reset-x: BENCH_TOP = reset_x_tb
check-reset-x:
	$(call check_inputs,$@,$(CHECK_NETLIST))
	$(call check_simulator,$@,CHECK_SIMULATE_NETLIST)
	@mkdir -p $(CHECK_DIR)/reset_x
	@printf '%s\n' $(CELL_MODELS) $(CHECK_NETLIST) checks/reset_x_tb.sv > $(CHECK_DIR)/reset_x/files.f
	$(call check_step,$@,$(CHECK_DIR)/reset_x/run.log,$(CHECK_SIMULATE_NETLIST) -f $(CHECK_DIR)/reset_x/files.f)
	@grep -A4 "^outputs at the end" $(CHECK_DIR)/reset_x/run.log
	@grep -qx "RESET X PASS" $(CHECK_DIR)/reset_x/run.log || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS ($(CHECK_NETLIST))"

# Idle power against the sustained workload
# POWER_BENCH_ARGS go to every workload run, such as another clock period.
# The RTL run gives the two windows. The netlist then runs the workload twice,
# each run recording activity over one window and ending with it, so its exit
# status is not judged. Instead its log must show no miss and the same
# figures as the RTL run, and its activity must span the window.
POWER_DIR := $(CHECK_DIR)/power
POWER_BENCH_ARGS ?=
figure_ps = $$(awk -v name="$(1)" '$$1 == "FIGURE" && $$2 == name { printf "%d", $$3 * 1000 + 0.5 }' $(POWER_DIR)/workload_rtl.log)

check-idle-power:
	$(call check_inputs,$@,$(CHECK_NETLIST) $(CHECK_DEF) $(SDC) $(BENCH))
	$(call check_simulator,$@,CHECK_SIMULATE)
	$(call check_simulator,$@,CHECK_SIMULATE_NETLIST)
	$(call check_simulator,$@,CHECK_ACTIVITY)
	@mkdir -p $(POWER_DIR)
	@printf '%s\n' $(CELL_MODELS) $(RTL) $(BENCH) > $(POWER_DIR)/rtl.f
	@printf '%s\n' $(CELL_MODELS) $(CHECK_NETLIST) $(BENCH) > $(POWER_DIR)/netlist.f
	$(call check_step,$@,$(POWER_DIR)/workload_rtl.log,$(CHECK_SIMULATE) -f $(POWER_DIR)/rtl.f +test=workload +seed=1 $(POWER_BENCH_ARGS))
	@grep -qx "BENCH PASS" $(POWER_DIR)/workload_rtl.log || { echo "$@: FAIL (RTL workload, $(POWER_DIR)/workload_rtl.log)"; exit 1; }
	@grep "^FIGURE" $(POWER_DIR)/workload_rtl.log
	@rm -f $(POWER_DIR)/windows.new
	@for window in busy idle; do \
		start=$(call figure_ps,$${window}_start_ns); \
		end=$(call figure_ps,$${window}_end_ns); \
		test -n "$$start" -a -n "$$end" || { echo "$@: FAIL (no $$window window in the RTL run)"; exit 1; }; \
		echo "$$window window: $$start to $$end ps on the netlist"; \
		rm -f $(POWER_DIR)/$$window.saif; \
		$(CHECK_SIMULATE_NETLIST) -f $(POWER_DIR)/netlist.f +test=workload +seed=1 $(POWER_BENCH_ARGS) \
			$(call CHECK_ACTIVITY,$(POWER_DIR)/$$window.saif,$$start,$$end) > $(POWER_DIR)/$$window.log 2>&1; \
		if grep -q "BENCH FAIL" $(POWER_DIR)/$$window.log; then \
			grep "BENCH FAIL" $(POWER_DIR)/$$window.log | head -n 10; echo "$@: FAIL ($(POWER_DIR)/$$window.log)"; exit 1; \
		fi; \
		grep "^FIGURE" $(POWER_DIR)/$$window.log | while read line; do \
			grep -qxF "$$line" $(POWER_DIR)/workload_rtl.log || { echo "netlist and RTL differ: $$line"; exit 1; }; \
		done || { echo "$@: FAIL ($(POWER_DIR)/$$window.log)"; exit 1; }; \
		grep -q "^FIGURE $${window}_start_ns" $(POWER_DIR)/$$window.log \
			|| { echo "$@: FAIL (the netlist run never reached the $$window window)"; exit 1; }; \
		echo "$$window $$((end - start))" >> $(POWER_DIR)/windows.new; \
	done
	@mv $(POWER_DIR)/windows.new $(POWER_DIR)/windows.txt
	$(call check_step,$@,$(POWER_DIR)/power.log,DEF=$(CHECK_DEF) SDC=$(SDC) SPEF=$(CHECK_SPEF) \
		BUSY_SAIF=$(POWER_DIR)/busy.saif IDLE_SAIF=$(POWER_DIR)/idle.saif SCOPE=$(BENCH_TOP)/dut \
		WINDOWS=$(POWER_DIR)/windows.txt OUT=$(POWER_DIR) LIMIT_PCT=$(IDLE_POWER_MAX_PCT) THREADS=$(CHECK_THREADS) \
		$(openroad_check) checks/idle_power.tcl)
	@grep "^parasitics\|^busy\|^idle\|^FIGURE" $(POWER_DIR)/power.log
	@echo "$@: PASS ($(CHECK_NETLIST))"

# Slice registers within their limit of the slots
check-slices:
	$(call check_inputs,$@,$(CHECK_DEF) $(CHECK_SLOTS))
	@mkdir -p $(dir $(SLICE_RECORD))
	$(call check_step,$@,$(CHECK_DIR)/slices.log,DEF=$(CHECK_DEF) SLOTS=$(CHECK_SLOTS) RECORD=$(SLICE_RECORD) \
		LIMIT_UM=$(SLICE_LIMIT_UM) $(openroad_check) checks/slice_placement.tcl)
	@grep "^slice\|^FIGURE" $(CHECK_DIR)/slices.log
	@echo "$@: PASS ($(CHECK_DEF), record $(SLICE_RECORD))"

# Test enables of the clock gates
check-gate-enables:
	$(call check_inputs,$@,$(CHECK_NETLIST))
	$(call check_step,$@,$(CHECK_DIR)/gate_enables.log,NETLIST=$(CHECK_NETLIST) $(openroad_check) checks/gate_enables.tcl)
	@grep "^clock gates" $(CHECK_DIR)/gate_enables.log
	@echo "$@: PASS ($(CHECK_NETLIST))"

# Share of flops behind a clock gate
check-gated-flops:
	$(call check_inputs,$@,$(CHECK_NETLIST))
	$(call check_step,$@,$(CHECK_DIR)/gated_flops.log,python3 checks/gated_flops.py $(CHECK_NETLIST) $(GATED_FLOPS_MIN_PCT))
	@grep "^flops\|^FIGURE" $(CHECK_DIR)/gated_flops.log
	@echo "$@: PASS ($(CHECK_NETLIST))"

# Placed design against the floorplan and scan targets
check-floorplan:
	$(call check_inputs,$@,$(FLOORPLAN_DEF) $(CHECK_CHAINS))
	$(call check_step,$@,$(CHECK_DIR)/floorplan.log,DEF=$(FLOORPLAN_DEF) CHAINS=$(CHECK_CHAINS) FLOW_DIR=flow \
		$(openroad_check) checks/placed_design.tcl)
	@grep "^ok\|^MISS\|^FIGURE" $(CHECK_DIR)/floorplan.log
	@echo "$@: PASS ($(FLOORPLAN_DEF))"
