# Own checks, route gate, hand-off and kit timing of the revision's layout
# Each target runs the release's rule in a make of its own, with the
# revision's folders and sources, and the grade's constraints and period.

GRADE_C_CHECK_DIR := $(GRADE_C_DIR)/checks
GRADE_C_HANDOFF_DIR := $(GRADE_C_DIR)/handoff
GRADE_C_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_170c

# The revision's layout is made by the release's rules, so the makes below
# get its files as old files (-o), and a check or view never rebuilds it.
GRADE_C_DATABASE := $(addprefix $(GRADE_C_LAYOUT_DIR)/,placed.def placed.v final.odb final.def final.v final.spef \
  final_slack.txt final.gds chains.txt slices.csv spares.txt global_route_overflow.txt)
grade_c_keep := $(addprefix -o ,$(GRADE_C_DATABASE))

define grade_c_database_present
	@for file in $(GRADE_C_DATABASE); do \
		test -s $$file || { echo "$@: FAIL (missing $$file: run make grade-c)"; exit 1; }; \
	done
endef

# Own checks
# The netlist runs take release 2.1's bench without the synchronizer
# jitter, and the workload runs at the grade's core period.
grade_c_check_vars := LAYOUT_DIR=$(GRADE_C_LAYOUT_DIR) CHECK_DIR=$(GRADE_C_CHECK_DIR) SDC=$(GRADE_SDC) \
  RTL="$(GRADE_C_RTL)" BENCH="$(GRADE_C_CHECK_BENCH)" POWER_BENCH_ARGS=+period_ns=$(GRADE_PERIOD_NS)
GRADE_C_CHECKS := $(addprefix grade-c-,$(CHECKS))
.PHONY: grade-c-checks $(GRADE_C_CHECKS) grade-c-check-spares grade-c-check-route

grade-c-checks: $(GRADE_C_SRC)/patched
	$(grade_period_present)
	@failed=""; \
	$(MAKE) --no-print-directory checks $(grade_c_check_vars) || failed="$$failed checks"; \
	$(MAKE) --no-print-directory grade-c-check-spares || failed="$$failed grade-c-check-spares"; \
	if [ -n "$$failed" ]; then echo "grade-c-checks: FAIL:$$failed"; exit 1; fi; \
	echo "grade-c-checks: PASS"

$(GRADE_C_CHECKS): grade-c-%:
	$(grade_period_present)
	@$(MAKE) --no-print-directory $* $(grade_c_check_vars)

# Spare cells
# No change uses a spare yet, so every group must be free and tied. The
# count is held to the plan here, since the check only compares the DEF
# with the layout's own record of its groups.
GRADE_C_SPARE_GROUPS := 130
GRADE_C_SPARE_DEF ?= $(GRADE_C_LAYOUT_DIR)/final.def

grade-c-check-spares:
	@mkdir -p $(GRADE_C_CHECK_DIR)
	@for file in $(GRADE_C_SPARE_DEF) $(GRADE_C_LAYOUT_DIR)/spares.txt $(GRADE_C_LAYOUT_DIR)/chains.txt; do \
		test -s $$file || { echo "$@: FAIL (missing $$file)"; exit 1; }; \
	done
	@DEF=$(GRADE_C_SPARE_DEF) SPARES=$(GRADE_C_LAYOUT_DIR)/spares.txt CHAINS=$(GRADE_C_LAYOUT_DIR)/chains.txt \
		LIMIT_UM=$(SPARE_DISTANCE_MAX_UM) PENDING=signoff/pending KEY=$(TOP)_170c_spare_distance \
		REPORT=$(GRADE_C_CHECK_DIR)/spares.txt \
		$(OPENROAD) -no_init -exit checks/spare_cells.tcl > $(GRADE_C_CHECK_DIR)/spares.log 2>&1 \
		|| { grep "^MISS\|^FAIL\|rror" $(GRADE_C_CHECK_DIR)/spares.log | head -n 20; echo "$@: FAIL ($(GRADE_C_CHECK_DIR)/spares.log)"; exit 1; }
	@grep "^spare\|^FIGURE" $(GRADE_C_CHECK_DIR)/spares.log
	@groups=$$(awk '$$1 == "FIGURE" && $$2 == "spare_groups" { print $$3 }' $(GRADE_C_CHECK_DIR)/spares.log); \
	test "$$groups" = "$(GRADE_C_SPARE_GROUPS)" \
		|| { echo "$@: FAIL ($${groups:-no} spare groups in $(GRADE_C_SPARE_DEF), $(GRADE_C_SPARE_GROUPS) planned)"; exit 1; }
	@echo "$@: PASS ($(GRADE_C_SPARE_DEF), $(GRADE_C_SPARE_GROUPS) free groups, report $(GRADE_C_CHECK_DIR)/spares.txt)"

# Routed slack and global-route overflow, with the revision's own pending rows
grade-c-check-route:
	python3 checks/route_gate.py $(GRADE_C_LAYOUT_DIR)/final_slack.txt $(GRADE_C_LAYOUT_DIR)/global_route_overflow.txt \
		signoff/pending $(TOP)_170c

# Hand-off views
# The folder is emptied first, because views older than the layout would
# pass as new while its files are taken as old.
grade_c_handoff_vars := $(grade_c_final_vars) CHECK_DIR=$(GRADE_C_CHECK_DIR) HANDOFF_DIR=$(GRADE_C_HANDOFF_DIR) \
  SIGNOFF_PARASITICS=$(GRADE_C_SIGNOFF_DIR)/parasitics POWER_PERIOD_NS=$(GRADE_PERIOD_NS) HANDOFF_FAST_REFERENCE=1
