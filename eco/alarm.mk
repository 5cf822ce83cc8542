# ECO 1, the obstacle alarm, on release 1.0
# The released sources stay as they are. The RTL, model and testbench of the
# ECO are these patches applied to a copy under $(ALARM_DIR)/src, and each
# stage of the release is run again on that copy by a make of its own.

ALARM_DIR := $(BUILD)/alarm
ALARM_SRC := $(ALARM_DIR)/src
ALARM_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ALARM_RTL := $(addprefix $(ALARM_SRC)/,$(RTL))
ALARM_BENCH := $(addprefix $(ALARM_SRC)/,$(BENCH))
ALARM_SIM_TESTS ?= $(SIM_TESTS)
ALARM_SYNTH_DIR := $(ALARM_DIR)/synth
ALARM_NETLIST := $(ALARM_SYNTH_DIR)/$(TOP).v

# Patched sources
$(ALARM_SRC)/inputs.sha256: FORCE
	$(call update_stamp,$(RTL) $(BENCH) $(ALARM_PATCHES),)

$(ALARM_SRC)/patched: $(ALARM_SRC)/inputs.sha256
	rm -rf $(ALARM_SRC)/rtl $(ALARM_SRC)/model $(ALARM_SRC)/tb
	cp -r rtl model tb $(ALARM_SRC)/
	@for patch in $(ALARM_PATCHES); do \
		patch -s -p1 -d $(ALARM_SRC) < $$patch || { echo "alarm: FAIL ($$patch does not apply)"; exit 1; }; \
	done
	touch $@

.PHONY: alarm-sources alarm-sim alarm-synth
alarm-sources: $(ALARM_SRC)/patched

# Simulation and synthesis of the patched sources
alarm-sim: $(ALARM_SRC)/patched
	$(MAKE) --no-print-directory sim RTL="$(ALARM_RTL)" BENCH="$(ALARM_BENCH)" \
		SIM_DIR=$(ALARM_DIR)/sim SIM_TESTS="$(ALARM_SIM_TESTS)"

alarm-synth: $(ALARM_SRC)/patched
	$(MAKE) --no-print-directory synth RTL="$(ALARM_RTL)" SYNTH_DIR=$(ALARM_SYNTH_DIR)
