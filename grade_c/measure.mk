# Power measurements for revision C, with the sustained workload's activity
# MEASURE_DIR picks the layout folder (release 2.2's by default) and
# MEASURE_STAGE its stage (final by default). The measurements read the
# databases as they stand and never rebuild a layout.

GRADE_C_MEASURE := $(GRADE_C_DIR)/measure
GRADE_C_MEASURE_CPUS ?= 13-14
GRADE_C_MEASURE_THREADS ?= 2
GRADE_C_MEASURE_LAYOUT := $(if $(filter command line environment,$(origin MEASURE_DIR)),$(MEASURE_DIR),$(GRADE_B_LAYOUT_DIR))
GRADE_C_MEASURE_STAGE := $(or $(MEASURE_STAGE),final)
GRADE_C_MEASURE_OUT := $(GRADE_C_MEASURE)/$(subst /,_,$(patsubst $(BUILD)/%,%,$(GRADE_C_MEASURE_LAYOUT)))
GRADE_C_MEASURE_NETLIST := $(GRADE_C_MEASURE_LAYOUT)/$(GRADE_C_MEASURE_STAGE).v
GRADE_C_MEASURE_SAIF := $(GRADE_C_MEASURE_OUT)/$(GRADE_C_MEASURE_STAGE).saif
GRADE_C_MEASURE_REFERENCE := $(GRADE_C_MEASURE)/grade_b_layout/power_final.txt

# The sign-off reads the flow's copy of the kit's typical Liberty.
TYPICAL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# $(1) is the target and $(2) the files it reads.
define measure_c_inputs
	@for file in $(2); do \
		test -s $$file || { echo "$(1): FAIL (missing $$file)"; exit 1; }; \
	done
endef

