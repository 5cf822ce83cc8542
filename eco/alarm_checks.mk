# Own checks, route gate, equivalence and hand-off of the ECO database
# Each target runs the release's rule in a make of its own, with the ECO's
# folders in place of the release's.

ALARM_CHECK_DIR := $(ALARM_DIR)/checks
ALARM_HANDOFF_DIR := $(ALARM_DIR)/handoff
ALARM_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_alarm
RELEASE_HANDOFF_DIR := $(BUILD)/handoff

# The ECO stage writes these files. The release's layout rules name the same
# files once LAYOUT_DIR points at the ECO, so the makes below get them as old
# files (-o), which are never remade.
ALARM_DATABASE := $(addprefix $(ALARM_DIR)/,final.odb final.def final.v final.spef final_slack.txt \
  final.gds chains.txt slices.csv global_route_overflow.txt)
alarm_keep := $(addprefix -o ,$(ALARM_DATABASE))

define alarm_database_present
	@for file in $(ALARM_DATABASE); do \
		test -s $$file || { echo "$@: FAIL (missing $$file: run make alarm)"; exit 1; }; \
	done
endef

# Own checks
# The ECO database has no placed DEF of its own, so the floorplan check
# reads the routed one. The checks' netlist runs take the bench without the
# synchronizer jitter, which reaches into the RTL's hierarchy that the flat
# netlist does not have (with it, the netlist run does not compile).
alarm_check_vars := LAYOUT_DIR=$(ALARM_DIR) CHECK_DIR=$(ALARM_CHECK_DIR) FLOORPLAN_DEF=$(ALARM_DIR)/final.def \
  RTL="$(ALARM_RTL)" BENCH="$(ALARM_CHECK_BENCH)"
ALARM_CHECKS := $(addprefix alarm-,$(CHECKS))
.PHONY: alarm-checks $(ALARM_CHECKS) alarm-check-route

alarm-checks: $(ALARM_SRC)/patched
	$(MAKE) --no-print-directory checks $(alarm_check_vars)

$(ALARM_CHECKS): alarm-%:
	@$(MAKE) --no-print-directory $* $(alarm_check_vars)

# Routed slack and global-route overflow, with the ECO's own pending rows for slack
alarm-check-route:
	python3 checks/route_gate.py $(ALARM_DIR)/final_slack.txt $(ALARM_DIR)/global_route_overflow.txt \
		signoff/pending $(TOP)_alarm

# Equivalence: the patched RTL against its netlist, and that against the ECO's
.PHONY: alarm-equivalence
alarm-equivalence: $(ALARM_SRC)/patched
	$(MAKE) --no-print-directory equivalence RTL="$(ALARM_RTL)" SYNTH_DIR=$(ALARM_SYNTH_DIR) \
		NETLIST=$(ALARM_DIR)/final.v EQ_DIR=$(ALARM_DIR)/equivalence $(alarm_keep)

# Hand-off views of the ECO database
# The folder is emptied first, because views older than the ECO database
# would pass as new while its files are taken as old.
alarm_handoff_vars := LAYOUT_DIR=$(ALARM_DIR) CHECK_DIR=$(ALARM_CHECK_DIR) HANDOFF_DIR=$(ALARM_HANDOFF_DIR) \
  SIGNOFF_PARASITICS=$(ALARM_SIGNOFF_DIR)/parasitics
.PHONY: alarm-handoff alarm-handoff-spef-check alarm-lef-check alarm-antenna

alarm-handoff:
	$(alarm_database_present)
	rm -rf $(ALARM_HANDOFF_DIR)
	$(MAKE) --no-print-directory alarm-handoff-views $(alarm_handoff_vars) $(alarm_keep)
	$(MAKE) --no-print-directory alarm-lef-check

