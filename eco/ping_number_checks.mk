# Own checks, route gate, hand-off and kit timing of ECO 2's database
# Each target runs the release's rule in a make of its own, with the ECO's
# folders, and release 2.0's sources, constraints and period.

PING_CHECK_DIR := $(PING_DIR)/checks
PING_HANDOFF_DIR := $(PING_DIR)/handoff
PING_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_ping_number

# The ECO stage writes these files, and the makes below get them as old
# files (-o), so that a check or view never remakes them.
PING_DATABASE := $(addprefix $(PING_DIR)/,final.odb final.def final.v final.spef final_slack.txt final.gds \
  chains.txt slices.csv spares.txt spares_used.txt global_route_overflow.txt)
ping_keep := $(addprefix -o ,$(PING_DATABASE))

define ping_database_present
	@for file in $(PING_DATABASE); do \
		test -s $$file || { echo "$@: FAIL (missing $$file: run make ping-number)"; exit 1; }; \
	done
endef

# Own checks
# The ECO database has no placed DEF, so the floorplan check reads the
# routed one.
ping_check_vars := LAYOUT_DIR=$(PING_DIR) CHECK_DIR=$(PING_CHECK_DIR) FLOORPLAN_DEF=$(PING_DIR)/final.def \
  SDC=$(GRADE_SDC) RTL="$(PING_RTL)" BENCH="$(PING_CHECK_BENCH)" POWER_BENCH_ARGS=+period_ns=$(GRADE_PERIOD_NS)
PING_CHECKS := $(addprefix ping-number-,$(CHECKS))
.PHONY: ping-number-checks $(PING_CHECKS) ping-number-check-spares ping-number-check-route

ping-number-checks: $(PING_SRC)/patched
	$(grade_period_present)
	@failed=""; \
	$(MAKE) --no-print-directory checks $(ping_check_vars) $(ping_keep) || failed="$$failed checks"; \
	$(MAKE) --no-print-directory ping-number-check-spares || failed="$$failed ping-number-check-spares"; \
	if [ -n "$$failed" ]; then echo "ping-number-checks: FAIL:$$failed"; exit 1; fi; \
	echo "ping-number-checks: PASS"

$(PING_CHECKS): ping-number-%:
	$(grade_period_present)
	@$(MAKE) --no-print-directory $* $(ping_check_vars) $(ping_keep)

# Spare cells: the used ones held to their connections, the rest to their
# ties, and every cell within reach of a group whose flop and multiplexer
# are free
PING_SPARE_DEF ?= $(PING_DIR)/final.def

ping-number-check-spares:
	@mkdir -p $(PING_CHECK_DIR)
	@for file in $(PING_SPARE_DEF) $(PING_DIR)/spares.txt $(PING_DIR)/chains.txt $(PING_DIR)/spares_used.txt; do \
		test -s $$file || { echo "$@: FAIL (missing $$file)"; exit 1; }; \
	done
	@DEF=$(PING_SPARE_DEF) SPARES=$(PING_DIR)/spares.txt CHAINS=$(PING_DIR)/chains.txt USED=$(PING_DIR)/spares_used.txt \
		LIMIT_UM=$(PING_SPARE_REACH_UM) PENDING=signoff/pending KEY=$(TOP)_ping_number_spare_distance \
		REPORT=$(PING_CHECK_DIR)/spares.txt \
		$(OPENROAD) -no_init -exit checks/spare_cells.tcl > $(PING_CHECK_DIR)/spares.log 2>&1 \
		|| { grep "^MISS\|^FAIL\|rror" $(PING_CHECK_DIR)/spares.log | head -n 20; echo "$@: FAIL ($(PING_CHECK_DIR)/spares.log)"; exit 1; }
	@grep "^spare\|^FIGURE" $(PING_CHECK_DIR)/spares.log
	@echo "$@: PASS ($(PING_SPARE_DEF), report $(PING_CHECK_DIR)/spares.txt)"

# Routed slack and global-route overflow, with the ECO's own pending rows
ping-number-check-route:
	python3 checks/route_gate.py $(PING_DIR)/final_slack.txt $(PING_DIR)/global_route_overflow.txt \
		signoff/pending $(TOP)_ping_number

