# Release 2.3, revision C of the 170 MHz grade
# The revision's RTL is release 2.2's patched copy with the revision's
# patch on top (the lanes' windows as delay lines), applied to a copy under
# $(GRADE_C_SRC). Its bench and model are release 2.1's, unchanged. The
# layout starts from revision B's floorplan, scripts and closure stage, with
# the revision's own slices (grade_c/slices.tcl).

GRADE_C_DIR := $(BUILD)/grade_c
GRADE_C_SRC := $(GRADE_C_DIR)/src
GRADE_C_PATCHES := $(GRADE_B_PATCHES) grade_c/rtl.patch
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

# Simulation (release 2.1's runs) and synthesis with revision B's settings
grade-c-sim: $(GRADE_C_SRC)/patched
	$(MAKE) --no-print-directory sim RTL="$(GRADE_C_RTL)" BENCH="$(GRADE_C_BENCH)" \
		SIM_DIR=$(GRADE_C_DIR)/sim SIM_TESTS="$(PING_SIM_TESTS)"

grade-c-synth: $(GRADE_C_SRC)/patched
	$(MAKE) --no-print-directory synth RTL="$(GRADE_C_RTL)" SYNTH_DIR=$(GRADE_C_SYNTH_DIR) SDC=$(GRADE_SDC) \
		SYNTH_UNGATED='$(GRADE_B_UNGATED)'
