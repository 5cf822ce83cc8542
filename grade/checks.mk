# Own checks, route gate and hand-off of the grade's layout
# Each target runs the release's rule in a make of its own, with the grade's
# folders, sources and constraints in place of the release's.

GRADE_CHECK_DIR := $(GRADE_DIR)/checks
GRADE_HANDOFF_DIR := $(GRADE_DIR)/handoff
GRADE_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_170
GRADE_PERIOD_NS := $(shell awk '$$2 == "::func_core_period" { print $$3 }' $(GRADE_SDC))

# The grade's layout is made by the release's rules, so the makes below get
# its files as old files (-o), and a check or view never rebuilds it.
GRADE_DATABASE := $(addprefix $(GRADE_LAYOUT_DIR)/,placed.def placed.v final.odb final.def final.v final.spef \
  final_slack.txt final.gds chains.txt slices.csv spares.txt global_route_overflow.txt)
grade_keep := $(addprefix -o ,$(GRADE_DATABASE))

define grade_database_present
	@for file in $(GRADE_DATABASE); do \
		test -s $$file || { echo "$@: FAIL (missing $$file: run make grade)"; exit 1; }; \
	done
endef

# Own checks
# The netlist runs take the bench without the synchronizer jitter, as for
# the ECO, and the workload runs at the grade's core period.
grade_check_vars := LAYOUT_DIR=$(GRADE_LAYOUT_DIR) CHECK_DIR=$(GRADE_CHECK_DIR) SDC=$(GRADE_SDC) \
  RTL="$(GRADE_RTL)" BENCH="$(GRADE_CHECK_BENCH)" POWER_BENCH_ARGS=+period_ns=$(GRADE_PERIOD_NS)
GRADE_CHECKS := $(addprefix grade-,$(CHECKS))
.PHONY: grade-checks $(GRADE_CHECKS) grade-check-spares grade-check-route

grade_period_present = @test -n "$(GRADE_PERIOD_NS)" || { echo "$@: FAIL (no ::func_core_period in $(GRADE_SDC))"; exit 1; }

grade-checks: $(GRADE_SRC)/patched
	$(grade_period_present)
	@failed=""; \
	$(MAKE) --no-print-directory checks $(grade_check_vars) || failed="$$failed checks"; \
	$(MAKE) --no-print-directory grade-check-spares || failed="$$failed grade-check-spares"; \
	if [ -n "$$failed" ]; then echo "grade-checks: FAIL:$$failed"; exit 1; fi; \
	echo "grade-checks: PASS"

$(GRADE_CHECKS): grade-%:
	$(grade_period_present)
	@$(MAKE) --no-print-directory $* $(grade_check_vars)

# Spare cells of the grade
SPARE_DISTANCE_MAX_UM := 150
GRADE_SPARE_DEF ?= $(GRADE_LAYOUT_DIR)/final.def

grade-check-spares:
	@mkdir -p $(GRADE_CHECK_DIR)
	@for file in $(GRADE_SPARE_DEF) $(GRADE_LAYOUT_DIR)/spares.txt $(GRADE_LAYOUT_DIR)/chains.txt; do \
		test -s $$file || { echo "$@: FAIL (missing $$file)"; exit 1; }; \
	done
	@DEF=$(GRADE_SPARE_DEF) SPARES=$(GRADE_LAYOUT_DIR)/spares.txt CHAINS=$(GRADE_LAYOUT_DIR)/chains.txt \
		LIMIT_UM=$(SPARE_DISTANCE_MAX_UM) PENDING=signoff/pending KEY=$(TOP)_170_spare_distance \
		REPORT=$(GRADE_CHECK_DIR)/spares.txt \
		$(OPENROAD) -no_init -exit checks/spare_cells.tcl > $(GRADE_CHECK_DIR)/spares.log 2>&1 \
		|| { grep "^MISS\|^FAIL\|rror" $(GRADE_CHECK_DIR)/spares.log | head -n 20; echo "$@: FAIL ($(GRADE_CHECK_DIR)/spares.log)"; exit 1; }
	@grep "^spare\|^FIGURE" $(GRADE_CHECK_DIR)/spares.log
	@echo "$@: PASS ($(GRADE_SPARE_DEF), report $(GRADE_CHECK_DIR)/spares.txt)"

# Routed slack and global-route overflow, with the grade's own pending rows
grade-check-route:
	python3 checks/route_gate.py $(GRADE_LAYOUT_DIR)/final_slack.txt $(GRADE_LAYOUT_DIR)/global_route_overflow.txt \
		signoff/pending $(TOP)_170

