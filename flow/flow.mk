# Layout from the synthesized netlist to the routed database and its GDS

LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= 8
LAYOUT_CPUS ?= 0-7
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(SDC)
LAYOUT_OUTLINE ?= flow/outline.tcl
LAYOUT_SETTINGS ?=
KLAYOUT ?= klayout

layout_env = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) OUTLINE_FILE=$(LAYOUT_OUTLINE) \
  LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)
layout_common = flow/setup.tcl flow/checks.tcl flow/geometry.tcl $(LAYOUT_SETTINGS)

# Each stage reads the database of the one before. The threads of a stage
# are pinned to LAYOUT_CPUS, so that runs beside it keep their own cores.
layout_stage = mkdir -p $(LAYOUT_DIR) && $(layout_env) taskset -c $(LAYOUT_CPUS) \
  $(PNR) -no_init -exit -log $(LAYOUT_DIR)/$(1).log flow/$(1).tcl
layout_picture = LAYOUT_DIR=$(LAYOUT_DIR) PICTURE_STAGE=$(1) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -exit -log $(LAYOUT_DIR)/picture_$(1).log flow/picture.tcl

# Floorplan to detailed placement
$(LAYOUT_DIR)/floorplan.odb: flow/floorplan.tcl $(layout_common) $(LAYOUT_NETLIST) $(wildcard $(LAYOUT_OUTLINE))
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/scan_swap.odb: flow/scan_swap.tcl $(layout_common) $(LAYOUT_DIR)/floorplan.odb
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/pdn.odb: flow/pdn.tcl $(layout_common) $(LAYOUT_DIR)/scan_swap.odb
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/slices.odb $(LAYOUT_DIR)/slices.csv &: flow/slices.tcl $(layout_common) $(LAYOUT_DIR)/pdn.odb
	$(call layout_stage,slices)

$(LAYOUT_DIR)/place.odb: flow/place.tcl $(layout_common) $(LAYOUT_DIR)/slices.odb $(LAYOUT_SDC)
	$(call layout_stage,place)

$(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_DIR)/chains.txt &: flow/scan_stitch.tcl $(layout_common) $(LAYOUT_DIR)/place.odb
	$(call layout_stage,scan_stitch)

$(LAYOUT_DIR)/placed.odb $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v &: flow/detail_place.tcl flow/trees.tcl $(layout_common) $(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_SDC)
	$(call layout_stage,detail_place)

# Clock tree and routing
$(LAYOUT_DIR)/cts.odb: flow/cts.tcl $(layout_common) $(LAYOUT_DIR)/placed.odb $(LAYOUT_SDC)
	$(call layout_stage,cts)

$(LAYOUT_DIR)/global_route.odb: flow/global_route.tcl $(layout_common) $(LAYOUT_DIR)/cts.odb $(LAYOUT_SDC)
	$(call layout_stage,global_route)

# The stage fails on a router violation, an unrouted net, an illegal macro,
# a loose supply pin, a timing gap or a constraint that matches nothing.
# Negative slack only goes into final_slack.txt.
LAYOUT_FINAL := $(addprefix $(LAYOUT_DIR)/final,.odb .def .v .spef _slack.txt)
$(LAYOUT_FINAL) &: flow/detail_route.tcl $(layout_common) $(LAYOUT_DIR)/global_route.odb $(LAYOUT_SDC)
	$(call layout_stage,detail_route)

# Timing repair on the routed database, run by hand
LAYOUT_ECO := $(addprefix $(LAYOUT_DIR)/eco,.odb .def .v .spef _slack.txt)
$(LAYOUT_ECO) &: flow/eco.tcl $(layout_common) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(LAYOUT_SDC)
	$(call layout_stage,eco)

# GDS and pictures
$(LAYOUT_DIR)/final.gds: flow/gds.py $(LAYOUT_DIR)/final.def
	LAYOUT_DIR=$(LAYOUT_DIR) $(KLAYOUT) -zz -r flow/gds.py > $(LAYOUT_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }

$(LAYOUT_DIR)/placed.png: flow/picture.tcl $(LAYOUT_DIR)/placed.def
	$(call layout_picture,placed)

