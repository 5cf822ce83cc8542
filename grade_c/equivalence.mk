# Equivalence of the revision with release 2.2
# The revision changes the lanes' windows and nothing else. Release 2.2's
# RTL and the revision's are proved equal by a chain: each RTL against its
# synthesized netlist, the two netlists against each other register by
# register with each lane's window cut at the four cells that the lane
# reads (grade_c/cut_windows.py), and the two lanes side by side behind
# one input stage by induction (the lane proof). Every proof must end in a
# pass. An undecided, bounded or timed-out proof fails.
GRADE_C_RTL_EQ_DIR := $(GRADE_C_DIR)/rtl_equivalence
GRADE_C_PROOF_DIR := $(GRADE_C_DIR)/lane_proof
PROOF_CPUS ?= 8-10

.PHONY: grade-c-rtl-equivalence grade-c-window-equivalence grade-c-window-fault \
	grade-c-lane-proof grade-c-lane-proof-fault

grade-c-rtl-equivalence: $(GRADE_B_SRC)/patched $(GRADE_C_SRC)/patched
	taskset -c $(PROOF_CPUS) $(MAKE) --no-print-directory equivalence RTL="$(GRADE_B_RTL)" \
		SYNTH_DIR=$(GRADE_B_SYNTH_DIR) SDC=$(GRADE_SDC) SYNTH_UNGATED='$(GRADE_B_UNGATED)' \
		NETLIST=$(GRADE_B_NETLIST) EQ_DIR=$(GRADE_C_RTL_EQ_DIR)/release
	taskset -c $(PROOF_CPUS) $(MAKE) --no-print-directory equivalence RTL="$(GRADE_C_RTL)" \
		SYNTH_DIR=$(GRADE_C_SYNTH_DIR) SDC=$(GRADE_SDC) SYNTH_UNGATED='$(GRADE_B_UNGATED)' \
		NETLIST=$(GRADE_C_NETLIST) EQ_DIR=$(GRADE_C_RTL_EQ_DIR)/revision
	taskset -c $(PROOF_CPUS) $(MAKE) --no-print-directory grade-c-window-equivalence
	$(MAKE) --no-print-directory grade-c-lane-proof

# Netlists with the windows cut
# Each read cell becomes an input of the top (lane<i>_cell<c>) on both
# sides, and the window's registers, the lines, the index and the entry
# gates go with the logic that only they read.
GRADE_C_CUT_DIR := $(GRADE_C_RTL_EQ_DIR)/netlists

define cut_windows
	rm -rf $(1)
	mkdir -p $(1)/in
	$(DROP_OUTPUT) $(GRADE_B_NETLIST) $(1)/release.v $(TOP) scan_out
	$(DROP_OUTPUT) $(GRADE_C_NETLIST) $(1)/revision.v $(TOP) scan_out
	taskset -c $(PROOF_CPUS) python3 grade_c/cut_windows.py release $(1)/release.v $(1)/in/golden.v $(SLOW_LIBS)
	taskset -c $(PROOF_CPUS) python3 grade_c/cut_windows.py revision $(1)/revision.v $(1)/in/netlist.v $(SLOW_LIBS)
endef

grade-c-window-equivalence: $(GRADE_B_NETLIST) $(GRADE_C_NETLIST)
	$(call cut_windows,$(GRADE_C_CUT_DIR))
	$(call prove_equal,$(GRADE_C_CUT_DIR),$(EQUIVALENCE_REVISION_C_JOB),release 2.2's netlist and the revision's with the windows cut)

# Seen failing: lane 0's cells 18 and 20 trade places in the revision's
# cut netlist, and the check must find a difference.
GRADE_C_CUT_FAULT_DIR := $(GRADE_C_RTL_EQ_DIR)/fault

grade-c-window-fault: $(GRADE_B_NETLIST) $(GRADE_C_NETLIST)
	$(call cut_windows,$(GRADE_C_CUT_FAULT_DIR))
	sed -i -e 's/(lane0_cell18\[/(lane0_cell_swap[/' -e 's/(lane0_cell20\[/(lane0_cell18[/' \
		-e 's/(lane0_cell_swap\[/(lane0_cell20[/' $(GRADE_C_CUT_FAULT_DIR)/in/netlist.v
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" $(EQUIVALENCE_REVISION_C_JOB) > $(GRADE_C_CUT_FAULT_DIR)/job.yaml
	cd $$(realpath $(GRADE_C_CUT_FAULT_DIR)) && { taskset -c $(PROOF_CPUS) $(EQUIVALENCE) job.yaml > check.log 2>&1; \
		echo $$? > exit_code; }
	@tail -n 1 $(GRADE_C_CUT_FAULT_DIR)/check.log
	@test "$$(cat $(GRADE_C_CUT_FAULT_DIR)/exit_code)" = 1 \
		|| { echo "window cut fault: FAIL (the check did not find the traded cells)"; exit 1; }
	@echo "window cut fault: PASS (the traded cells were found)"

