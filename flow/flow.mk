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

.PHONY: handoff
handoff: $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib $(HANDOFF_DIR)/$(TOP).lef \
		$(LAYOUT_DIR)/final.gds $(LAYOUT_FINAL)
	@for pair in $(HANDOFF_COPIES); do \
		cp $(LAYOUT_DIR)/$${pair%%:*} $(HANDOFF_DIR)/$${pair#*:}; \
	done
	cp $(LAYOUT_SDC) $(HANDOFF_DIR)/$(TOP).sdc
	@for report in $(BUILD)/checks/power/busy.power.txt $(BUILD)/checks/slices/slice_placement.csv; do \
		test -s $$report || { echo "handoff: FAIL (missing $$report: run make checks)"; exit 1; }; \
	done
	cp $(BUILD)/checks/power/busy.power.txt $(HANDOFF_DIR)/$(TOP)_power.txt
	cp $(BUILD)/checks/slices/slice_placement.csv $(HANDOFF_DIR)/$(TOP)_slice_placement.csv
	@ls $(HANDOFF_DIR)
