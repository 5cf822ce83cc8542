# Measurements on a layout's databases, for the revision's plan
# MEASURE_DIR is a layout folder (release 2.0's by default, or the
# revision's build/grade_b/layout), and the results go to a folder named
# after it under build/grade_b/measure. The measurements read the layout
# as it stands and never rebuild it.

MEASURE_DIR ?= $(BUILD)/grade/layout
MEASURE_OUT ?= $(BUILD)/grade_b/measure/$(subst /,_,$(patsubst $(BUILD)/%,%,$(MEASURE_DIR)))
MEASURE_CPUS ?= 12-14
MEASURE_THREADS ?= 3
MEASURE_SDC ?= $(GRADE_SDC)
MEASURE_MOUTH_STAGES ?= global_route placed
MEASURE_COLUMN_STAGES ?= placed cts
MEASURE_POWER_STAGES ?= placed final
MEASURE_SAIF ?= $(dir $(MEASURE_DIR))checks/power/busy.saif
MEASURE_SCOPE ?= bottom_tracker_tb/dut

measure_env = LAYOUT_DIR=$(MEASURE_DIR) LAYOUT_THREADS=$(MEASURE_THREADS) SDC_FILE=$(MEASURE_SDC) \
  MEASURE_OUT=$(MEASURE_OUT) MEASURE_STAGE=$$stage

# $(1) is the target and $(2) the files it reads.
define measure_inputs
	@mkdir -p $(MEASURE_OUT)
	@for file in $(2); do \
		test -s $$file || { echo "$(1): FAIL (missing $$file)"; exit 1; }; \
	done
endef

.PHONY: grade-b-measure grade-b-measure-mouths grade-b-measure-column grade-b-measure-power
grade-b-measure: grade-b-measure-mouths grade-b-measure-column grade-b-measure-power

# Channel mouths on the global-route map
# A stage without routes is routed in the session, with the routing
# stages' capacity.
grade-b-measure-mouths:
	$(call measure_inputs,$@,$(foreach stage,$(MEASURE_MOUTH_STAGES),$(MEASURE_DIR)/$(stage).odb))
	@for stage in $(MEASURE_MOUTH_STAGES); do \
		$(measure_env) LAYOUT_CORNERS=slow taskset -c $(MEASURE_CPUS) \
		$(PNR) -no_init -exit -log $(MEASURE_OUT)/mouths_$$stage.log grade_b/measure_mouths.tcl > /dev/null \
			|| { tail -n 20 $(MEASURE_OUT)/mouths_$$stage.log; echo "$@: FAIL ($$stage)"; exit 1; }; \
		echo "$$stage:"; sed -n '/^mouth /,$$p' $(MEASURE_OUT)/mouths_$$stage.txt; \
	done
	@echo "$@: done ($(MEASURE_OUT))"

# Setup into the incoming column with the kit's edition
grade-b-measure-column:
	$(call measure_inputs,$@,$(MEASURE_SDC) $(foreach stage,$(MEASURE_COLUMN_STAGES),$(MEASURE_DIR)/$(stage).odb))
	@for stage in $(MEASURE_COLUMN_STAGES); do \
		$(measure_env) LAYOUT_CORNERS=slow taskset -c $(MEASURE_CPUS) \
		$(PNR) -no_init -exit -log $(MEASURE_OUT)/column_$$stage.log grade_b/measure_column.tcl > /dev/null \
			|| { tail -n 20 $(MEASURE_OUT)/column_$$stage.log; echo "$@: FAIL ($$stage)"; exit 1; }; \
		sed -n '1,/^all /p' $(MEASURE_OUT)/column_$$stage.txt; \
	done
	@echo "$@: done ($(MEASURE_OUT))"

# Power by group at the typical corner
# The idle power check's timer is used, since the router's power engine
# reads other figures on the same inputs.
grade-b-measure-power:
	$(call measure_inputs,$@,$(MEASURE_SDC) $(MEASURE_SAIF) $(MEASURE_DIR)/final.spef \
		$(foreach stage,$(MEASURE_POWER_STAGES),$(MEASURE_DIR)/$(stage).def))
	@for stage in $(MEASURE_POWER_STAGES); do \
		$(measure_env) MEASURE_SAIF=$(MEASURE_SAIF) MEASURE_SCOPE=$(MEASURE_SCOPE) taskset -c $(MEASURE_CPUS) \
		$(OPENROAD) -no_init -exit grade_b/measure_power.tcl > $(MEASURE_OUT)/power_$$stage.log 2>&1 \
			|| { tail -n 20 $(MEASURE_OUT)/power_$$stage.log; echo "$@: FAIL ($$stage)"; exit 1; }; \
		sed -n '1,/^standard cells/p' $(MEASURE_OUT)/power_$$stage.txt; \
	done
	@echo "$@: done ($(MEASURE_OUT))"