# Lane proof
# Release 2.2's lane takes the name cfar_lane_release in the proof's copy.
# The proof's reader has no $onehot, so the revision lane's own one-hot
# assertion is left out of the copy. The proof's invariant asserts the same
# of the index on every cycle. $(2) is a sed script that plants a fault in
# the revision's lane.
LANE_PROOF = sby -f lane_proof.sby
LANE_SEARCH = yosys -q -l search.log lane_proof_search.ys
LANE_PROOF_FILES := grade_c/lane_proof.sby grade_c/lane_proof.sv grade_c/lane_proof_gate.sv \
	grade_c/lane_proof_search.sv grade_c/lane_proof_search.ys

define lane_proof_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp $(LANE_PROOF_FILES) $(GRADE_C_SRC)/rtl/clock_gate.sv $(GRADE_C_SRC)/rtl/stream_input.sv $(1)/
	sed -e 's/^module cfar_lane /module cfar_lane_release /' $(GRADE_B_SRC)/rtl/cfar_lane.sv > $(1)/cfar_lane_release.sv
	grep -q '^module cfar_lane_release ' $(1)/cfar_lane_release.sv
	sed -e '/a_line_index_one_hot/d' $(2) $(GRADE_C_SRC)/rtl/cfar_lane.sv > $(1)/cfar_lane.sv
endef

# The proof must close by induction. A simulation of the proof's model on
# a fixed stream then shows peaks reaching both lists with every assertion
# kept, so the proof's assumptions leave such runs in.
grade-c-lane-proof: $(GRADE_B_SRC)/patched $(GRADE_C_SRC)/patched $(LANE_PROOF_FILES)
	$(call lane_proof_sources,$(GRADE_C_PROOF_DIR)/proof,)
	cd $(GRADE_C_PROOF_DIR)/proof && taskset -c $(PROOF_CPUS) $(LANE_PROOF) > prove.log 2>&1 \
		|| { tail -n 20 $(GRADE_C_PROOF_DIR)/proof/prove.log; echo "lane proof: FAIL"; exit 1; }
	@grep -q "successful proof by k-induction" $(GRADE_C_PROOF_DIR)/proof/prove.log \
		|| { echo "lane proof: FAIL (no induction in the log)"; exit 1; }
	cd $(GRADE_C_PROOF_DIR)/proof && taskset -c $(PROOF_CPUS) $(LANE_SEARCH) > /dev/null 2>&1 \
		|| { tail -n 5 $(GRADE_C_PROOF_DIR)/proof/search.log; echo "lane proof: FAIL (the fixed stream breaks an assertion or gives no peak)"; exit 1; }
	@grep "summary: Elapsed clock time" $(GRADE_C_PROOF_DIR)/proof/prove.log
	@echo "lane proof: PASS (by induction; the fixed stream gives peaks in both lists)"

# Seen failing: the revision's lines with 14 entries. The fixed stream must
# break one of the proof's own assertions, a counterexample from reset. The
# solver's own search from reset reached the depth of that break (about 38
# steps of the two-phase clock) only after minutes per step, so the stream
# is fixed and simulated.
grade-c-lane-proof-fault: $(GRADE_B_SRC)/patched $(GRADE_C_SRC)/patched $(LANE_PROOF_FILES)
	$(call lane_proof_sources,$(GRADE_C_PROOF_DIR)/fault,-e 's/localparam int LineLength = 15;/localparam int LineLength = 14;/')
	grep -q 'localparam int LineLength = 14;' $(GRADE_C_PROOF_DIR)/fault/cfar_lane.sv
	cd $(GRADE_C_PROOF_DIR)/fault && { taskset -c $(PROOF_CPUS) $(LANE_SEARCH) > /dev/null 2>&1; echo $$? > search_exit_code; }
	@grep "Assertion .* failed" $(GRADE_C_PROOF_DIR)/fault/search.log | head -n 1
	@test "$$(cat $(GRADE_C_PROOF_DIR)/fault/search_exit_code)" != 0 \
		&& grep -q "Assertion .*(lane_proof.sv:[0-9.-]*) failed" $(GRADE_C_PROOF_DIR)/fault/search.log \
		|| { echo "lane proof fault: FAIL (no counterexample on lines of 14 entries)"; exit 1; }
	@echo "lane proof fault: PASS (lines of 14 entries break the proof's invariant)"
