# Layout from the synthesized netlist to the routed database and its GDS

LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= 8
LAYOUT_CPUS ?= 0-7
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(SDC)
LAYOUT_OUTLINE ?= flow/outline.tcl
KLAYOUT ?= klayout

layout_env = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) OUTLINE_FILE=$(LAYOUT_OUTLINE)
layout_common = flow/setup.tcl flow/checks.tcl flow/geometry.tcl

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
handoff_session = mkdir -p $(HANDOFF_DIR) && LAYOUT_DIR=$(LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_CORNER=$(1) LAYOUT_THREADS=$(LAYOUT_THREADS) SDC_FILE=$(LAYOUT_SDC) taskset -c $(LAYOUT_CPUS) \
  $(PNR) -no_init -exit -log $(HANDOFF_DIR)/$(1).log flow/handoff.tcl
HANDOFF_COPIES := final.gds:$(TOP).gds final.v:$(TOP).v final.spef:$(TOP).spef

$(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP).lef &: flow/handoff.tcl $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(LAYOUT_SDC)
	$(call handoff_session,slow)

$(HANDOFF_DIR)/$(TOP)_fast.lib: flow/handoff.tcl $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(LAYOUT_SDC)
	$(call handoff_session,fast)

.PHONY: handoff-views
handoff-views: $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib $(HANDOFF_DIR)/$(TOP).lef \
		$(LAYOUT_DIR)/final.gds $(LAYOUT_FINAL)
	@for pair in $(HANDOFF_COPIES); do \
		cp $(LAYOUT_DIR)/$${pair%%:*} $(HANDOFF_DIR)/$${pair#*:}; \
	done
	cp $(LAYOUT_SDC) $(HANDOFF_DIR)/$(TOP).sdc
	@for report in $(BUILD)/checks/power/busy.power.txt $(BUILD)/checks/slices/slice_placement.csv; do \
		test -s $$report || { echo "handoff: FAIL (missing $$report: run make checks)"; exit 1; }; \
	done
	cp $(BUILD)/checks/slices/slice_placement.csv $(HANDOFF_DIR)/$(TOP)_slice_placement.csv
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
POWER_REPORT := $(HANDOFF_DIR)/$(TOP)_power.txt
POWER_CHECK_OUTPUTS := $(addprefix $(BUILD)/checks/power/,power.log busy.power.txt idle.power.txt)
$(POWER_REPORT): flow/power_report.py checks/idle_power.tcl $(wildcard $(POWER_CHECK_OUTPUTS))
	@mkdir -p $(@D)
	python3 flow/power_report.py --power-dir $(BUILD)/checks/power --check-script checks/idle_power.tcl \
		--corner "typical, 1.2 V, 25 C" --corner-views typ_1p20V_25C --netlist $(CHECK_NETLIST) \
		--top $(TOP) --output $@

# The manifest is written last and fails on a missing or empty view.
HANDOFF_VIEWS := $(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(TOP).sdc $(TOP)_slow.lib $(TOP)_fast.lib \
  $(TOP)_power.txt $(TOP)_antenna.txt $(TOP)_slice_placement.csv
.PHONY: handoff
handoff: handoff-views $(ANTENNA_REPORT) $(POWER_REPORT)
	python3 flow/manifest.py --dir $(HANDOFF_DIR) --layout $(LAYOUT_DIR) --target $@ \
		--output $(HANDOFF_DIR)/manifest.csv $(HANDOFF_VIEWS)