# The release's hand-off, with the constraints comparison through the
# pending list: at the fast corner the ECO's stand-alone constraints time
# hold a little below the project's, which choose other reference
# registers there. The release's own targets make every view.
.PHONY: alarm-handoff-views
alarm-handoff-views: handoff-views $(ANTENNA_REPORT) $(POWER_REPORT) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_DIR)/$(TOP).v \
		$(HANDOFF_CHECK_DIR)/block_slow.tsv $(HANDOFF_CHECK_DIR)/block_fast.tsv \
		$(HANDOFF_CHECK_DIR)/model_slow.tsv $(HANDOFF_CHECK_DIR)/model_fast.tsv $(HANDOFF_SLACK)
	python3 flow/handoff_compare.py models --table $(HANDOFF_CHECK_DIR)/models.rst \
		--block $(HANDOFF_CHECK_DIR)/block_slow.tsv $(HANDOFF_CHECK_DIR)/block_fast.tsv \
		--model $(HANDOFF_CHECK_DIR)/model_slow.tsv $(HANDOFF_CHECK_DIR)/model_fast.tsv
	python3 eco/handoff_pending.py --pending signoff/pending --key alarm_handoff_hold -- \
		--table $(HANDOFF_CHECK_DIR)/constraints.rst \
		--slack $(HANDOFF_SLACK) --log $(filter %-handoff.log,$(HANDOFF_SLACK:.tsv=.log))
	python3 flow/manifest.py --dir $(HANDOFF_DIR) --layout $(LAYOUT_DIR) --target alarm-handoff \
		--output $(HANDOFF_DIR)/manifest.csv $(HANDOFF_VIEWS)

alarm-handoff-spef-check:
	$(alarm_database_present)
	$(MAKE) --no-print-directory handoff-spef-check $(alarm_handoff_vars) $(alarm_keep)

# The chip keeps release 1.0's pin plan, so the ECO's abstract must have
# its size and pins.
alarm-lef-check:
	@mkdir -p $(ALARM_HANDOFF_DIR)
	python3 eco/lef_compare.py $(RELEASE_HANDOFF_DIR)/$(TOP).lef $(ALARM_HANDOFF_DIR)/$(TOP).lef \
		> $(ALARM_HANDOFF_DIR)/lef_compare.log 2>&1 \
		|| { grep -v "^ok" $(ALARM_HANDOFF_DIR)/lef_compare.log | tail -n 20; exit 1; }
	@tail -n 2 $(ALARM_HANDOFF_DIR)/lef_compare.log

# Antenna figures of the inputs that the ECO buffers at their pins, and every
# input's ratio held to a quarter of the kit's cumulative limit of 200
ALARM_ANTENNA_INPUTS := scan_mode scan_in[12] scan_in[13] scan_in[14] hresetn rst_n
ALARM_ANTENNA_LIMIT := 50

alarm-antenna:
	@mkdir -p $(ALARM_HANDOFF_DIR)/check
	python3 eco/antenna_inputs.py --release $(RELEASE_HANDOFF_DIR)/$(TOP)_antenna.txt \
		--eco $(ALARM_HANDOFF_DIR)/$(TOP)_antenna.txt --limit $(ALARM_ANTENNA_LIMIT) --pending signoff/pending \
		--table $(ALARM_HANDOFF_DIR)/check/antenna_inputs.rst $(foreach pin,$(ALARM_ANTENNA_INPUTS),'$(pin)')

# The listed hold difference must not cover a larger one, nor a missing row
.PHONY: alarm-handoff-pending-fault
alarm-handoff-pending-fault:
	@mkdir -p $(ALARM_HANDOFF_DIR)/check/fault
	sed 's/^\(alarm_handoff_hold  *\)[0-9.]* ps/\10.5 ps/' signoff/pending > $(ALARM_HANDOFF_DIR)/check/fault/pending
	@! cmp -s signoff/pending $(ALARM_HANDOFF_DIR)/check/fault/pending \
		|| { echo "FAIL: the faulty pending list is the same as the project's"; exit 1; }
	@if python3 eco/handoff_pending.py --pending $(ALARM_HANDOFF_DIR)/check/fault/pending --key alarm_handoff_hold -- \
		--slack $(wildcard $(ALARM_HANDOFF_DIR)/check/slack-*.tsv) --log $(wildcard $(ALARM_HANDOFF_DIR)/check/slack-*-handoff.log) \
		> $(ALARM_HANDOFF_DIR)/check/fault/pending.log 2>&1; then \
		echo "FAIL: the hand-off comparison passed a hold difference over its row"; exit 1; \
	else \
		tail -n 1 $(ALARM_HANDOFF_DIR)/check/fault/pending.log; echo "PASS: the hand-off comparison fails on a difference over its row"; \
	fi