# Hand-off views of the grade's layout
# The folder is emptied first, because views older than the layout would
# pass as new while its files are taken as old.
grade_handoff_vars := $(grade_layout_vars) CHECK_DIR=$(GRADE_CHECK_DIR) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) \
  SIGNOFF_PARASITICS=$(GRADE_SIGNOFF_DIR)/parasitics POWER_PERIOD_NS=$(GRADE_PERIOD_NS) HANDOFF_FAST_REFERENCE=1
.PHONY: grade-handoff grade-handoff-views grade-handoff-spef-check grade-lef-check grade-antenna

grade-handoff:
	$(grade_database_present)
	$(grade_period_present)
	rm -rf $(GRADE_HANDOFF_DIR)
	$(MAKE) --no-print-directory grade-handoff-views $(grade_handoff_vars) $(grade_keep)
	$(MAKE) --no-print-directory grade-lef-check

# The release's hand-off, with the constraints comparison through the
# pending list: at the fast corner the grade's stand-alone constraints time
# hold a little below the project's, as the ECO's do, because they keep the
# reference registers that the slow corner chooses.
grade-handoff-views: handoff-views $(ANTENNA_REPORT) $(POWER_REPORT) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_DIR)/$(TOP).v \
		$(HANDOFF_CHECK_DIR)/block_slow.tsv $(HANDOFF_CHECK_DIR)/block_fast.tsv \
		$(HANDOFF_CHECK_DIR)/model_slow.tsv $(HANDOFF_CHECK_DIR)/model_fast.tsv $(HANDOFF_SLACK)
	python3 flow/handoff_compare.py models --table $(HANDOFF_CHECK_DIR)/models.rst \
		--block $(HANDOFF_CHECK_DIR)/block_slow.tsv $(HANDOFF_CHECK_DIR)/block_fast.tsv \
		--model $(HANDOFF_CHECK_DIR)/model_slow.tsv $(HANDOFF_CHECK_DIR)/model_fast.tsv
	python3 eco/handoff_pending.py --pending signoff/pending --key $(TOP)_170_handoff_hold -- \
		--table $(HANDOFF_CHECK_DIR)/constraints.rst --hold-reference fast \
		--slack $(HANDOFF_SLACK) --log $(filter %-handoff.log,$(HANDOFF_SLACK:.tsv=.log))
	python3 flow/manifest.py --dir $(HANDOFF_DIR) --layout $(LAYOUT_DIR) --target grade-handoff \
		--output $(HANDOFF_DIR)/manifest.csv $(HANDOFF_VIEWS)

grade-handoff-spef-check:
	$(grade_database_present)
	$(MAKE) --no-print-directory handoff-spef-check $(grade_handoff_vars) $(grade_keep)

# The grade keeps release 1.0's pin plan, so its abstract must have that size and those pins
grade-lef-check:
	@mkdir -p $(GRADE_HANDOFF_DIR)
	python3 eco/lef_compare.py $(RELEASE_HANDOFF_DIR)/$(TOP).lef $(GRADE_HANDOFF_DIR)/$(TOP).lef 'the grade' \
		> $(GRADE_HANDOFF_DIR)/lef_compare.log 2>&1 \
		|| { grep -v "^ok" $(GRADE_HANDOFF_DIR)/lef_compare.log | tail -n 20; exit 1; }
	@tail -n 2 $(GRADE_HANDOFF_DIR)/lef_compare.log

# Every input's block-side ratio (CAR) at most 50, with release 1.0's
# figures beside the grade's for the inputs that ECO 1 buffered and for
# those that the grade lists
GRADE_ANTENNA_INPUTS := $(ALARM_ANTENNA_INPUTS) scan_en rec_tready bf_tvalid
GRADE_ANTENNA_LIMIT := 50

grade-antenna:
	@mkdir -p $(GRADE_HANDOFF_DIR)/check
	python3 eco/antenna_inputs.py --release $(RELEASE_HANDOFF_DIR)/$(TOP)_antenna.txt \
		--eco $(GRADE_HANDOFF_DIR)/$(TOP)_antenna.txt --label grade --limit $(GRADE_ANTENNA_LIMIT) \
		--pending signoff/pending --key $(TOP)_170_input_antenna \
		--table $(GRADE_HANDOFF_DIR)/check/antenna_inputs.rst $(foreach pin,$(GRADE_ANTENNA_INPUTS),'$(pin)')
