# Mutants of the revision's changed code
# The sign-off's draw picks its mutants by itself and held none in the
# index or the entry gates, so each mutant listed in
# grade_c/line_mutants.txt is planted by sed in a copy of the patched
# sources, and release 2.1's bench must fail on it in one of the listed
# runs. A sed that changes nothing fails the target, and so does a mutant
# that every run passes; such a survivor is named.
GRADE_C_MUTANT_DIR ?= $(GRADE_C_DIR)/line_mutants
GRADE_C_MUTANT_LIST ?= grade_c/line_mutants.txt

.PHONY: grade-c-line-mutants grade-c-line-mutants-fault
grade-c-line-mutants: $(GRADE_C_SRC)/patched $(GRADE_C_MUTANT_LIST)
	@rm -rf $(GRADE_C_MUTANT_DIR)
	@mkdir -p $(GRADE_C_MUTANT_DIR)
	@survivors=""; count=0; \
	while IFS='@' read -r name line expression runs; do \
		case "$$name" in ''|'#'*) continue ;; esac; \
		count=$$((count + 1)); \
		copy=$(GRADE_C_MUTANT_DIR)/$$name; \
		mkdir -p $$copy && cp -r $(GRADE_C_SRC)/rtl $(GRADE_C_SRC)/model $(GRADE_C_SRC)/tb $$copy/; \
		sed -i "$${line}$${expression}" $$copy/rtl/cfar_lane.sv; \
		if cmp -s $$copy/rtl/cfar_lane.sv $(GRADE_C_SRC)/rtl/cfar_lane.sv; then \
			echo "grade-c-line-mutants: FAIL ($$name was not planted at line $$line)"; exit 1; \
		fi; \
		if $(MAKE) --no-print-directory sim RTL="$(addprefix $$copy/,$(RTL))" BENCH="$(addprefix $$copy/,$(BENCH))" \
			SIM_DIR=$$copy/sim SIM_TESTS="$$runs" > $$copy/sim.log 2>&1; then \
			echo "survived $$name (runs: $$runs)"; survivors="$$survivors $$name"; \
		else \
			echo "killed   $$name ($$(grep -m1 '^FAIL' $$copy/sim.log))"; \
		fi; \
	done < $(GRADE_C_MUTANT_LIST); \
	if [ -n "$$survivors" ]; then echo "grade-c-line-mutants: FAIL (survivors:$$survivors)"; exit 1; fi; \
	echo "grade-c-line-mutants: PASS ($$count mutants killed)"

# The target must fail on a mutant that changes no behaviour, here the
# comment above the index
grade-c-line-mutants-fault: $(GRADE_C_SRC)/patched
	@mkdir -p $(GRADE_C_DIR)/line_mutants_fault
	@printf '%s\n' 'comment_only@61@s/One-hot index, stepped on each advance/One-hot index/@workload' \
		> $(GRADE_C_DIR)/line_mutants_fault/list.txt
	@if $(MAKE) --no-print-directory grade-c-line-mutants GRADE_C_MUTANT_LIST=$(GRADE_C_DIR)/line_mutants_fault/list.txt \
		GRADE_C_MUTANT_DIR=$(GRADE_C_DIR)/line_mutants_fault/run > $(GRADE_C_DIR)/line_mutants_fault/run.log 2>&1; then \
		echo "FAIL: the mutant check passed a mutant that the bench cannot see"; exit 1; \
	fi
	@grep "survived" $(GRADE_C_DIR)/line_mutants_fault/run.log
	@echo "PASS: the mutant check fails on a surviving mutant"
