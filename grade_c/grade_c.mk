# Release 2.3, revision C of the 170 MHz grade
# The revision's RTL is release 2.2's patched copy with the revision's
# patch on top (the lanes' windows as delay lines), applied to a copy under
# $(GRADE_C_SRC). Its model is release 2.1's, and its bench release 2.1's
# with one run added (grade_c/tb.patch). The layout starts from revision B's
# floorplan, scripts and closure stage, with the revision's own slices
# (grade_c/slices.tcl).

GRADE_C_DIR := $(BUILD)/grade_c
GRADE_C_SRC := $(GRADE_C_DIR)/src
GRADE_C_PATCHES := $(GRADE_B_PATCHES) grade_c/rtl.patch grade_c/tb.patch
GRADE_C_RTL := $(addprefix $(GRADE_C_SRC)/,$(RTL))
GRADE_C_CHECK_BENCH := $(addprefix $(GRADE_C_SRC)/,$(BENCH))
GRADE_C_BENCH := $(GRADE_C_CHECK_BENCH) $(GRADE_C_SRC)/tb/synchronizer_jitter.sv
GRADE_C_SYNTH_DIR := $(GRADE_C_DIR)/synth
GRADE_C_NETLIST := $(GRADE_C_SYNTH_DIR)/$(TOP).v

# Patched sources
$(GRADE_C_SRC)/inputs.sha256: FORCE
	$(call update_stamp,$(RTL) $(BENCH) $(GRADE_C_PATCHES),)

$(GRADE_C_SRC)/patched: $(GRADE_C_SRC)/inputs.sha256
	rm -rf $(GRADE_C_SRC)/rtl $(GRADE_C_SRC)/model $(GRADE_C_SRC)/tb
	cp -r rtl model tb $(GRADE_C_SRC)/
	@for patch in $(GRADE_C_PATCHES); do \
		patch -s -p1 -d $(GRADE_C_SRC) < $$patch || { echo "grade-c: FAIL ($$patch does not apply)"; exit 1; }; \
	done
	touch $@

.PHONY: grade-c-sources grade-c-sim grade-c-synth
grade-c-sources: $(GRADE_C_SRC)/patched

# Simulation (release 2.1's runs and the select copies' run) and synthesis
# with revision B's settings
GRADE_C_COPIES_RUN := +test=select_copies,+seed=1,$(call SIM_DEFINE,RTL_DEPOSITS)
grade-c-sim: $(GRADE_C_SRC)/patched
	$(MAKE) --no-print-directory sim RTL="$(GRADE_C_RTL)" BENCH="$(GRADE_C_BENCH)" \
		SIM_DIR=$(GRADE_C_DIR)/sim SIM_RUNS="$(foreach test,$(PING_SIM_TESTS),+test=$(test),+seed=1) $(GRADE_C_COPIES_RUN)"

grade-c-synth: $(GRADE_C_SRC)/patched
	$(MAKE) --no-print-directory synth RTL="$(GRADE_C_RTL)" SYNTH_DIR=$(GRADE_C_SYNTH_DIR) SDC=$(GRADE_SDC) \
		SYNTH_UNGATED='$(GRADE_B_UNGATED)'

# Layout
# Revision B's floorplan, stages and closure, with the revision's settings
# (grade_c/layout.tcl) and its own slice stage (grade_c/slices.tcl), which
# takes the place of the flow's. The flow's later stages are then made
# with the slice database held as it is (make -o), so the place stage is
# removed whenever the slices are placed again.
GRADE_C_ROUTE_DIR := $(GRADE_C_DIR)/route
GRADE_C_LAYOUT_DIR := $(GRADE_C_DIR)/layout
GRADE_C_SETTINGS := grade_c/layout.tcl
GRADE_C_SLICES := grade_c/slices.tcl grade_c/geometry.tcl

grade_c_layout_vars := LAYOUT_DIR=$(GRADE_C_ROUTE_DIR) LAYOUT_NETLIST=$(GRADE_C_NETLIST) \
  LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SETTINGS=$(GRADE_C_SETTINGS)
grade_c_final_vars := LAYOUT_DIR=$(GRADE_C_LAYOUT_DIR) LAYOUT_NETLIST=$(GRADE_C_NETLIST) LAYOUT_SDC=$(GRADE_SDC)
grade_c_held_slices := -o $(GRADE_C_ROUTE_DIR)/slices.odb -o $(GRADE_C_ROUTE_DIR)/slices.csv

.PHONY: grade-c-route-stages grade-c-place
grade-c-route-stages:
	$(MAKE) --no-print-directory route $(grade_c_layout_vars) $(grade_c_held_slices)

