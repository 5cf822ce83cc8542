# ECO 1, the obstacle alarm, on release 1.0
# The released sources stay as they are. The RTL, model and testbench of the
# ECO are these patches applied to a copy under $(ALARM_DIR)/src, and each
# stage of the release is run again on that copy by a make of its own.

ALARM_DIR := $(BUILD)/alarm
ALARM_SRC := $(ALARM_DIR)/src
ALARM_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ALARM_RTL := $(addprefix $(ALARM_SRC)/,$(RTL))
# The simulator's runs also bind in a random extra synchronizer cycle for
# alarm_order. It reaches inside the design, so the sign-off's bench list in
# eco/design.json leaves it out.
ALARM_CHECK_BENCH := $(addprefix $(ALARM_SRC)/,$(BENCH))
ALARM_BENCH := $(ALARM_CHECK_BENCH) $(ALARM_SRC)/tb/synchronizer_jitter.sv
ALARM_SIM_TESTS ?= $(SIM_TESTS) alarm alarm_order alarm_resets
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

# Logic difference against the release's synthesis
ALARM_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
ALARM_LIBERTY := $(firstword $(SLOW_LIBS))

# The release's netlist is named by its own path, since the sub-makes of the
# ECO point SYNTH_DIR at the ECO's synthesis.
ALARM_RELEASE_NETLIST := $(BUILD)/synth/$(TOP).v

$(ALARM_DIR)/patch.tcl: eco/alarm_difference.py $(ALARM_RELEASE_NETLIST) $(ALARM_NETLIST) $(LAYOUT_DIR)/final.v
	python3 eco/alarm_difference.py --old $(ALARM_RELEASE_NETLIST) --new $(ALARM_NETLIST) --routed $(LAYOUT_DIR)/final.v \
		$(addprefix --lef ,$(ALARM_LEFS)) --liberty $(ALARM_LIBERTY) \
		--output $@ --report $(ALARM_DIR)/difference.txt

# The ECO stage on the release's routed database
ALARM_FINAL := $(addprefix $(ALARM_DIR)/final,.odb .def .v .spef _slack.txt) \
  $(ALARM_DIR)/chains.txt $(ALARM_DIR)/global_route_overflow.txt
$(ALARM_FINAL) &: eco/alarm.tcl eco/alarm_procs.tcl $(layout_common) $(ALARM_DIR)/patch.tcl \
		$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(LAYOUT_DIR)/chains.txt $(ALARM_DIR)/slices.csv $(LAYOUT_SDC)
	$(layout_env) LAYOUT_DIR=$(ALARM_DIR) RELEASE_DIR=$(LAYOUT_DIR) PATCH_FILE=$(ALARM_DIR)/patch.tcl \
		taskset -c $(LAYOUT_CPUS) $(PNR) -no_init -exit -log $(ALARM_DIR)/alarm.log eco/alarm.tcl

$(ALARM_DIR)/slices.csv: $(LAYOUT_DIR)/slices.csv
	cp $< $@

$(ALARM_DIR)/final.gds: flow/gds.py $(ALARM_DIR)/final.def
	LAYOUT_DIR=$(ALARM_DIR) $(KLAYOUT) -zz -r flow/gds.py > $(ALARM_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(ALARM_DIR)/gds.log; exit 1; }

$(ALARM_DIR)/final.png: flow/picture.tcl $(ALARM_DIR)/final.def
	LAYOUT_DIR=$(ALARM_DIR) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit -log $(ALARM_DIR)/picture_final.log flow/picture.tcl

.PHONY: alarm alarm-layout
alarm: alarm-synth
	$(MAKE) --no-print-directory alarm-layout

alarm-layout: $(ALARM_FINAL) $(ALARM_DIR)/slices.csv $(ALARM_DIR)/final.gds $(ALARM_DIR)/final.png
