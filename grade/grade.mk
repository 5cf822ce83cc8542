# Release 2.0, the 170 MHz grade of release 1.1
# The grade's RTL is release 1.1's (the released sources with ECO 1's patch)
# with the grade's retiming patch on top, applied to a copy under
# $(GRADE_SRC). Its bench and model are release 1.1's. The layout is a new
# one, by the release's flow scripts with the grade's settings.

GRADE_DIR := $(BUILD)/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch $(wildcard grade/rtl.patch)
GRADE_RTL := $(addprefix $(GRADE_SRC)/,$(RTL))
GRADE_CHECK_BENCH := $(addprefix $(GRADE_SRC)/,$(BENCH))
GRADE_BENCH := $(GRADE_CHECK_BENCH) $(GRADE_SRC)/tb/synchronizer_jitter.sv
GRADE_SDC := constraints/$(TOP)_170.sdc
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_NETLIST := $(GRADE_SYNTH_DIR)/$(TOP).v
GRADE_LAYOUT_DIR := $(GRADE_DIR)/layout
GRADE_SETTINGS := grade/layout.tcl

# Patched sources
$(GRADE_SRC)/inputs.sha256: FORCE
	$(call update_stamp,$(RTL) $(BENCH) $(GRADE_PATCHES),)

$(GRADE_SRC)/patched: $(GRADE_SRC)/inputs.sha256
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/model $(GRADE_SRC)/tb
	cp -r rtl model tb $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
		patch -s -p1 -d $(GRADE_SRC) < $$patch || { echo "grade: FAIL ($$patch does not apply)"; exit 1; }; \
	done
	touch $@

.PHONY: grade-sources grade-sim grade-synth grade-layout grade
grade-sources: $(GRADE_SRC)/patched

# Simulation and synthesis of the grade's sources
grade-sim: $(GRADE_SRC)/patched
	$(MAKE) --no-print-directory sim RTL="$(GRADE_RTL)" BENCH="$(GRADE_BENCH)" \
		SIM_DIR=$(GRADE_DIR)/sim SIM_TESTS="$(ALARM_SIM_TESTS)"

grade-synth: $(GRADE_SRC)/patched
	$(MAKE) --no-print-directory synth RTL="$(GRADE_RTL)" SYNTH_DIR=$(GRADE_SYNTH_DIR) SDC=$(GRADE_SDC)

# Layout of the grade's netlist
grade_layout_vars := LAYOUT_DIR=$(GRADE_LAYOUT_DIR) LAYOUT_NETLIST=$(GRADE_NETLIST) \
  LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SETTINGS=$(GRADE_SETTINGS)

grade-layout:
	$(MAKE) --no-print-directory layout $(grade_layout_vars)

.PHONY: grade-route
grade-route: grade-synth
	$(MAKE) --no-print-directory route $(grade_layout_vars)

grade: grade-synth
	$(MAKE) --no-print-directory grade-layout

# Trial: release 1.1's RTL synthesized at the grade's period and placed
# with the release's settings, to read the worst paths by class
GRADE_TRIAL_DIR := $(GRADE_DIR)/trial
.PHONY: grade-trial
grade-trial: $(ALARM_SRC)/patched
	$(MAKE) --no-print-directory synth RTL="$(ALARM_RTL)" SYNTH_DIR=$(GRADE_TRIAL_DIR)/synth SDC=$(GRADE_SDC)
	$(MAKE) --no-print-directory place LAYOUT_DIR=$(GRADE_TRIAL_DIR)/layout \
		LAYOUT_NETLIST=$(GRADE_TRIAL_DIR)/synth/$(TOP).v LAYOUT_SDC=$(GRADE_SDC)

# Equivalence: the grade's RTL against its netlist, and that against the
# layout's last netlist (GRADE_EQ_NETLIST, the routed one by default). The
# rule brings the netlist up to date first, so it takes the grade's
# constraints too, or it would synthesize again with release 1.0's.
GRADE_EQ_NETLIST ?= $(GRADE_LAYOUT_DIR)/final.v
.PHONY: grade-equivalence
grade-equivalence: $(GRADE_SRC)/patched
	$(MAKE) --no-print-directory equivalence RTL="$(GRADE_RTL)" SYNTH_DIR=$(GRADE_SYNTH_DIR) SDC=$(GRADE_SDC) \
		NETLIST=$(GRADE_EQ_NETLIST) EQ_DIR=$(GRADE_DIR)/equivalence \
		EQUIVALENCE_LAYOUT_JOB=$(EQUIVALENCE_SPARE_JOB)

# Own checks, route gate and hand-off views of the grade's layout
include grade/checks.mk

# Timing with the kit's own Liberty edition
# The chip times the block with the kit's edition, so the hand-off timer's
# setup and hold of both modes at both corners must be at least 0, and its
# worst slack by class is recorded beside the sign-off's.
GRADE_HANDOFF_DIR ?= $(GRADE_DIR)/handoff
GRADE_KIT_TABLES = $(wildcard $(GRADE_HANDOFF_DIR)/check/slack-*-handoff.tsv)
.PHONY: grade-kit-timing grade-kit-classes
grade-kit-timing:
	@test "$(words $(GRADE_KIT_TABLES))" = 4 || { echo "$@: FAIL (hand-off timer results missing: run make grade-handoff)"; exit 1; }
	python3 grade/kit_timing.py $(GRADE_KIT_TABLES)

# One session a corner, as the hand-off check and the sign-off time them
grade-kit-classes: $(GRADE_HANDOFF_DIR)/$(TOP)_slow.spef $(GRADE_HANDOFF_DIR)/$(TOP)_fast.spef
	mkdir -p $(GRADE_HANDOFF_DIR)/check
	for corner in slow fast; do \
		LAYOUT_DIR=$(GRADE_LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) SDC_FILE=$(GRADE_SDC) LAYOUT_CORNERS=$$corner \
		CLASS_STAGE=final CLASS_SPEF_SLOW=$(GRADE_HANDOFF_DIR)/$(TOP)_slow.spef CLASS_SPEF_FAST=$(GRADE_HANDOFF_DIR)/$(TOP)_fast.spef \
		CLASS_TABLE=$(GRADE_HANDOFF_DIR)/check/kit_endpoints_$$corner.tsv taskset -c $(LAYOUT_CPUS) \
		$(PNR) -no_init -exit -log $(GRADE_HANDOFF_DIR)/check/kit_classes_$$corner.log flow/path_classes.tcl > /dev/null || exit 1; \
	done
	cat $(GRADE_HANDOFF_DIR)/check/kit_endpoints_slow.tsv $(GRADE_HANDOFF_DIR)/check/kit_endpoints_fast.tsv \
		> $(GRADE_HANDOFF_DIR)/check/kit_endpoints.tsv
	python3 runs/closure_classes.py --table $(GRADE_HANDOFF_DIR)/check/kit_endpoints.tsv | tee $(GRADE_HANDOFF_DIR)/check/kit_classes.txt
