# bottom_tracker: synthesis, layout, equivalence and simulation

TOP := bottom_tracker
BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Sources
RTL := rtl/tracker_pkg.sv $(filter-out rtl/tracker_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/$(TOP).sdc

# Kit views
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

include tools/tools.mk

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: all synth equivalence sim FORCE
.DELETE_ON_ERROR:

all: synth

# Content stamps
# A stamp holds the hashes of a stage's inputs and the words of its command, and is
# rewritten only when they change, so that a stage is redone on new content, not on
# new dates. $(1) lists the files and $(2) the words. Each make writes its
# own scratch file and renames it into place, so that two makes that refresh
# the same stamp at once (a step beside the next ones) do not meet on it.
define update_stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.new.XXXXXX) && { sha256sum $(1) && printf '%s\n' $(2); } > $$new \
		&& if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi \
		|| { rm -f $$new; exit 1; }
endef

# Synthesis
# The run writes into run/, and the netlist is copied out only when its content
# changed, so that the layout is not redone for a netlist that came out the same.
SYNTH_DIR := $(BUILD)/synth
SYNTH_RUN := $(SYNTH_DIR)/run
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call update_stamp,$(RTL) $(SDC) $(SYNTHESIS_SCRIPT) tools/tools.mk,'$(SYNTHESIZE)' '$(SYNTHESIS_VERSION)')

$(SYNTH_DIR)/synthesized: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_RUN)
	mkdir -p $(SYNTH_RUN)
	$(SYNTHESIZE) $(SYNTH_RUN) $(SDC) $(RTL) > $(SYNTH_RUN)/synthesis.log 2>&1 \
		|| { tail -n 30 $(SYNTH_RUN)/synthesis.log; exit 1; }
	cmp -s $(SYNTH_RUN)/$(TOP).v $(SYNTH_NETLIST) || cp $(SYNTH_RUN)/$(TOP).v $(SYNTH_NETLIST)
	@cat $(SYNTH_RUN)/summary.txt
	touch $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/synthesized
	@test -f $@ || cp $(SYNTH_RUN)/$(TOP).v $@

synth: $(SYNTH_NETLIST)

# Layout
-include flow/flow.mk
include checks/checks.mk

# Equivalence with the RTL
# The synthesized netlist is proved against the RTL, and a later netlist (NETLIST,
# by default the last one of the layout flow) against the synthesized one, register
# by register. Each check refuses inputs reached through a link or lying in its own
# folder, so it runs in the real build folder with its inputs one level below.
EQ_DIR := $(BUILD)/equivalence
EQ_REFERENCE := $(EQ_DIR)/reference/$(TOP).v
EQ_LIBERTY := $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))
NETLIST ?= $(or $(FINAL_NETLIST),$(SYNTH_NETLIST))

$(EQ_DIR)/reference/inputs.sha256: FORCE
	$(call update_stamp,$(RTL) tools/tools.mk,'$(WRITE_REFERENCE)' '$(SYNTHESIS_VERSION)')

$(EQ_REFERENCE): $(EQ_DIR)/reference/inputs.sha256
	$(WRITE_REFERENCE) --findings $@.findings -o $@ $(RTL) > $(@D)/reference.log 2>&1 \
		|| { tail -n 30 $(@D)/reference.log; exit 1; }

# $(1) is the folder of the check, $(2) its job and $(3) what it compares.
define prove_equal
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" $(2) > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE) job.yaml > check.log 2>&1 \
		|| { tail -n 20 check.log; echo "equivalence of $(3): FAIL"; exit 1; }
	@tail -n 1 $(1)/check.log
	@echo "equivalence of $(3): PASS"
endef