.PHONY: grade-c-handoff grade-c-handoff-views grade-c-handoff-spef-check grade-c-lef-check grade-c-antenna \
  grade-c-kit-timing grade-c-kit-classes

grade-c-handoff:
	$(grade_c_database_present)
	$(grade_period_present)
	rm -rf $(GRADE_C_HANDOFF_DIR)
	$(MAKE) --no-print-directory grade-c-handoff-views $(grade_c_handoff_vars) $(grade_c_keep)
	$(MAKE) --no-print-directory grade-c-lef-check

# The release's hand-off, with the constraints comparison through the
# pending list, as for the grade
grade-c-handoff-views: handoff-views $(ANTENNA_REPORT) $(POWER_REPORT) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_DIR)/$(TOP).v \
		$(HANDOFF_CHECK_DIR)/block_slow.tsv $(HANDOFF_CHECK_DIR)/block_fast.tsv \
		$(HANDOFF_CHECK_DIR)/model_slow.tsv $(HANDOFF_CHECK_DIR)/model_fast.tsv $(HANDOFF_SLACK)
	python3 flow/handoff_compare.py models --table $(HANDOFF_CHECK_DIR)/models.rst \
		--block $(HANDOFF_CHECK_DIR)/block_slow.tsv $(HANDOFF_CHECK_DIR)/block_fast.tsv \
		--model $(HANDOFF_CHECK_DIR)/model_slow.tsv $(HANDOFF_CHECK_DIR)/model_fast.tsv
	python3 eco/handoff_pending.py --pending signoff/pending --key $(TOP)_170c_handoff_hold -- \
		--table $(HANDOFF_CHECK_DIR)/constraints.rst --hold-reference fast \
		--slack $(HANDOFF_SLACK) --log $(filter %-handoff.log,$(HANDOFF_SLACK:.tsv=.log))
	python3 flow/manifest.py --dir $(HANDOFF_DIR) --layout $(LAYOUT_DIR) --target grade-c-handoff \
		--output $(HANDOFF_DIR)/manifest.csv $(HANDOFF_VIEWS)

grade-c-handoff-spef-check:
	$(grade_c_database_present)
	$(MAKE) --no-print-directory handoff-spef-check $(grade_c_handoff_vars) $(grade_c_keep)

# The revision drops in where release 2.2 sits, so its abstract must have
# that size and those pins
grade-c-lef-check:
	@mkdir -p $(GRADE_C_HANDOFF_DIR)
	python3 eco/lef_compare.py $(GRADE_B_HANDOFF_DIR)/$(TOP).lef $(GRADE_C_HANDOFF_DIR)/$(TOP).lef 'the revision' 'release 2.2' \
		> $(GRADE_C_HANDOFF_DIR)/lef_compare.log 2>&1 \
		|| { grep -v "^ok" $(GRADE_C_HANDOFF_DIR)/lef_compare.log | tail -n 20; exit 1; }
	@tail -n 2 $(GRADE_C_HANDOFF_DIR)/lef_compare.log

# Every input's block-side ratio at most 50, beside release 2.2's figures
grade-c-antenna:
	@mkdir -p $(GRADE_C_HANDOFF_DIR)/check
	python3 eco/antenna_inputs.py --release $(GRADE_B_HANDOFF_DIR)/$(TOP)_antenna.txt \
		--eco $(GRADE_C_HANDOFF_DIR)/$(TOP)_antenna.txt --label revision --limit $(GRADE_ANTENNA_LIMIT) \
		--pending signoff/pending --key $(TOP)_170c_input_antenna \
		--table $(GRADE_C_HANDOFF_DIR)/check/antenna_inputs.rst $(foreach pin,$(GRADE_ANTENNA_INPUTS),'$(pin)')

# Timing with the kit's own Liberty edition
# The chip's margins: setup at slow at least 0.100 ns, hold at fast at
# least 0.050 ns, in both modes
GRADE_C_KIT_TABLES = $(wildcard $(GRADE_C_HANDOFF_DIR)/check/slack-*-handoff.tsv)
grade-c-kit-timing:
	@test "$(words $(GRADE_C_KIT_TABLES))" = 4 || { echo "$@: FAIL (hand-off timer results missing: run make grade-c-handoff)"; exit 1; }
	python3 grade/kit_timing.py --setup-bar 0.100 --hold-bar 0.050 $(GRADE_C_KIT_TABLES)

grade-c-kit-classes:
	$(MAKE) --no-print-directory $(GRADE_C_HANDOFF_DIR)/$(TOP).spef $(grade_c_handoff_vars) $(grade_c_keep)
	$(MAKE) --no-print-directory grade-kit-classes GRADE_HANDOFF_DIR=$(GRADE_C_HANDOFF_DIR) GRADE_LAYOUT_DIR=$(GRADE_C_LAYOUT_DIR)

# Early clock of the macros after the clock tree, by revision B's check
.PHONY: grade-c-check-macro-clock
grade-c-check-macro-clock:
	@$(MAKE) --no-print-directory grade-b-check-macro-clock MACRO_CLOCK_ODB=$(GRADE_C_ROUTE_DIR)/cts.odb \
		MACRO_CLOCK_DIR=$(GRADE_C_CHECK_DIR)

# The same fault planted in the revision's tree-stage database, for the
# sign-off's fault step, which works on a copy of the build
.PHONY: grade-c-plant-macro-clock-fault
grade-c-plant-macro-clock-fault:
	@$(MAKE) --no-print-directory grade-b-plant-macro-clock-fault MACRO_CLOCK_ODB=$(GRADE_C_ROUTE_DIR)/cts.odb \
		MACRO_CLOCK_DIR=$(GRADE_C_CHECK_DIR)
