# Release 2.2, revision B of the 170 MHz grade
# The revision's RTL is release 2.1's (the grade's sources with ECO 2's
# patches) with the revision's patch on top, applied to a copy under
# $(GRADE_B_SRC). Its bench and model are release 2.1's, unchanged. The
# layout is a new one from release 2.0's floorplan and flow scripts, with
# the revision's settings (grade_b/layout.tcl) where they differ.

GRADE_B_DIR := $(BUILD)/grade_b
GRADE_B_SRC := $(GRADE_B_DIR)/src
GRADE_B_PATCHES := $(PING_PATCHES) grade_b/rtl.patch
GRADE_B_RTL := $(addprefix $(GRADE_B_SRC)/,$(RTL))
GRADE_B_CHECK_BENCH := $(addprefix $(GRADE_B_SRC)/,$(BENCH))
GRADE_B_BENCH := $(GRADE_B_CHECK_BENCH) $(GRADE_B_SRC)/tb/synchronizer_jitter.sv
GRADE_B_SYNTH_DIR := $(GRADE_B_DIR)/synth
GRADE_B_NETLIST := $(GRADE_B_SYNTH_DIR)/$(TOP).v
GRADE_B_ROUTE_DIR := $(GRADE_B_DIR)/route
GRADE_B_LAYOUT_DIR := $(GRADE_B_DIR)/layout
GRADE_B_SETTINGS := grade_b/layout.tcl

# Patched sources
$(GRADE_B_SRC)/inputs.sha256: FORCE
	$(call update_stamp,$(RTL) $(BENCH) $(GRADE_B_PATCHES),)

$(GRADE_B_SRC)/patched: $(GRADE_B_SRC)/inputs.sha256
	rm -rf $(GRADE_B_SRC)/rtl $(GRADE_B_SRC)/model $(GRADE_B_SRC)/tb
	cp -r rtl model tb $(GRADE_B_SRC)/
	@for patch in $(GRADE_B_PATCHES); do \
		patch -s -p1 -d $(GRADE_B_SRC) < $$patch || { echo "grade-b: FAIL ($$patch does not apply)"; exit 1; }; \
	done
	touch $@

.PHONY: grade-b-sources grade-b-sim grade-b-synth grade-b-layout grade-b grade-b-route
grade-b-sources: $(GRADE_B_SRC)/patched

# Simulation (release 2.1's runs) and synthesis with the grade's settings
grade-b-sim: $(GRADE_B_SRC)/patched
	$(MAKE) --no-print-directory sim RTL="$(GRADE_B_RTL)" BENCH="$(GRADE_B_BENCH)" \
		SIM_DIR=$(GRADE_B_DIR)/sim SIM_TESTS="$(PING_SIM_TESTS)"

# The output stage's registers get no inferred clock gate, since the skid
# buffer's enable reads rec_tready, which arrives late in the cycle and
# would then have to meet the gates ahead of their subtrees.
GRADE_B_UNGATED := u_output.*

grade-b-synth: $(GRADE_B_SRC)/patched
	$(MAKE) --no-print-directory synth RTL="$(GRADE_B_RTL)" SYNTH_DIR=$(GRADE_B_SYNTH_DIR) SDC=$(GRADE_SDC) \
		SYNTH_UNGATED='$(GRADE_B_UNGATED)'

# Layout of the revision's netlist by the release's rules, up to the
# routed design in $(GRADE_B_ROUTE_DIR)
grade_b_layout_vars := LAYOUT_DIR=$(GRADE_B_ROUTE_DIR) LAYOUT_NETLIST=$(GRADE_B_NETLIST) \
  LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SETTINGS=$(GRADE_B_SETTINGS)

# The final views in $(GRADE_B_LAYOUT_DIR), for the checks and the hand-off
grade_b_final_vars := LAYOUT_DIR=$(GRADE_B_LAYOUT_DIR) LAYOUT_NETLIST=$(GRADE_B_NETLIST) LAYOUT_SDC=$(GRADE_SDC)

grade-b-route-stages:
	$(MAKE) --no-print-directory route $(grade_b_layout_vars)

# Closure on the routed design, into $(GRADE_B_LAYOUT_DIR)
# The routed design is extracted as the hand-off extracts it, a session
# for each corner chooses the port budgets' reference registers on those
# parasitics, and the closure session repairs at both corners with them.
GRADE_B_EXTRACT_DIR := $(GRADE_B_ROUTE_DIR)/extract
GRADE_B_EXTRACTED := $(GRADE_B_EXTRACT_DIR)/extracted
GRADE_B_RECORDS := placed.def placed.v chains.txt slices.csv spares.txt global_route_overflow.txt macro_clock.txt
GRADE_B_REFERENCES := $(GRADE_B_ROUTE_DIR)/references_slow.tsv $(GRADE_B_ROUTE_DIR)/references_fast.tsv
grade_b_session = mkdir -p $(2) && LAYOUT_DIR=$(2) LAYOUT_THREADS=$(LAYOUT_THREADS) SDC_FILE=$(GRADE_SDC) \
  ROUTED_ODB=$(GRADE_B_ROUTE_DIR)/final.odb $(3) taskset -c $(LAYOUT_CPUS) \
  $(PNR) -no_init -exit -log $(2)/$(notdir $(basename $(1))).log $(1) > /dev/null \
  || { tail -n 20 $(2)/$(notdir $(basename $(1))).log; echo "grade-b: FAIL ($(1))"; exit 1; }