$(LAYOUT_DIR)/final.png: flow/picture.tcl $(LAYOUT_DIR)/final.def
	$(call layout_picture,final)

# The last netlist of the flow, for the equivalence check
FINAL_NETLIST := $(LAYOUT_DIR)/final.v

.PHONY: floorplan pdn place cts global-route route eco gds layout layout-picture
floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
place: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.png
cts: $(LAYOUT_DIR)/cts.odb
global-route: $(LAYOUT_DIR)/global_route.odb
route: $(LAYOUT_FINAL)
eco: $(LAYOUT_ECO)
gds: $(LAYOUT_DIR)/final.gds
layout: place route gds $(LAYOUT_DIR)/final.png
layout-picture: $(LAYOUT_DIR)/placed.png $(LAYOUT_DIR)/final.png

# Hand-off views
# Each corner's timing model is written in a session of its own, with only
# that corner's views loaded; the slow session also writes the LEF
# abstract. The rest are copies of the routed design's files, the
# constraints, and the reports of the own checks (run 'make checks' first).
HANDOFF_DIR ?= $(BUILD)/handoff
CHECK_DIR ?= $(BUILD)/checks
handoff_session = mkdir -p $(HANDOFF_DIR) && LAYOUT_DIR=$(LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_CORNER=$(1) LAYOUT_THREADS=$(LAYOUT_THREADS) SDC_FILE=$(LAYOUT_SDC) taskset -c $(LAYOUT_CPUS) \
  $(PNR) -no_init -exit -log $(HANDOFF_DIR)/$(1).log flow/handoff.tcl
HANDOFF_COPIES := final.gds:$(TOP).gds

$(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP).lef &: flow/handoff.tcl $(LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/$(TOP)_slow.spef $(LAYOUT_SDC)
	$(call handoff_session,slow)

$(HANDOFF_DIR)/$(TOP)_fast.lib: flow/handoff.tcl $(LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/$(TOP)_fast.spef $(LAYOUT_SDC)
	$(call handoff_session,fast)

.PHONY: handoff-views
handoff-views: $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib $(HANDOFF_DIR)/$(TOP).lef \
		$(LAYOUT_DIR)/final.gds $(LAYOUT_FINAL)
	@for pair in $(HANDOFF_COPIES); do \
		cp $(LAYOUT_DIR)/$${pair%%:*} $(HANDOFF_DIR)/$${pair#*:}; \
	done
	cp $(LAYOUT_SDC) $(HANDOFF_DIR)/$(TOP).sdc
	@for report in $(CHECK_DIR)/power/busy.power.txt $(CHECK_DIR)/slices/slice_placement.csv; do \
		test -s $$report || { echo "handoff: FAIL (missing $$report: run make checks)"; exit 1; }; \
	done
	cp $(CHECK_DIR)/slices/slice_placement.csv $(HANDOFF_DIR)/$(TOP)_slice_placement.csv
	@ls $(HANDOFF_DIR)

# Antenna figures, power report and manifest of the hand-off
# The antenna step checks the abstract's pin figures against the kit's cell
# LEF, completes any that are missing, and reads the LEF back. The inputs
# that a word-only slave does not read reach no cell and get no figure.
HANDOFF_CELL_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
HANDOFF_UNREAD := ahb_addr[0] ahb_addr[1] ahb_size[0] ahb_size[1] ahb_size[2] ahb_trans[0]
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
ANTENNA_REPORT := $(HANDOFF_DIR)/$(TOP)_antenna.txt

# $(1) is the abstract, $(2) the cell LEFs, $(3) the unread pins, $(4) the LEF written and $(5) the report.
antenna_figures = python3 flow/antenna_lef.py --abstract $(1) --def $(LAYOUT_DIR)/final.def \
  $(addprefix --cell-lef ,$(2)) --unread $(foreach pin,$(3),'$(pin)') --output $(4) --report $(5)
# $(1) is the LEF and $(2) the log; a warning of the reader fails the step.
antenna_read = TECH_LEF=$(TECH_LEF) BLOCK_LEF=$(1) TOP=$(TOP) $(OPENROAD) -python -no_init -exit flow/antenna_read.py \
  > $(2) 2>&1 && ! grep -q '\[WARNING\|\[ERROR' $(2)

$(ANTENNA_REPORT): flow/antenna_lef.py flow/antenna_read.py $(HANDOFF_DIR)/$(TOP).lef $(LAYOUT_DIR)/final.def
	$(call antenna_figures,$(HANDOFF_DIR)/$(TOP).lef,$(HANDOFF_CELL_LEFS),$(HANDOFF_UNREAD),$(HANDOFF_DIR)/$(TOP).lef,$@)
	@$(call antenna_read,$(HANDOFF_DIR)/$(TOP).lef,$(HANDOFF_DIR)/antenna_read.log) \
		|| { tail -n 20 $(HANDOFF_DIR)/antenna_read.log; echo "antenna read-back: FAIL"; exit 1; }
	@grep "^pin\|^antenna" $(HANDOFF_DIR)/antenna_read.log

# The antenna steps must fail on a kit LEF without gate areas, on pins that
# reach no cell and are not listed as unread, and on a LEF figure that the
# reader cannot place on a layer.
ANTENNA_FAULT_DIR := $(BUILD)/checks/fault/antenna
.PHONY: handoff-antenna-fault
handoff-antenna-fault: $(HANDOFF_DIR)/$(TOP).lef $(LAYOUT_DIR)/final.def
	@mkdir -p $(ANTENNA_FAULT_DIR)
	sed '/ANTENNAGATEAREA/d' $(firstword $(HANDOFF_CELL_LEFS)) > $(ANTENNA_FAULT_DIR)/no_gate_area.lef
	@if $(call antenna_figures,$(HANDOFF_DIR)/$(TOP).lef,$(ANTENNA_FAULT_DIR)/no_gate_area.lef $(wordlist 2,3,$(HANDOFF_CELL_LEFS)),$(HANDOFF_UNREAD),$(ANTENNA_FAULT_DIR)/gate.lef,$(ANTENNA_FAULT_DIR)/gate.txt) \
		> $(ANTENNA_FAULT_DIR)/gate.log 2>&1; then \
		echo "FAIL: the antenna step passed a kit LEF without gate areas"; exit 1; \
	else \
		grep -m 2 "MISS" $(ANTENNA_FAULT_DIR)/gate.log; tail -n 1 $(ANTENNA_FAULT_DIR)/gate.log; \
	fi
	@if $(call antenna_figures,$(HANDOFF_DIR)/$(TOP).lef,$(HANDOFF_CELL_LEFS),,$(ANTENNA_FAULT_DIR)/unread.lef,$(ANTENNA_FAULT_DIR)/unread.txt) \
		> $(ANTENNA_FAULT_DIR)/unread.log 2>&1; then \
		echo "FAIL: the antenna step passed pins that reach no cell"; exit 1; \
	else \
		grep -m 2 "MISS" $(ANTENNA_FAULT_DIR)/unread.log; tail -n 1 $(ANTENNA_FAULT_DIR)/unread.log; \
	fi
	awk '/ANTENNAGATEAREA/ && !done { sub(/LAYER [A-Za-z0-9]+/, "LAYER Metal9"); done = 1 } { print }' \
		$(HANDOFF_DIR)/$(TOP).lef > $(ANTENNA_FAULT_DIR)/bad_layer.lef
	@if $(call antenna_read,$(ANTENNA_FAULT_DIR)/bad_layer.lef,$(ANTENNA_FAULT_DIR)/bad_layer.log); then \
		echo "FAIL: the read-back passed a figure on an unknown layer"; exit 1; \
	else \
		grep -m 2 "WARNING\|ERROR\|MISS" $(ANTENNA_FAULT_DIR)/bad_layer.log; \
	fi
	@echo "PASS: the antenna steps fail on each bad input"

# Power report from the outputs of the idle power check
# POWER_PERIOD_NS, where set, is stated in the report as the core period.
POWER_REPORT := $(HANDOFF_DIR)/$(TOP)_power.txt
POWER_CHECK_OUTPUTS := $(addprefix $(CHECK_DIR)/power/,power.log busy.power.txt idle.power.txt)
$(POWER_REPORT): flow/power_report.py checks/idle_power.tcl $(wildcard $(POWER_CHECK_OUTPUTS))
	@mkdir -p $(@D)
	python3 flow/power_report.py --power-dir $(CHECK_DIR)/power --check-script checks/idle_power.tcl \
		--corner "typical, 1.2 V, 25 C" --corner-views typ_1p20V_25C --netlist $(CHECK_NETLIST) \
		$(if $(POWER_PERIOD_NS),--period-ns $(POWER_PERIOD_NS)) \
		--top $(TOP) --output $@

# The manifest is written last and fails on a missing or empty view.
HANDOFF_VIEWS := $(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(TOP)_slow.spef $(TOP)_fast.spef \
  $(TOP).sdc $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_slow.lib $(TOP)_fast.lib \
  $(TOP)_power.txt $(TOP)_antenna.txt $(TOP)_slice_placement.csv
.PHONY: handoff
handoff: handoff-views $(ANTENNA_REPORT) $(POWER_REPORT)
	python3 flow/manifest.py --dir $(HANDOFF_DIR) --layout $(LAYOUT_DIR) --target $@ \
		--output $(HANDOFF_DIR)/manifest.csv $(HANDOFF_VIEWS)

# Hand-off parasitics, constraints and timing checks
# The corner parasitics come from one extraction of the routed DEF by
# OpenROAD, as in the sign-off. The constraints of each mode are resolved
# on the routed database after the tree. handoff-check times the hand-off
# views in sessions of their own, one corner each.
HANDOFF_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
HANDOFF_SPEF := $(addprefix $(HANDOFF_DIR)/$(TOP),.spef _slow.spef _fast.spef)
HANDOFF_SDC := $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(TOP)/parasitics

# $(1) is the script, $(2) its log and $(3) the settings of the session
handoff_timer = mkdir -p $(dir $(2)) && LAYOUT_DIR=$(LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
  LAYOUT_THREADS=$(LAYOUT_THREADS) SDC_FILE=$(LAYOUT_SDC) $(3) taskset -c $(LAYOUT_CPUS) \
  $(PNR) -no_init -exit -log $(2) flow/$(1).tcl > /dev/null \
  || { tail -n 20 $(2); echo "$(1): FAIL ($(2))"; exit 1; }

$(HANDOFF_SPEF) &: flow/handoff_extract.tcl $(LAYOUT_DIR)/final.def
	@test -s "$(HANDOFF_TECH_LEF)" || { echo "handoff: FAIL (no technology LEF at '$(HANDOFF_TECH_LEF)')"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
		LAYOUT_THREADS=$(LAYOUT_THREADS) taskset -c $(LAYOUT_CPUS) \
		$(OPENROAD) -no_init -exit -log $(HANDOFF_DIR)/extract.log flow/handoff_extract.tcl > /dev/null \
		|| { tail -n 20 $(HANDOFF_DIR)/extract.log; echo "handoff: FAIL (extraction)"; exit 1; }

# With HANDOFF_FAST_REFERENCE=1 (the grade's hand-off) the -min port delays
# name the registers that the fast corner chooses (flow/handoff_reference.tcl).
HANDOFF_FAST_REFERENCE ?=
handoff_hold_reference = $(if $(HANDOFF_FAST_REFERENCE),$(HANDOFF_CHECK_DIR)/reference_$(1).tsv)

$(HANDOFF_CHECK_DIR)/reference_%.tsv: flow/handoff_reference.tcl $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_fast.spef $(LAYOUT_SDC)
	$(call handoff_timer,handoff_reference,$(HANDOFF_CHECK_DIR)/reference_$*.log,HANDOFF_MODE=$* HANDOFF_HOLD_REFERENCE=$@)

$(HANDOFF_SDC): $(HANDOFF_DIR)/$(TOP)_%.sdc: flow/handoff_sdc.tcl $(LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/$(TOP)_slow.spef $(LAYOUT_SDC) \
		$(call handoff_hold_reference,func) $(call handoff_hold_reference,shift)
	$(call handoff_timer,handoff_sdc,$(HANDOFF_DIR)/sdc_$*.log,HANDOFF_MODE=$* \
		HANDOFF_HOLD_REFERENCE=$(call handoff_hold_reference,$*))

$(HANDOFF_DIR)/$(TOP).v: $(LAYOUT_DIR)/final.v
	mkdir -p $(@D)
	cp $< $@

# Port figures of the block and of each model
$(HANDOFF_CHECK_DIR)/block_%.tsv: flow/handoff_ports.tcl $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/$(TOP)_func.sdc
	$(call handoff_timer,handoff_ports,$(HANDOFF_CHECK_DIR)/block_$*.log,HANDOFF_CORNER=$* HANDOFF_VIEW=block HANDOFF_PORTS=$@)

$(HANDOFF_CHECK_DIR)/model_%.tsv: flow/handoff_ports.tcl $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_func.sdc
	$(call handoff_timer,handoff_ports,$(HANDOFF_CHECK_DIR)/model_$*.log,HANDOFF_CORNER=$* HANDOFF_VIEW=model HANDOFF_PORTS=$@)

# Worst slack of each mode and corner, from the hand-off constraints and
# from the project's. A name is MODE-CORNER-SOURCE.
HANDOFF_SLACK := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach source,handoff project,\
  $(HANDOFF_CHECK_DIR)/slack-$(mode)-$(corner)-$(source).tsv)))
handoff_words = $(subst -, ,$*)

$(HANDOFF_SLACK): $(HANDOFF_CHECK_DIR)/slack-%.tsv: flow/handoff_constraints.tcl $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEF) $(HANDOFF_SDC) $(LAYOUT_SDC)
	$(call handoff_timer,handoff_constraints,$(HANDOFF_CHECK_DIR)/slack-$*.log,HANDOFF_MODE=$(word 1,$(handoff_words)) \
		HANDOFF_CORNER=$(word 2,$(handoff_words)) HANDOFF_SOURCE=$(word 3,$(handoff_words)) HANDOFF_SLACK=$@)

.PHONY: handoff-check handoff-spef-check handoff-check-fault handoff-check-constraints-fault
handoff: $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_DIR)/$(TOP).v handoff-check

handoff-check: $(HANDOFF_CHECK_DIR)/block_slow.tsv $(HANDOFF_CHECK_DIR)/block_fast.tsv \
		$(HANDOFF_CHECK_DIR)/model_slow.tsv $(HANDOFF_CHECK_DIR)/model_fast.tsv $(HANDOFF_SLACK)
	python3 flow/handoff_compare.py models --table $(HANDOFF_CHECK_DIR)/models.rst \
		--block $(HANDOFF_CHECK_DIR)/block_slow.tsv $(HANDOFF_CHECK_DIR)/block_fast.tsv \
		--model $(HANDOFF_CHECK_DIR)/model_slow.tsv $(HANDOFF_CHECK_DIR)/model_fast.tsv
	python3 flow/handoff_compare.py constraints --table $(HANDOFF_CHECK_DIR)/constraints.rst \
		--slack $(HANDOFF_SLACK) --log $(filter %-handoff.log,$(HANDOFF_SLACK:.tsv=.log))

# The hand-off parasitics against those of the last sign-off run
handoff-spef-check: $(HANDOFF_SPEF)
	python3 flow/handoff_compare.py parasitics \
		--ours $(HANDOFF_DIR)/$(TOP)_slow.spef $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/$(TOP)_fast.spef \
		--theirs $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(SIGNOFF_PARASITICS)/typ_1p20V_25C.spef \
			$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef

# The model check must fail on a slow model whose clock-to-output arc of
# rec_tvalid is 100 ps faster
HANDOFF_FAULT_DIR := $(HANDOFF_CHECK_DIR)/fault
handoff-check-fault: $(HANDOFF_CHECK_DIR)/block_slow.tsv $(HANDOFF_DIR)/$(TOP)_slow.lib
	mkdir -p $(HANDOFF_FAULT_DIR)
	awk '/pin\("/ { arc = /pin\("rec_tvalid"\)/ } \
		arc && /cell_(rise|fall)\(/ { table = 1 } \
		table { line = $$0; out = ""; \
			while (match(line, /[0-9]+\.[0-9]+/)) { \
				out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) - 0.1); \
				line = substr(line, RSTART + RLENGTH) } \
			$$0 = out line } \
		table && /\}/ { table = 0 } { print }' \
		$(HANDOFF_DIR)/$(TOP)_slow.lib > $(HANDOFF_FAULT_DIR)/faster_arc.lib
	@cmp -s $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_FAULT_DIR)/faster_arc.lib \
		&& { echo "FAIL: the faulty model is the same as the slow model"; exit 1; } || true
	$(call handoff_timer,handoff_ports,$(HANDOFF_FAULT_DIR)/model_slow.log,HANDOFF_CORNER=slow HANDOFF_VIEW=model \
		HANDOFF_MODEL=$(HANDOFF_FAULT_DIR)/faster_arc.lib HANDOFF_PORTS=$(HANDOFF_FAULT_DIR)/model_slow.tsv)
	@if python3 flow/handoff_compare.py models --block $(HANDOFF_CHECK_DIR)/block_slow.tsv \
		--model $(HANDOFF_FAULT_DIR)/model_slow.tsv > $(HANDOFF_FAULT_DIR)/compare.log 2>&1; then \
		echo "FAIL: the model check passed a model with a faster arc"; exit 1; \
	else \
		grep "MISS\|FAIL" $(HANDOFF_FAULT_DIR)/compare.log; echo "PASS: the model check fails on a faster arc"; \
	fi

# The constraints check must fail on hand-off constraints with 10 ps less
# setup uncertainty on clk
handoff-check-constraints-fault: $(HANDOFF_SLACK)
	rm -rf $(HANDOFF_FAULT_DIR)/constraints
	mkdir -p $(HANDOFF_FAULT_DIR)/constraints
	for file in $(TOP).v $(TOP)_slow.spef; do ln -s $(abspath $(HANDOFF_DIR))/$$file $(HANDOFF_FAULT_DIR)/constraints/$$file; done
	cp $(HANDOFF_CHECK_DIR)/slack-func-slow-project.* $(HANDOFF_FAULT_DIR)/constraints/
	sed 's/^set_clock_uncertainty -setup 0.19 \[get_clocks clk\]$$/set_clock_uncertainty -setup 0.18 [get_clocks clk]/' \
		$(HANDOFF_DIR)/$(TOP)_func.sdc > $(HANDOFF_FAULT_DIR)/constraints/$(TOP)_func.sdc
	@! cmp -s $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_FAULT_DIR)/constraints/$(TOP)_func.sdc \
		|| { echo "FAIL: the faulty constraints are the same as the hand-off's"; exit 1; }
	$(call handoff_timer,handoff_constraints,$(HANDOFF_FAULT_DIR)/constraints/slack-func-slow-handoff.log,\
		HANDOFF_DIR=$(HANDOFF_FAULT_DIR)/constraints HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_SOURCE=handoff \
		HANDOFF_SLACK=$(HANDOFF_FAULT_DIR)/constraints/slack-func-slow-handoff.tsv)
	@if python3 flow/handoff_compare.py constraints \
		--slack $(HANDOFF_FAULT_DIR)/constraints/slack-func-slow-*.tsv $(filter-out %-func-slow-handoff.tsv %-func-slow-project.tsv,$(HANDOFF_SLACK)) \
		--log $(HANDOFF_FAULT_DIR)/constraints/slack-func-slow-handoff.log > $(HANDOFF_FAULT_DIR)/constraints/compare.log 2>&1; then \
		echo "FAIL: the constraints check passed constraints with less uncertainty"; exit 1; \
	else \
		grep "MISS\|FAIL" $(HANDOFF_FAULT_DIR)/constraints/compare.log; echo "PASS: the constraints check fails on a changed uncertainty"; \
	fi