grade-c-place: $(GRADE_C_ROUTE_DIR)/slices.odb
	$(MAKE) --no-print-directory $(GRADE_C_ROUTE_DIR)/placed.def $(GRADE_C_ROUTE_DIR)/placed.png \
		$(grade_c_layout_vars) $(grade_c_held_slices)

ifeq ($(filter $(GRADE_C_ROUTE_DIR) $(GRADE_C_LAYOUT_DIR),$(LAYOUT_DIR)),)
$(GRADE_C_ROUTE_DIR)/pdn.odb: $(GRADE_C_NETLIST) $(GRADE_C_SETTINGS) flow/setup.tcl $(GRADE_SDC)
	$(MAKE) --no-print-directory $@ $(grade_c_layout_vars)

$(GRADE_C_ROUTE_DIR)/slices.odb $(GRADE_C_ROUTE_DIR)/slices.csv &: $(GRADE_C_SLICES) $(GRADE_C_SETTINGS) \
		flow/setup.tcl flow/geometry.tcl $(GRADE_C_ROUTE_DIR)/pdn.odb
	rm -f $(GRADE_C_ROUTE_DIR)/place.odb
	LAYOUT_DIR=$(GRADE_C_ROUTE_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) NETLIST=$(GRADE_C_NETLIST) SDC_FILE=$(GRADE_SDC) \
		OUTLINE_FILE=$(LAYOUT_OUTLINE) LAYOUT_SETTINGS=$(GRADE_C_SETTINGS) taskset -c $(LAYOUT_CPUS) \
		$(PNR) -no_init -exit -log $(GRADE_C_ROUTE_DIR)/slices.log grade_c/slices.tcl
endif

# Closure on the routed design, into $(GRADE_C_LAYOUT_DIR), by revision B's
# stage: the hand-off's extraction, the port budgets' reference registers
# of each corner on it, and repair at both corners with them
GRADE_C_EXTRACT_DIR := $(GRADE_C_ROUTE_DIR)/extract
GRADE_C_EXTRACTED := $(GRADE_C_EXTRACT_DIR)/extracted
GRADE_C_RECORDS := placed.def placed.v chains.txt slices.csv spares.txt global_route_overflow.txt macro_clock.txt
GRADE_C_REFERENCES := $(GRADE_C_ROUTE_DIR)/references_slow.tsv $(GRADE_C_ROUTE_DIR)/references_fast.tsv
grade_c_session = mkdir -p $(2) && LAYOUT_DIR=$(2) LAYOUT_THREADS=$(LAYOUT_THREADS) SDC_FILE=$(GRADE_SDC) \
  ROUTED_ODB=$(GRADE_C_ROUTE_DIR)/final.odb $(3) taskset -c $(LAYOUT_CPUS) \
  $(PNR) -no_init -exit -log $(2)/$(notdir $(basename $(1))).log $(1) > /dev/null \
  || { tail -n 20 $(2)/$(notdir $(basename $(1))).log; echo "grade-c: FAIL ($(1))"; exit 1; }

ifeq ($(filter $(GRADE_C_ROUTE_DIR) $(GRADE_C_LAYOUT_DIR),$(LAYOUT_DIR)),)
$(GRADE_C_EXTRACTED): $(GRADE_C_ROUTE_DIR)/final.def flow/handoff_extract.tcl
	rm -rf $(GRADE_C_EXTRACT_DIR)
	$(MAKE) --no-print-directory $(GRADE_C_EXTRACT_DIR)/$(TOP).spef LAYOUT_DIR=$(GRADE_C_ROUTE_DIR) HANDOFF_DIR=$(GRADE_C_EXTRACT_DIR) \
		-o $(GRADE_C_ROUTE_DIR)/final.def
	touch $@

$(GRADE_C_ROUTE_DIR)/references_%.tsv: grade_b/references.tcl flow/setup.tcl $(GRADE_C_ROUTE_DIR)/final.odb \
		$(GRADE_C_EXTRACTED) $(GRADE_SDC)
	$(call grade_c_session,grade_b/references.tcl,$(GRADE_C_ROUTE_DIR),LAYOUT_SETTINGS= LAYOUT_CORNERS=$* \
		REFERENCE_SPEF=$(GRADE_C_EXTRACT_DIR)/$(TOP)_$*.spef REFERENCES=$@)