# Hand-off views
# The folder is emptied first, because views older than the ECO database
# would pass as new while its files are taken as old.
ping_handoff_vars := LAYOUT_DIR=$(PING_DIR) LAYOUT_SDC=$(GRADE_SDC) CHECK_DIR=$(PING_CHECK_DIR) \
  HANDOFF_DIR=$(PING_HANDOFF_DIR) SIGNOFF_PARASITICS=$(PING_SIGNOFF_DIR)/parasitics \
  POWER_PERIOD_NS=$(GRADE_PERIOD_NS) HANDOFF_FAST_REFERENCE=1
.PHONY: ping-number-handoff ping-number-handoff-views ping-number-handoff-spef-check ping-number-lef-check \
  ping-number-antenna ping-number-kit-timing ping-number-kit-classes

ping-number-handoff:
	$(ping_database_present)
	$(grade_period_present)
	rm -rf $(PING_HANDOFF_DIR)
	$(MAKE) --no-print-directory ping-number-handoff-views $(ping_handoff_vars) $(ping_keep)
	$(MAKE) --no-print-directory ping-number-lef-check

ping-number-handoff-views: handoff-views $(ANTENNA_REPORT) $(POWER_REPORT) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_DIR)/$(TOP).v \
		$(HANDOFF_CHECK_DIR)/block_slow.tsv $(HANDOFF_CHECK_DIR)/block_fast.tsv \
		$(HANDOFF_CHECK_DIR)/model_slow.tsv $(HANDOFF_CHECK_DIR)/model_fast.tsv $(HANDOFF_SLACK)
	python3 flow/handoff_compare.py models --table $(HANDOFF_CHECK_DIR)/models.rst \
		--block $(HANDOFF_CHECK_DIR)/block_slow.tsv $(HANDOFF_CHECK_DIR)/block_fast.tsv \
		--model $(HANDOFF_CHECK_DIR)/model_slow.tsv $(HANDOFF_CHECK_DIR)/model_fast.tsv
	python3 eco/handoff_pending.py --pending signoff/pending --key $(TOP)_ping_number_handoff_hold -- \
		--table $(HANDOFF_CHECK_DIR)/constraints.rst --hold-reference fast \
		--slack $(HANDOFF_SLACK) --log $(filter %-handoff.log,$(HANDOFF_SLACK:.tsv=.log))
	python3 flow/manifest.py --dir $(HANDOFF_DIR) --layout $(LAYOUT_DIR) --target ping-number-handoff \
		--output $(HANDOFF_DIR)/manifest.csv $(HANDOFF_VIEWS)

ping-number-handoff-spef-check:
	$(ping_database_present)
	$(MAKE) --no-print-directory handoff-spef-check $(ping_handoff_vars) $(ping_keep)

# The ECO keeps release 2.0's pins, so its abstract must have that size and those pins
ping-number-lef-check:
	@mkdir -p $(PING_HANDOFF_DIR)
	python3 eco/lef_compare.py $(GRADE_HANDOFF_DIR)/$(TOP).lef $(PING_HANDOFF_DIR)/$(TOP).lef 'ECO 2' 'release 2.0' \
		> $(PING_HANDOFF_DIR)/lef_compare.log 2>&1 \
		|| { grep -v "^ok" $(PING_HANDOFF_DIR)/lef_compare.log | tail -n 20; exit 1; }
	@tail -n 2 $(PING_HANDOFF_DIR)/lef_compare.log

# Every input's block-side ratio at most 50, beside release 2.0's figures
ping-number-antenna:
	@mkdir -p $(PING_HANDOFF_DIR)/check
	python3 eco/antenna_inputs.py --release $(GRADE_HANDOFF_DIR)/$(TOP)_antenna.txt \
		--eco $(PING_HANDOFF_DIR)/$(TOP)_antenna.txt --limit $(GRADE_ANTENNA_LIMIT) \
		--pending signoff/pending --key $(TOP)_ping_number_input_antenna \
		--table $(PING_HANDOFF_DIR)/check/antenna_inputs.rst $(foreach pin,$(GRADE_ANTENNA_INPUTS),'$(pin)')

# Timing with the kit's own Liberty edition, by class beside release 2.0's
ping-number-kit-timing:
	$(MAKE) --no-print-directory grade-kit-timing GRADE_HANDOFF_DIR=$(PING_HANDOFF_DIR)

ping-number-kit-classes:
	$(MAKE) --no-print-directory grade-kit-classes GRADE_HANDOFF_DIR=$(PING_HANDOFF_DIR) GRADE_LAYOUT_DIR=$(PING_DIR)