# The rules below name the files of both folders, which the flow's rules
# name too in the makes that run those stages, so they stand only where
# neither folder is the layout folder.
ifeq ($(filter $(GRADE_B_ROUTE_DIR) $(GRADE_B_LAYOUT_DIR),$(LAYOUT_DIR)),)
$(GRADE_B_EXTRACTED): $(GRADE_B_ROUTE_DIR)/final.def flow/handoff_extract.tcl
	rm -rf $(GRADE_B_EXTRACT_DIR)
	$(MAKE) --no-print-directory $(GRADE_B_EXTRACT_DIR)/$(TOP).spef LAYOUT_DIR=$(GRADE_B_ROUTE_DIR) HANDOFF_DIR=$(GRADE_B_EXTRACT_DIR) \
		-o $(GRADE_B_ROUTE_DIR)/final.def
	touch $@

$(GRADE_B_ROUTE_DIR)/references_%.tsv: grade_b/references.tcl flow/setup.tcl $(GRADE_B_ROUTE_DIR)/final.odb \
		$(GRADE_B_EXTRACTED) $(GRADE_SDC)
	$(call grade_b_session,grade_b/references.tcl,$(GRADE_B_ROUTE_DIR),LAYOUT_SETTINGS= LAYOUT_CORNERS=$* \
		REFERENCE_SPEF=$(GRADE_B_EXTRACT_DIR)/$(TOP)_$*.spef REFERENCES=$@)

GRADE_B_FINAL := $(addprefix $(GRADE_B_LAYOUT_DIR)/final,.odb .def .v .spef _slack.txt)
$(GRADE_B_FINAL) &: grade_b/closure.tcl $(layout_common) $(GRADE_B_SETTINGS) $(GRADE_B_ROUTE_DIR)/final.odb \
		$(GRADE_B_EXTRACTED) $(GRADE_B_REFERENCES) $(GRADE_SDC) $(addprefix $(GRADE_B_LAYOUT_DIR)/,$(GRADE_B_RECORDS))
	$(call grade_b_session,grade_b/closure.tcl,$(GRADE_B_LAYOUT_DIR),LAYOUT_SETTINGS=$(GRADE_B_SETTINGS) \
		PORT_REFERENCES="$(GRADE_B_ROUTE_DIR)/references_slow.tsv -max $(GRADE_B_ROUTE_DIR)/references_fast.tsv -min" \
		CLOSURE_SPEF_SLOW=$(GRADE_B_EXTRACT_DIR)/$(TOP)_slow.spef CLOSURE_SPEF_FAST=$(GRADE_B_EXTRACT_DIR)/$(TOP)_fast.spef)
	@grep "^final:" $(GRADE_B_LAYOUT_DIR)/closure.log