GRADE_C_FINAL := $(addprefix $(GRADE_C_LAYOUT_DIR)/final,.odb .def .v .spef _slack.txt)
$(GRADE_C_FINAL) &: grade_b/closure.tcl $(layout_common) $(GRADE_C_SETTINGS) $(GRADE_C_ROUTE_DIR)/final.odb \
		$(GRADE_C_EXTRACTED) $(GRADE_C_REFERENCES) $(GRADE_SDC) $(addprefix $(GRADE_C_LAYOUT_DIR)/,$(GRADE_C_RECORDS))
	$(call grade_c_session,grade_b/closure.tcl,$(GRADE_C_LAYOUT_DIR),LAYOUT_SETTINGS=$(GRADE_C_SETTINGS) \
		PORT_REFERENCES="$(GRADE_C_ROUTE_DIR)/references_slow.tsv -max $(GRADE_C_ROUTE_DIR)/references_fast.tsv -min" \
		CLOSURE_SPEF_SLOW=$(GRADE_C_EXTRACT_DIR)/$(TOP)_slow.spef CLOSURE_SPEF_FAST=$(GRADE_C_EXTRACT_DIR)/$(TOP)_fast.spef)
	@grep "^final:" $(GRADE_C_LAYOUT_DIR)/closure.log

# Records of the placement and the tree stay those of the routed design
$(addprefix $(GRADE_C_LAYOUT_DIR)/,$(GRADE_C_RECORDS)): $(GRADE_C_LAYOUT_DIR)/%: $(GRADE_C_ROUTE_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(GRADE_C_ROUTE_DIR)/final.odb $(GRADE_C_ROUTE_DIR)/final.def \
		$(addprefix $(GRADE_C_ROUTE_DIR)/,$(filter-out slices.csv,$(GRADE_C_RECORDS))) \
		$(GRADE_C_ROUTE_DIR)/cts.odb &: $(GRADE_C_ROUTE_DIR)/slices.odb $(GRADE_C_NETLIST) $(GRADE_C_SETTINGS) \
		flow/setup.tcl $(GRADE_SDC)
	$(MAKE) --no-print-directory grade-c-route-stages
endif

.PHONY: grade-c-closure grade-c-layout grade-c-route grade-c
grade-c-closure: $(GRADE_C_FINAL) $(addprefix $(GRADE_C_LAYOUT_DIR)/,$(GRADE_C_RECORDS))

# The views below are made with the final database held as it is, so those
# older than it are removed first.
grade-c-layout: grade-c-closure
	@for view in final.gds final.png placed.png; do \
		test $(GRADE_C_LAYOUT_DIR)/$$view -nt $(GRADE_C_LAYOUT_DIR)/final.def || rm -f $(GRADE_C_LAYOUT_DIR)/$$view; \
	done
	$(MAKE) --no-print-directory $(GRADE_C_LAYOUT_DIR)/final.gds $(GRADE_C_LAYOUT_DIR)/final.png \
		$(GRADE_C_LAYOUT_DIR)/placed.png LAYOUT_DIR=$(GRADE_C_LAYOUT_DIR) \
		$(addprefix -o ,$(GRADE_C_FINAL) $(GRADE_C_LAYOUT_DIR)/placed.def)

grade-c-route: grade-c-synth
	$(MAKE) --no-print-directory grade-c-closure

grade-c: grade-c-synth
	$(MAKE) --no-print-directory grade-c-layout
include grade_c/checks_routed_clock.mk
include grade_c/checks.mk

# Equivalence of the revision's RTL with its netlist, and of that with the
# closure's netlist (GRADE_C_EQ_NETLIST), as for revision B
GRADE_C_EQ_NETLIST ?= $(GRADE_C_LAYOUT_DIR)/final.v
.PHONY: grade-c-equivalence
grade-c-equivalence: $(GRADE_C_SRC)/patched
	$(MAKE) --no-print-directory equivalence RTL="$(GRADE_C_RTL)" SYNTH_DIR=$(GRADE_C_SYNTH_DIR) SDC=$(GRADE_SDC) \
		SYNTH_UNGATED='$(GRADE_B_UNGATED)' NETLIST=$(GRADE_C_EQ_NETLIST) EQ_DIR=$(GRADE_C_DIR)/equivalence \
		EQUIVALENCE_LAYOUT_JOB=$(EQUIVALENCE_SPARE_JOB)

include grade_c/equivalence.mk
include grade_c/measure_clock.mk
include grade_c/measure.mk

# The README's picture of the revision (doc/images/revision_c.png), made
# from the routed DEF and committed
.PHONY: grade-c-picture
grade-c-picture: $(GRADE_C_LAYOUT_DIR)/final.def grade_c/picture.tcl
	PICTURE_DEF=$(GRADE_C_LAYOUT_DIR)/final.def PICTURE_PNG=doc/images/revision_c.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit -log $(GRADE_C_LAYOUT_DIR)/picture_readme.log grade_c/picture.tcl
include grade_c/line_mutants.mk
include grade_c/select_copies.mk