equivalence: $(EQ_REFERENCE) $(SYNTH_NETLIST) $(NETLIST)
	rm -rf $(EQ_DIR)/synthesis
	mkdir -p $(EQ_DIR)/synthesis/in
	cp $(EQ_REFERENCE) $(EQ_DIR)/synthesis/in/golden.v
	cp $(EQ_REFERENCE).boxes $(EQ_DIR)/synthesis/in/golden.v.boxes
	cp -r $(SYNTH_RUN)/hints $(EQ_DIR)/synthesis/in/hints
	$(DROP_OUTPUT) $(SYNTH_NETLIST) $(EQ_DIR)/synthesis/in/netlist.v $(TOP) scan_out
	$(call prove_equal,$(EQ_DIR)/synthesis,$(EQUIVALENCE_RTL_JOB),the RTL and $(SYNTH_NETLIST))
ifneq ($(NETLIST),$(SYNTH_NETLIST))
	rm -rf $(EQ_DIR)/layout
	mkdir -p $(EQ_DIR)/layout/in
	$(DROP_OUTPUT) $(SYNTH_NETLIST) $(EQ_DIR)/layout/in/golden.v $(TOP) scan_out
	$(DROP_OUTPUT) $(NETLIST) $(EQ_DIR)/layout/in/netlist.v $(TOP) scan_out
	$(call prove_equal,$(EQ_DIR)/layout,$(EQUIVALENCE_LAYOUT_JOB),$(SYNTH_NETLIST) and $(NETLIST))
endif

