# Layout from the synthesized netlist to the placed database



LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= 8
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(SDC)
LAYOUT_OUTLINE ?= flow/outline.tcl

layout_env = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) OUTLINE_FILE=$(LAYOUT_OUTLINE)
layout_common = flow/setup.tcl flow/geometry.tcl

# Each stage reads the database of the one before
layout_stage = mkdir -p $(LAYOUT_DIR) && $(layout_env) $(PNR) -no_init -exit -log $(LAYOUT_DIR)/$(1).log flow/$(1).tcl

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

$(LAYOUT_DIR)/placed.png: flow/picture.tcl $(LAYOUT_DIR)/placed.def
	LAYOUT_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -log $(LAYOUT_DIR)/picture.log flow/picture.tcl

# The last netlist of the flow, for the equivalence check
FINAL_NETLIST := $(LAYOUT_DIR)/placed.v

.PHONY: floorplan pdn place layout-picture
floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
place: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.png
layout-picture: $(LAYOUT_DIR)/placed.png