.PHONY: grade-c-measure grade-c-measure-power grade-c-measure-lanes
grade-c-measure: grade-c-measure-power grade-c-measure-lanes
	@{ echo "Revision C measurements, typical corner, sustained workload run"; \
		for file in $(GRADE_C_MEASURE)/*/power_*.txt $(GRADE_C_LANES)/lanes.txt; do \
			echo; echo "== $$file"; cat $$file; \
		done; } > $(GRADE_C_MEASURE)/summary.txt
	@echo "$@: done ($(GRADE_C_MEASURE)/summary.txt)"

# Power by group of a layout stage
# The stage's own netlist runs the workload, so that every pin of the stage
# has its net's record, and the breakdown fails on a pin without one. The
# layout's files are no prerequisites, since their rules would rebuild the
# layout. The run is repeated for another netlist or bench, and the target
# fails if the netlist or the DEF changes while it measures. A stage before
# the clock tree takes release 2.2's routed clock figures.
grade-c-measure-power: CHECK_THREADS = $(GRADE_C_MEASURE_THREADS)
grade-c-measure-power: $(GRADE_C_SRC)/patched
	$(call measure_c_inputs,$@,$(TYPICAL_LIBERTY) $(GRADE_SDC) $(GRADE_C_CHECK_BENCH) $(GRADE_C_MEASURE_NETLIST) \
		$(GRADE_C_MEASURE_LAYOUT)/$(GRADE_C_MEASURE_STAGE).def \
		$(if $(filter final,$(GRADE_C_MEASURE_STAGE)),$(GRADE_C_MEASURE_LAYOUT)/final.spef,$(GRADE_C_MEASURE_REFERENCE)))
	@mkdir -p $(GRADE_C_MEASURE_OUT)
	@printf '%s\n' $(CELL_MODELS) $(GRADE_C_MEASURE_NETLIST) $(GRADE_C_CHECK_BENCH) > $(GRADE_C_MEASURE_OUT)/$(GRADE_C_MEASURE_STAGE).f
	@sha256sum $(GRADE_C_MEASURE_NETLIST) $(GRADE_C_CHECK_BENCH) > $(GRADE_C_MEASURE_SAIF).inputs.new
	@if [ -s $(GRADE_C_MEASURE_SAIF) ] && cmp -s $(GRADE_C_MEASURE_SAIF).inputs.new $(GRADE_C_MEASURE_SAIF).inputs; then \
		echo "activity: $(GRADE_C_MEASURE_SAIF) of the same netlist and bench"; \
	else \
		echo "activity: workload run on $(GRADE_C_MEASURE_NETLIST)"; \
		rm -f $(GRADE_C_MEASURE_SAIF) $(GRADE_C_MEASURE_SAIF).inputs; \
		taskset -c $(GRADE_C_MEASURE_CPUS) $(CHECK_SIMULATE_NETLIST) -f $(GRADE_C_MEASURE_OUT)/$(GRADE_C_MEASURE_STAGE).f \
			+test=workload +seed=1 +period_ns=$(GRADE_PERIOD_NS) $(call RUN_ACTIVITY,$(GRADE_C_MEASURE_SAIF).new,) \
			> $(GRADE_C_MEASURE_OUT)/workload_$(GRADE_C_MEASURE_STAGE).log 2>&1 \
			|| { tail -n 5 $(GRADE_C_MEASURE_OUT)/workload_$(GRADE_C_MEASURE_STAGE).log; echo "$@: FAIL (workload)"; exit 1; }; \
		grep -qx "BENCH PASS" $(GRADE_C_MEASURE_OUT)/workload_$(GRADE_C_MEASURE_STAGE).log \
			|| { echo "$@: FAIL (workload, $(GRADE_C_MEASURE_OUT)/workload_$(GRADE_C_MEASURE_STAGE).log)"; exit 1; }; \
		mv $(GRADE_C_MEASURE_SAIF).new $(GRADE_C_MEASURE_SAIF); \
		mv $(GRADE_C_MEASURE_SAIF).inputs.new $(GRADE_C_MEASURE_SAIF).inputs; \
	fi
	@sha256sum $(GRADE_C_MEASURE_LAYOUT)/$(GRADE_C_MEASURE_STAGE).def > $(GRADE_C_MEASURE_OUT)/$(GRADE_C_MEASURE_STAGE).def.sha256
	LAYOUT_DIR=$(GRADE_C_MEASURE_LAYOUT) LAYOUT_THREADS=$(GRADE_C_MEASURE_THREADS) SDC_FILE=$(GRADE_SDC) \
		MEASURE_OUT=$(GRADE_C_MEASURE_OUT) MEASURE_STAGE=$(GRADE_C_MEASURE_STAGE) \
		MEASURE_SAIF=$(GRADE_C_MEASURE_SAIF) MEASURE_SCOPE=$(BENCH_TOP)/dut MEASURE_REFERENCE=$(GRADE_C_MEASURE_REFERENCE) \
		TYPICAL_LIBERTY=$(TYPICAL_LIBERTY) taskset -c $(GRADE_C_MEASURE_CPUS) \
		$(OPENROAD) -no_init -exit grade_c/measure_power.tcl > $(GRADE_C_MEASURE_OUT)/power_$(GRADE_C_MEASURE_STAGE).log 2>&1 \
		|| { tail -n 20 $(GRADE_C_MEASURE_OUT)/power_$(GRADE_C_MEASURE_STAGE).log; echo "$@: FAIL"; exit 1; }
	@sha256sum -c --quiet $(GRADE_C_MEASURE_SAIF).inputs $(GRADE_C_MEASURE_OUT)/$(GRADE_C_MEASURE_STAGE).def.sha256 \
		|| { echo "$@: FAIL (the layout changed during the measurement)"; exit 1; }
	@sed -n '1,/^design total/p' $(GRADE_C_MEASURE_OUT)/power_$(GRADE_C_MEASURE_STAGE).txt
	@echo "$@: done ($(GRADE_C_MEASURE_OUT))"

# One lane alone
# Each lane is synthesized with the grade's script and options under the
# block's name, timed at slow, and run as every lane of its RTL in the
# workload, with lane 0's activity recorded. Its power takes release 2.2's
# routed clock figures, so release 2.2's breakdown comes first.
GRADE_C_LANES := $(GRADE_C_MEASURE)/lanes
GRADE_C_LANE_VERSIONS := release revision

.SECONDARY: $(foreach version,$(GRADE_C_LANE_VERSIONS),$(GRADE_C_LANES)/$(version)/synth/bottom_tracker.v)

$(GRADE_C_LANES)/release/%: LANE_SRC = $(GRADE_B_SRC)
$(GRADE_C_LANES)/revision/%: LANE_SRC = $(GRADE_C_SRC)
$(GRADE_C_LANES)/%/synth/bottom_tracker.v: SYNTH_RUN = $(@D)
$(GRADE_C_LANES)/%/synth/bottom_tracker.v: SYNTH_UNGATED = $(GRADE_B_UNGATED)
$(GRADE_C_LANES)/%/lane0.saif: CHECK_THREADS = $(GRADE_C_MEASURE_THREADS)

$(GRADE_C_LANES)/release/synth/bottom_tracker.v: $(GRADE_B_SRC)/patched
$(GRADE_C_LANES)/revision/synth/bottom_tracker.v: $(GRADE_C_SRC)/patched
$(GRADE_C_LANES)/%/synth/bottom_tracker.v: grade_c/measure_lane.sdc grade_c/measure_lane_top.sv $(SYNTHESIS_SCRIPT)
	rm -rf $(@D)
	mkdir -p $(@D)
	taskset -c $(GRADE_C_MEASURE_CPUS) env $(SYNTHESIZE) $(@D) grade_c/measure_lane.sdc \
		$(addprefix $(LANE_SRC)/rtl/,tracker_pkg.sv clock_gate.sv cfar_lane.sv) grade_c/measure_lane_top.sv \
		> $(@D)/synthesis.log 2>&1 || { tail -n 30 $(@D)/synthesis.log; exit 1; }

# Every lane of the RTL is the netlist, renamed to the lane's module.
$(GRADE_C_LANES)/%/lane0.saif: $(GRADE_C_LANES)/%/synth/bottom_tracker.v
	sed '0,/^module bottom_tracker(/s//module cfar_lane #(parameter int K = 6) (/' $< > $(@D)/cfar_lane.v
	grep -q "^module cfar_lane #" $(@D)/cfar_lane.v || { echo "$@: FAIL (no top module in $<)"; exit 1; }
	printf '%s\n' $(CELL_MODELS) $(filter-out %/cfar_lane.sv,$(addprefix $(LANE_SRC)/,$(RTL))) $(@D)/cfar_lane.v \
		$(addprefix $(LANE_SRC)/,$(BENCH)) > $(@D)/workload.f
	taskset -c $(GRADE_C_MEASURE_CPUS) $(CHECK_SIMULATE_NETLIST) -f $(@D)/workload.f \
		+test=workload +seed=1 +period_ns=$(GRADE_PERIOD_NS) \
		$(call RUN_ACTIVITY,$@.new,'$(BENCH_TOP).dut.g_lane[0].u_lane') > $(@D)/workload.log 2>&1 \
		|| { tail -n 5 $(@D)/workload.log; echo "$@: FAIL (workload)"; exit 1; }
	@grep -qx "BENCH PASS" $(@D)/workload.log || { echo "$@: FAIL (workload, $(@D)/workload.log)"; exit 1; }
	mv $@.new $@

lane_env = LANE_THREADS=$(GRADE_C_MEASURE_THREADS) LANE_NETLIST=$(GRADE_C_LANES)/$$version/synth/bottom_tracker.v \
  LANE_SDC=grade_c/measure_lane.sdc LANE_SAIF=$(GRADE_C_LANES)/$$version/lane0.saif \
  LANE_SCOPE='$(BENCH_TOP)/dut/g_lane[0]/u_lane' LANE_REFERENCE=$(GRADE_C_MEASURE_REFERENCE) TYPICAL_LIBERTY=$(TYPICAL_LIBERTY)

grade-c-measure-lanes: $(foreach version,$(GRADE_C_LANE_VERSIONS),$(addprefix $(GRADE_C_LANES)/$(version)/,synth/bottom_tracker.v lane0.saif))
	$(call measure_c_inputs,$@,$(TYPICAL_LIBERTY) $(GRADE_C_MEASURE_REFERENCE))
	@for version in $(GRADE_C_LANE_VERSIONS); do \
		for run in slow:0 typ:0 typ:1; do \
			corner=$${run%:*}; scan=$${run#*:}; \
			$(lane_env) LANE_CORNER=$$corner LANE_SCAN=$$scan LANE_RECORD=$(GRADE_C_LANES)/$$version/$${corner}_$$scan.txt \
			taskset -c $(GRADE_C_MEASURE_CPUS) $(OPENROAD) -no_init -exit grade_c/measure_lane.tcl \
				> $(GRADE_C_LANES)/$$version/$${corner}_$$scan.log 2>&1 \
				|| { tail -n 20 $(GRADE_C_LANES)/$$version/$${corner}_$$scan.log; echo "$@: FAIL ($$version, $$run)"; exit 1; }; \
		done; \
	done
	tclsh grade_c/measure_lanes_table.tcl $(GRADE_C_LANES) $(GRADE_C_LANE_VERSIONS) > $(GRADE_C_LANES)/lanes.txt
	@cat $(GRADE_C_LANES)/lanes.txt
	@echo "$@: done ($(GRADE_C_LANES))"

# Fault of the annotation
# One net's record is dropped from lane 0's activity and from release 2.2's
# workload activity, and both measurements must stop on it.
GRADE_C_MEASURE_FAULT := $(GRADE_C_MEASURE)/fault

.PHONY: grade-c-measure-fault
grade-c-measure-fault:
	$(call measure_c_inputs,$@,$(GRADE_C_LANES)/release/lane0.saif $(GRADE_C_MEASURE_REFERENCE) \
		$(GRADE_C_MEASURE)/grade_b_layout/final.saif)
	@mkdir -p $(GRADE_C_MEASURE_FAULT)
	awk '!dropped && /^\(u_lane\\\.window/ { dropped = 1; next } { print }' $(GRADE_C_LANES)/release/lane0.saif \
		> $(GRADE_C_MEASURE_FAULT)/lane0.saif
	@version=release; if $(lane_env) LANE_SAIF=$(GRADE_C_MEASURE_FAULT)/lane0.saif LANE_CORNER=typ LANE_SCAN=0 \
		LANE_RECORD=$(GRADE_C_MEASURE_FAULT)/lane.txt taskset -c $(GRADE_C_MEASURE_CPUS) \
		$(OPENROAD) -no_init -exit grade_c/measure_lane.tcl > $(GRADE_C_MEASURE_FAULT)/lane.log 2>&1; then \
		echo "$@: FAIL (the lane took an activity without the record of a window net)"; exit 1; \
	fi
	grep "have no activity record" $(GRADE_C_MEASURE_FAULT)/lane.log
	awk '!dropped && /^\(clknet_leaf_/ { dropped = 1; next } { print }' $(GRADE_C_MEASURE)/grade_b_layout/final.saif \
		> $(GRADE_C_MEASURE_FAULT)/final.saif
	@if LAYOUT_DIR=$(GRADE_B_LAYOUT_DIR) LAYOUT_THREADS=$(GRADE_C_MEASURE_THREADS) SDC_FILE=$(GRADE_SDC) \
		MEASURE_OUT=$(GRADE_C_MEASURE_FAULT) MEASURE_STAGE=final MEASURE_SAIF=$(GRADE_C_MEASURE_FAULT)/final.saif \
		MEASURE_SCOPE=$(BENCH_TOP)/dut TYPICAL_LIBERTY=$(TYPICAL_LIBERTY) taskset -c $(GRADE_C_MEASURE_CPUS) \
		$(OPENROAD) -no_init -exit grade_c/measure_power.tcl > $(GRADE_C_MEASURE_FAULT)/power.log 2>&1; then \
		echo "$@: FAIL (the breakdown took an activity without the record of a clock net)"; exit 1; \
	fi
	grep "have no activity record" $(GRADE_C_MEASURE_FAULT)/power.log
	@echo "$@: PASS (both measurements stop on a missing record)"
