# Mean clock arrival of the core's registers, release 2.2 beside the revision
# Each table is one corner of one database, timed as the flow's stages after
# the clock tree time it: the tree stage with the placement estimate, and
# the routed design with the hand-off's parasitics of that corner. The
# databases are read as they stand and never rebuilt. A parasitics name
# without % serves both corners.

MEASURE_CLOCK_DIR ?= $(GRADE_C_DIR)/measure_clock
MEASURE_CLOCK_RELEASE ?= $(GRADE_B_DIR)
MEASURE_CLOCK_REVISION ?= $(GRADE_C_DIR)
MEASURE_CLOCK_RELEASE_SPEF ?= $(MEASURE_CLOCK_RELEASE)/handoff/$(TOP)_%.spef
MEASURE_CLOCK_REVISION_SPEF ?= $(MEASURE_CLOCK_REVISION)/handoff/$(TOP)_%.spef
MEASURE_CLOCK_STAGES ?= cts final
MEASURE_CLOCK_CORNERS ?= slow fast
MEASURE_CLOCK_CPUS ?= 11-12
MEASURE_CLOCK_THREADS ?= 2

# Register groups
# The release's counterpart of the line entries is the window cells that
# the lines replace (0 to 14 and 21 to 35), 3,840 flops in both.
MEASURE_CLOCK_LANES := ^g_lane\[[0-9]+\]\.u_lane\.
MEASURE_CLOCK_RELEASE_ENTRIES := ^g_lane\[[0-9]+\]\.u_lane\.window\[([0-9]|1[0-4]|2[1-9]|3[0-5])\]
MEASURE_CLOCK_REVISION_ENTRIES := ^g_lane\[[0-9]+\]\.u_lane\.(lead|lag)_line\[

measure_clock_odb_cts = $(1)/route/cts.odb
measure_clock_odb_final = $(1)/layout/final.odb

# One session: $(1) design (release or revision), $(2) stage, $(3) corner
define measure_clock_session
	@folder=$(MEASURE_CLOCK_$(call measure_clock_key,$(1))); \
	odb=$(call measure_clock_odb_$(2),$(MEASURE_CLOCK_$(call measure_clock_key,$(1)))); \
	spef=$(if $(filter final,$(2)),$(subst %,$(3),$(MEASURE_CLOCK_$(call measure_clock_key,$(1))_SPEF))); \
	rm -f $(MEASURE_CLOCK_DIR)/$(1)_$(2)_$(3).txt; \
	references=$$folder/route/references_$(3).tsv; \
	test -s $$references || references=; \
	for file in $$odb $$spef; do \
		test -s $$file || { echo "$@: FAIL (missing $$file)"; exit 1; }; \
	done; \
	LAYOUT_DIR=$(MEASURE_CLOCK_DIR) LAYOUT_THREADS=$(MEASURE_CLOCK_THREADS) LAYOUT_SETTINGS= SDC_FILE=$(GRADE_SDC) \
		ODB=$$odb SPEF=$$spef CORNER=$(3) REFERENCES=$$references REPORT=$(MEASURE_CLOCK_DIR)/$(1)_$(2)_$(3).txt \
		LANE_PATTERN='$(MEASURE_CLOCK_LANES)' ENTRY_PATTERN='$(MEASURE_CLOCK_$(call measure_clock_key,$(1))_ENTRIES)' \
		taskset -c $(MEASURE_CLOCK_CPUS) $(PNR) -no_init -exit grade_c/measure_clock.tcl \
		> $(MEASURE_CLOCK_DIR)/$(1)_$(2)_$(3).log 2>&1; \
	grep "^annotation\|^measure clock" $(MEASURE_CLOCK_DIR)/$(1)_$(2)_$(3).log; \
	grep -q "^measure clock: PASS" $(MEASURE_CLOCK_DIR)/$(1)_$(2)_$(3).log \
		|| { grep "^Error\|ERROR" $(MEASURE_CLOCK_DIR)/$(1)_$(2)_$(3).log | head -n 5; \
			echo "$@: FAIL ($(1) $(2) $(3), log $(MEASURE_CLOCK_DIR)/$(1)_$(2)_$(3).log)"; exit 1; }

endef
measure_clock_key = $(if $(filter release,$(1)),RELEASE,REVISION)

.PHONY: grade-c-measure-clock
grade-c-measure-clock:
	@mkdir -p $(MEASURE_CLOCK_DIR)
	$(foreach stage,$(MEASURE_CLOCK_STAGES),$(foreach corner,$(MEASURE_CLOCK_CORNERS),\
		$(call measure_clock_session,release,$(stage),$(corner))$(call measure_clock_session,revision,$(stage),$(corner))))
	@{ echo "# clock arrival in ns, revision $(MEASURE_CLOCK_REVISION) against release $(MEASURE_CLOCK_RELEASE)"; \
		echo "# stage corner group release_registers release_mean release_min release_max revision_registers revision_mean revision_min revision_max revision_minus_release"; \
		for stage in $(MEASURE_CLOCK_STAGES); do for corner in $(MEASURE_CLOCK_CORNERS); do \
			awk -v stage=$$stage -v corner=$$corner ' \
				FNR == 1 { side++ } \
				/^#/ { next } \
				/^reference/ { $$0 = $$1 "_" $$2 " 1 " $$4 " " $$4 " " $$4 } \
				{ row[side, $$1] = $$2 " " $$3 " " $$4 " " $$5; mean[side, $$1] = $$3; if (side == 1) order[++count] = $$1 } \
				END { for (i = 1; i <= count; i++) { group = order[i]; \
					if (!((2, group) in row)) row[2, group] = "0 - - -"; \
					difference = (mean[1, group] == "-" || mean[2, group] == "-" || !((2, group) in mean)) ? "-" : \
						sprintf("%+.4f", mean[2, group] - mean[1, group]); \
					print stage, corner, group, row[1, group], row[2, group], difference } }' \
				$(MEASURE_CLOCK_DIR)/release_$${stage}_$$corner.txt $(MEASURE_CLOCK_DIR)/revision_$${stage}_$$corner.txt; \
		done; done; } > $(MEASURE_CLOCK_DIR)/summary.txt
	@cat $(MEASURE_CLOCK_DIR)/summary.txt
	@echo "$@: done ($(MEASURE_CLOCK_DIR)/summary.txt)"