# Records of the placement and the tree stay those of the routed design
$(addprefix $(GRADE_B_LAYOUT_DIR)/,$(GRADE_B_RECORDS)): $(GRADE_B_LAYOUT_DIR)/%: $(GRADE_B_ROUTE_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(GRADE_B_ROUTE_DIR)/final.odb $(GRADE_B_ROUTE_DIR)/final.def $(addprefix $(GRADE_B_ROUTE_DIR)/,$(GRADE_B_RECORDS)) \
		$(GRADE_B_ROUTE_DIR)/cts.odb &: $(GRADE_B_NETLIST) $(GRADE_B_SETTINGS) flow/setup.tcl $(GRADE_SDC)
	$(MAKE) --no-print-directory grade-b-route-stages
endif

.PHONY: grade-b-route-stages grade-b-closure
grade-b-closure: $(GRADE_B_FINAL) $(addprefix $(GRADE_B_LAYOUT_DIR)/,$(GRADE_B_RECORDS))

grade-b-layout: grade-b-closure
	$(MAKE) --no-print-directory $(GRADE_B_LAYOUT_DIR)/final.gds $(GRADE_B_LAYOUT_DIR)/final.png \
		$(GRADE_B_LAYOUT_DIR)/placed.png LAYOUT_DIR=$(GRADE_B_LAYOUT_DIR) \
		$(addprefix -o ,$(GRADE_B_FINAL) $(GRADE_B_LAYOUT_DIR)/placed.def)

grade-b-route: grade-b-synth
	$(MAKE) --no-print-directory grade-b-closure

grade-b: grade-b-synth
	$(MAKE) --no-print-directory grade-b-layout

# Equivalence
# grade-b-equivalence: the revision's RTL against its netlist, and that
# against the closure's netlist (GRADE_B_EQ_NETLIST), as for the grade.
# grade-b-rtl-equivalence: the revision's RTL against release 2.1's patched
# RTL, by a chain of three proofs: each RTL against its synthesized
# netlist, and the two netlists against each other register by register.
# For the last, the six select copies are merged into their original in a
# copy of the revision's netlist (grade_b/merge_copies.py), which refuses a
# copy whose cell, clock, data or reset differs from the original's. Each
# proof must end in a pass; an undecided one fails.
GRADE_B_EQ_NETLIST ?= $(GRADE_B_LAYOUT_DIR)/final.v
GRADE_B_RTL_EQ_DIR := $(GRADE_B_DIR)/rtl_equivalence
.PHONY: grade-b-equivalence grade-b-rtl-equivalence
grade-b-equivalence: $(GRADE_B_SRC)/patched
	$(MAKE) --no-print-directory equivalence RTL="$(GRADE_B_RTL)" SYNTH_DIR=$(GRADE_B_SYNTH_DIR) SDC=$(GRADE_SDC) \
		SYNTH_UNGATED='$(GRADE_B_UNGATED)' NETLIST=$(GRADE_B_EQ_NETLIST) EQ_DIR=$(GRADE_B_DIR)/equivalence \
		EQUIVALENCE_LAYOUT_JOB=$(EQUIVALENCE_SPARE_JOB)

grade-b-rtl-equivalence: $(GRADE_B_SRC)/patched $(PING_SRC)/patched
	$(MAKE) --no-print-directory equivalence RTL="$(PING_RTL)" SYNTH_DIR=$(PING_SYNTH_DIR) SDC=$(GRADE_SDC) \
		NETLIST=$(PING_NETLIST) EQ_DIR=$(GRADE_B_RTL_EQ_DIR)/release
	$(MAKE) --no-print-directory equivalence RTL="$(GRADE_B_RTL)" SYNTH_DIR=$(GRADE_B_SYNTH_DIR) SDC=$(GRADE_SDC) \
		SYNTH_UNGATED='$(GRADE_B_UNGATED)' NETLIST=$(GRADE_B_NETLIST) EQ_DIR=$(GRADE_B_RTL_EQ_DIR)/revision
	rm -rf $(GRADE_B_RTL_EQ_DIR)/netlists
	mkdir -p $(GRADE_B_RTL_EQ_DIR)/netlists/in
	$(DROP_OUTPUT) $(PING_NETLIST) $(GRADE_B_RTL_EQ_DIR)/netlists/in/golden.v $(TOP) scan_out
	$(DROP_OUTPUT) $(GRADE_B_NETLIST) $(GRADE_B_RTL_EQ_DIR)/netlists/copies.v $(TOP) scan_out
	python3 grade_b/merge_copies.py $(GRADE_B_RTL_EQ_DIR)/netlists/copies.v $(GRADE_B_RTL_EQ_DIR)/netlists/in/netlist.v
	$(call prove_equal,$(GRADE_B_RTL_EQ_DIR)/netlists,$(EQUIVALENCE_REVISION_JOB),release 2.1's netlist and the revision's with its copies merged)

# Own checks, route gate, hand-off and kit timing of the revision
include grade_b/checks.mk
-include grade_b/checks_clock.mk
include grade_b/measure.mk

# The merge must refuse a copy that is loaded from another net than its
# original
.PHONY: grade-b-merge-copies-fault
grade-b-merge-copies-fault: $(GRADE_B_NETLIST)
	@mkdir -p $(GRADE_B_RTL_EQ_DIR)/fault
	awk '/rotation_copy\[2\]\[1\]\[0\]\$$_DFF_P_  \(/ { copy = 1 } \
		copy && /\.D\(/ { sub(/read_rotation\[0\]\[0\]/, "read_rotation[0][1]"); copy = 0 } { print }' \
		$(GRADE_B_NETLIST) > $(GRADE_B_RTL_EQ_DIR)/fault/copies.v
	@! cmp -s $(GRADE_B_NETLIST) $(GRADE_B_RTL_EQ_DIR)/fault/copies.v || { echo "FAIL: the fault was not planted"; exit 1; }
	@if python3 grade_b/merge_copies.py $(GRADE_B_RTL_EQ_DIR)/fault/copies.v $(GRADE_B_RTL_EQ_DIR)/fault/merged.v \
		> $(GRADE_B_RTL_EQ_DIR)/fault/merge.log 2>&1; then \
		echo "FAIL: the merge took a copy loaded from another net"; exit 1; \
	else \
		cat $(GRADE_B_RTL_EQ_DIR)/fault/merge.log; echo "PASS: the merge refuses a copy loaded from another net"; \
	fi
