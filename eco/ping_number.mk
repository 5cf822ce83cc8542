# ECO 2, the ping number in every record, on release 2.0
# Release 2.0's sources stay as they are. The ECO's RTL, model and testbench
# changes are patches on top of the grade's, applied to a copy under
# $(PING_SRC), and the patched RTL is synthesized with release 2.0's settings
# so that equivalence can compare the ECO's routed netlist with it.

PING_DIR := $(BUILD)/ping_number
PING_SRC := $(PING_DIR)/src
PING_PATCHES := $(GRADE_PATCHES) eco/ping_number_rtl.patch eco/ping_number_model.patch eco/ping_number_tb.patch
PING_RTL := $(addprefix $(PING_SRC)/,$(RTL))
# As for the grade, the simulator's runs also bind in the synchronizer jitter,
# which reaches inside the design, so eco/ping_number.json leaves it out.
PING_CHECK_BENCH := $(addprefix $(PING_SRC)/,$(BENCH))
PING_BENCH := $(PING_CHECK_BENCH) $(PING_SRC)/tb/synchronizer_jitter.sv
PING_SIM_TESTS ?= $(ALARM_SIM_TESTS) ping_wrap ping_stall ping_core_reset ping_fabric_reset \
  ping_clear ping_early_tlast ping_no_tlast
PING_SYNTH_DIR := $(PING_DIR)/synth
PING_NETLIST := $(PING_SYNTH_DIR)/$(TOP).v

# Patched sources
$(PING_SRC)/inputs.sha256: FORCE
	$(call update_stamp,$(RTL) $(BENCH) $(PING_PATCHES),)

$(PING_SRC)/patched: $(PING_SRC)/inputs.sha256
	rm -rf $(PING_SRC)/rtl $(PING_SRC)/model $(PING_SRC)/tb
	cp -r rtl model tb $(PING_SRC)/
	@for patch in $(PING_PATCHES); do \
		patch -s -p1 -d $(PING_SRC) < $$patch || { echo "ping number: FAIL ($$patch does not apply)"; exit 1; }; \
	done
	touch $@

.PHONY: ping-number-sources ping-number-sim ping-number-synth ping-number-equivalence
ping-number-sources: $(PING_SRC)/patched

# Simulation and synthesis of the patched sources
ping-number-sim: $(PING_SRC)/patched
	$(MAKE) --no-print-directory sim RTL="$(PING_RTL)" BENCH="$(PING_BENCH)" \
		SIM_DIR=$(PING_DIR)/sim SIM_TESTS="$(PING_SIM_TESTS)"

ping-number-synth: $(PING_SRC)/patched
	$(MAKE) --no-print-directory synth RTL="$(PING_RTL)" SYNTH_DIR=$(PING_SYNTH_DIR) SDC=$(GRADE_SDC)

# Equivalence: the patched RTL against its netlist, and that against the
# ECO's last netlist (PING_EQ_NETLIST). The equivalence rule also brings the
# netlist up to date, so it gets the grade's constraints too, or it would
# synthesize again with release 1.0's.
# Registers pair freely, since the spare flops have no partner. The three
# that hold the ping number take the names of the synthesized registers in
# a copy of the routed netlist, because otherwise no relation between the
# registers was found.
PING_EQ_NETLIST ?= $(PING_DIR)/equivalence_netlist.v
ping-number-equivalence: $(PING_SRC)/patched
	$(MAKE) --no-print-directory $(PING_NETLIST) RTL="$(PING_RTL)" SYNTH_DIR=$(PING_SYNTH_DIR) SDC=$(GRADE_SDC)
	python3 eco/ping_number_registers.py --netlist $(PING_DIR)/final.v --golden $(PING_NETLIST) \
		--registers $(PING_DIR)/ping_number_registers.txt --output $(PING_DIR)/equivalence_netlist.v
	$(MAKE) --no-print-directory equivalence RTL="$(PING_RTL)" SYNTH_DIR=$(PING_SYNTH_DIR) SDC=$(GRADE_SDC) \
		NETLIST=$(PING_EQ_NETLIST) EQ_DIR=$(PING_DIR)/equivalence \
		EQUIVALENCE_LAYOUT_JOB=$(EQUIVALENCE_SPARE_JOB)