# Simulation of the top testbench
# Each word of SIM_RUNS is one run, its plusargs joined by commas.
SIM_DIR := $(BUILD)/sim
BENCH_TOP := $(TOP)_tb
BENCH := model/tracker_model.sv $(sort $(wildcard tb/*.sv))
SIM_TESTS := workload stalls settings framing lengths edges seabed resets capture
SIM_RUNS ?= $(foreach test,$(SIM_TESTS),+test=$(test),+seed=1)

sim: $(CELL_MODELS) $(RTL) $(BENCH)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(CELL_MODELS) $(RTL) $(BENCH) > $(SIM_DIR)/files.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
		name=$$(echo $$run | tr -d '+' | tr ',=' '_-'); \
		plusargs=$$(echo $$run | tr ',' ' '); \
		if $(SIMULATE) -f $(SIM_DIR)/files.f $$plusargs > $(SIM_DIR)/$$name.log 2>&1 \
			&& [ "$$(tail -n 1 $(SIM_DIR)/$$name.log)" = "BENCH PASS" ]; then \
			echo "PASS $$plusargs"; \
		else \
			echo "FAIL $$plusargs ($(SIM_DIR)/$$name.log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

FORCE:

# ECO 1 on release 1.0
include eco/alarm.mk
include eco/alarm_checks.mk

# Release 2.0, the 170 MHz grade
include grade/grade.mk

# ECO 2, the ping number, on release 2.0
include eco/ping_number.mk
include eco/ping_number_layout.mk
include eco/ping_number_checks.mk

# Release 2.2, revision B of the 170 MHz grade
include grade_b/grade_b.mk

# Release 2.3, revision C of the 170 MHz grade
include grade_c/grade_c.mk

# Routed slack and global-route overflow against the pending list
.PHONY: check-route check-floorplan-fault test
check-route:
	python3 checks/route_gate.py $(LAYOUT_DIR)/final_slack.txt $(LAYOUT_DIR)/global_route_overflow.txt signoff/pending

# The floorplan check must fail on a placed design with a rotated macro
check-floorplan-fault: $(LAYOUT_DIR)/placed.def
	@mkdir -p $(BUILD)/checks/fault
	awk '/RM_IHPSG13_1P_256x64/ && !done { sub(/\) (N|FS) ;/, ") E ;"); done = 1 } { print }' \
		$(LAYOUT_DIR)/placed.def > $(BUILD)/checks/fault/rotated.def
	@if DEF=$(BUILD)/checks/fault/rotated.def CHAINS=$(CHECK_CHAINS) FLOW_DIR=flow $(OPENROAD) -no_init -exit checks/placed_design.tcl \
		> $(BUILD)/checks/fault/rotated.log 2>&1; then \
		echo "FAIL: the floorplan check passed a macro turned by 90 degrees"; exit 1; \
	else \
		grep "MISS" $(BUILD)/checks/fault/rotated.log; echo "PASS: the floorplan check fails on a rotated macro"; \
	fi

# The test command of CI
test:
	tests/run_all.sh

# The whole sign-off: every result built again from the committed files,
# then the own checks, the hand-off views and the sign-off command, and at
# last the hand-off parasitics against those that the sign-off extracted.
# It comes in four parts, which can run in sessions of their own, release
# 1.0 first since the others start from its database.
# signoff-releases: release 1.0, and ECO 1 on its routed database, each
# checked byte for byte against the layouts they signed off. The two
# sign-off runs go side by side on cores of their own, once both builds
# are done, so that neither reads a build that is still changing.
# signoff-grade: the 170 MHz grade, a new layout that keeps release 1.0's
# pins. Its sign-off runs alone, since a third run beside two ran out of
# memory.
# signoff-ping-number: ECO 2 on the grade's routed database, which must
# equal release 2.0's byte for byte. Its sign-off also runs alone.
# signoff-grade-b: revision B of the grade, a new layout that keeps release
# 2.1's pins and function. It needs release 2.1's build for its RTL proof,
# abstract, antenna figures and frozen pins, and its sign-off runs alone
# too. Its routed DEF must equal release 2.2's.
# signoff-grade-c: revision C, a new layout that keeps release 2.2's pins
# and function. It needs release 2.2's build for its RTL proofs, abstract
# and antenna figures, so it comes last, and its sign-off runs alone. Its
# routed DEF must equal that of the layout that signed off (grade-c-6).
# Each run must end in SIGNOFF PASS, since the command exits 0 on OPEN too.
RELEASE_SIGNOFF_CPUS ?= 8-14
RELEASE_SIGNOFF_JOBS ?= 7
ALARM_SIGNOFF_CPUS ?= $(LAYOUT_CPUS)
ALARM_SIGNOFF_JOBS ?= $(LAYOUT_THREADS)
SIGNOFF_LOGS := $(BUILD)/signoff/logs

# Releases rebuilt byte for byte: release 1.0's routed DEF against the
# checksum of route-8's, the layout that it signed off, and release 1.1's
# ECO database against that of eco-1's
RELEASE_DEF ?= $(LAYOUT_DIR)/final.def
ALARM_RELEASE_DEF ?= $(ALARM_DIR)/final.def
GRADE_RELEASE_DEF ?= $(GRADE_LAYOUT_DIR)/final.def
PING_RELEASE_DEF ?= $(PING_DIR)/final.def
GRADE_B_RELEASE_DEF ?= $(GRADE_B_LAYOUT_DIR)/final.def
GRADE_C_RELEASE_DEF ?= $(GRADE_C_LAYOUT_DIR)/final.def

# $(1) is the DEF and $(2) the file with its checksum
define check_def
	@test -s $(1) || { echo "$@: FAIL (missing $(1))"; exit 1; }
	@expected=$$(awk '{ print $$1 }' $(2)); \
	actual=$$(sha256sum $(1) | awk '{ print $$1 }'); \
	test -n "$$expected" -a "$$actual" = "$$expected" \
		|| { echo "$@: FAIL ($(1) is $$actual, $(2) has '$$expected')"; exit 1; }; \
	echo "$@: PASS ($(1) equals the DEF of $(2), sha256 $$actual)"
endef

.PHONY: check-release-def check-alarm-def check-grade-def check-ping-number-def check-grade-b-def check-grade-c-def
check-release-def:
	$(call check_def,$(RELEASE_DEF),runs/route-8.def.sha256)

check-alarm-def:
	$(call check_def,$(ALARM_RELEASE_DEF),runs/eco-1.def.sha256)

check-grade-def:
	$(call check_def,$(GRADE_RELEASE_DEF),runs/grade-4.def.sha256)

check-ping-number-def:
	$(call check_def,$(PING_RELEASE_DEF),runs/eco-2.def.sha256)

check-grade-b-def:
	$(call check_def,$(GRADE_B_RELEASE_DEF),runs/grade-b-16.def.sha256)

check-grade-c-def:
	$(call check_def,$(GRADE_C_RELEASE_DEF),runs/grade-c-6.def.sha256)

signoff_passed = tail -n 1 $(1) | grep -q "^SIGNOFF PASS" || { echo "signoff: FAIL ($(1) does not end in SIGNOFF PASS)"; exit 1; }

.PHONY: signoff signoff-releases signoff-grade signoff-ping-number signoff-grade-b signoff-grade-c
signoff:
	$(MAKE) signoff-releases
	$(MAKE) signoff-grade
	$(MAKE) signoff-ping-number
	$(MAKE) signoff-grade-b
	$(MAKE) signoff-grade-c

signoff-releases:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(BUILD)/checks $(HANDOFF_DIR) $(ALARM_DIR) $(SIGNOFF_LOGS)
	$(MAKE) layout
	$(MAKE) check-release-def
	$(MAKE) checks
	$(MAKE) handoff
	$(MAKE) alarm
	$(MAKE) check-alarm-def
	$(MAKE) alarm-checks
	$(MAKE) alarm-handoff
	@mkdir -p $(SIGNOFF_LOGS)
	taskset -c $(RELEASE_SIGNOFF_CPUS) signoff run signoff/$(TOP).toml -j $(RELEASE_SIGNOFF_JOBS) \
		> $(SIGNOFF_LOGS)/$(TOP).log 2>&1 & release=$$!; \
	taskset -c $(ALARM_SIGNOFF_CPUS) signoff run signoff/$(TOP)_alarm.toml -j $(ALARM_SIGNOFF_JOBS) \
		2>&1 | tee $(SIGNOFF_LOGS)/$(TOP)_alarm.log; \
	wait $$release; cat $(SIGNOFF_LOGS)/$(TOP).log
	@$(call signoff_passed,$(SIGNOFF_LOGS)/$(TOP).log)
	@$(call signoff_passed,$(SIGNOFF_LOGS)/$(TOP)_alarm.log)
	$(MAKE) handoff-spef-check
	$(MAKE) alarm-handoff-spef-check
	$(MAKE) alarm-antenna

GRADE_SIGNOFF_CPUS ?= 0-13
GRADE_SIGNOFF_JOBS ?= 12
signoff-grade:
	$(MAKE) check-release-def
	rm -rf $(GRADE_DIR)/synth $(GRADE_DIR)/layout $(GRADE_DIR)/checks $(GRADE_DIR)/handoff $(SIGNOFF_LOGS)/$(TOP)_170.log
	$(MAKE) grade
	$(MAKE) grade-check-route
	$(MAKE) grade-equivalence
	$(MAKE) grade-checks
	$(MAKE) grade-handoff
	$(MAKE) grade-kit-timing
	@mkdir -p $(SIGNOFF_LOGS)
	taskset -c $(GRADE_SIGNOFF_CPUS) signoff run signoff/$(TOP)_170.toml -j $(GRADE_SIGNOFF_JOBS) \
		2>&1 | tee $(SIGNOFF_LOGS)/$(TOP)_170.log
	@$(call signoff_passed,$(SIGNOFF_LOGS)/$(TOP)_170.log)
	$(MAKE) grade-handoff-spef-check
	$(MAKE) grade-antenna

PING_SIGNOFF_CPUS ?= 0-13
PING_SIGNOFF_JOBS ?= 12
signoff-ping-number:
	$(MAKE) check-grade-def
	rm -rf $(PING_SYNTH_DIR) $(PING_DIR)/*.def $(PING_DIR)/*.odb $(PING_DIR)/final* $(PING_CHECK_DIR) $(PING_HANDOFF_DIR) \
		$(SIGNOFF_LOGS)/$(TOP)_ping_number.log
	$(MAKE) ping-number-synth
	$(MAKE) ping-number-layout
	$(MAKE) check-ping-number-def
	$(MAKE) ping-number-check-route
	$(MAKE) ping-number-equivalence
	$(MAKE) ping-number-checks
	$(MAKE) ping-number-handoff
	$(MAKE) ping-number-kit-timing
	@mkdir -p $(SIGNOFF_LOGS)
	taskset -c $(PING_SIGNOFF_CPUS) signoff run signoff/$(TOP)_ping_number.toml -j $(PING_SIGNOFF_JOBS) \
		2>&1 | tee $(SIGNOFF_LOGS)/$(TOP)_ping_number.log
	@$(call signoff_passed,$(SIGNOFF_LOGS)/$(TOP)_ping_number.log)
	$(MAKE) ping-number-handoff-spef-check
	$(MAKE) ping-number-antenna

GRADE_B_SIGNOFF_CPUS ?= 0-13
GRADE_B_SIGNOFF_JOBS ?= 12
signoff-grade-b:
	$(MAKE) check-ping-number-def
	rm -rf $(GRADE_B_SYNTH_DIR) $(GRADE_B_ROUTE_DIR) $(GRADE_B_LAYOUT_DIR) $(GRADE_B_CHECK_DIR) $(GRADE_B_HANDOFF_DIR) \
		$(GRADE_B_DIR)/equivalence $(GRADE_B_DIR)/rtl_equivalence $(SIGNOFF_LOGS)/$(TOP)_170b.log
	$(MAKE) grade-b
	$(MAKE) check-grade-b-def
	$(MAKE) grade-b-check-route
	$(MAKE) grade-b-equivalence
	$(MAKE) grade-b-rtl-equivalence
	$(MAKE) grade-b-merge-copies-fault
	$(MAKE) grade-b-checks
	$(MAKE) grade-b-check-macro-clock
	$(MAKE) grade-b-handoff
	$(MAKE) grade-b-kit-timing
	@mkdir -p $(SIGNOFF_LOGS)
	taskset -c $(GRADE_B_SIGNOFF_CPUS) signoff run signoff/$(TOP)_170b.toml -j $(GRADE_B_SIGNOFF_JOBS) \
		2>&1 | tee $(SIGNOFF_LOGS)/$(TOP)_170b.log
	@$(call signoff_passed,$(SIGNOFF_LOGS)/$(TOP)_170b.log)
	$(MAKE) grade-b-handoff-spef-check
	$(MAKE) grade-b-antenna

GRADE_C_SIGNOFF_CPUS ?= 0-13
GRADE_C_SIGNOFF_JOBS ?= 12
signoff-grade-c:
	$(MAKE) check-grade-b-def
	rm -rf $(GRADE_C_SYNTH_DIR) $(GRADE_C_ROUTE_DIR) $(GRADE_C_LAYOUT_DIR) $(GRADE_C_CHECK_DIR) $(GRADE_C_HANDOFF_DIR) \
		$(GRADE_C_DIR)/equivalence $(GRADE_C_DIR)/rtl_equivalence $(GRADE_C_DIR)/lane_proof $(SIGNOFF_LOGS)/$(TOP)_170c.log
	$(MAKE) grade-c
	$(MAKE) check-grade-c-def
	$(MAKE) grade-c-check-route
	$(MAKE) grade-c-equivalence
	$(MAKE) grade-c-rtl-equivalence
	$(MAKE) grade-c-lane-proof-fault
	$(MAKE) grade-c-line-mutants
	$(MAKE) grade-c-select-copies
	$(MAKE) grade-c-checks
	$(MAKE) grade-c-check-macro-clock
	$(MAKE) grade-c-handoff
	$(MAKE) grade-c-check-macro-clock-routed
	$(MAKE) grade-c-kit-timing
	@mkdir -p $(SIGNOFF_LOGS)
	taskset -c $(GRADE_C_SIGNOFF_CPUS) signoff run signoff/$(TOP)_170c.toml -j $(GRADE_C_SIGNOFF_JOBS) \
		2>&1 | tee $(SIGNOFF_LOGS)/$(TOP)_170c.log
	@$(call signoff_passed,$(SIGNOFF_LOGS)/$(TOP)_170c.log)
	$(MAKE) grade-c-handoff-spef-check
	$(MAKE) grade-c-antenna
