# Tool commands and options, included by the Makefile

# Synthesis (gatesyn)
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTHESIS_SCRIPT := tools/synth.tcl
# SYNTH_UNGATED: register patterns that get no inferred clock gate (none by default)
SYNTH_UNGATED ?=
SYNTHESIZE = SYNTH_UNGATED="$(SYNTH_UNGATED)" gatesyn --run-record $(SYNTH_RUN)/run.json $(SYNTHESIS_SCRIPT)
WRITE_REFERENCE = gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out

# Equivalence (eqcheck)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIVALENCE_RTL_JOB := tools/equivalence_rtl.job
EQUIVALENCE_LAYOUT_JOB := tools/equivalence_layout.job
# The grade's layout holds spare flops that nothing reads
EQUIVALENCE_SPARE_JOB := tools/equivalence_layout_spare.job
EQUIVALENCE = eqcheck --config
DROP_OUTPUT = tclsh tools/drop_output.tcl

# Simulator (poppy)
SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null)
# The kit's SRAM models check setup and hold at their pins, and at zero delay
# those checks fail whenever a pin changes at the clock edge. The simulator can
# print the last such warning after the bench's last line, which the sim rule
# reads, so the checks are turned off.
SIMULATE = poppy sim --top $(BENCH_TOP) +notimingchecks
# A macro defined for one run: $(call SIM_DEFINE,NAME), among the run's plusargs
SIM_DEFINE = +define+$(1)

# Placement and routing (laypnr); OpenROAD itself draws the pictures
PNR := laypnr
OPENROAD := openroad

# Own checks: at most CHECK_THREADS threads; a netlist without specify paths and with the SRAMs' functional view
CHECK_SIMULATE = $(SIMULATE) --threads $(CHECK_THREADS)
CHECK_SIMULATE_NETLIST = $(CHECK_SIMULATE) -nospecify +define+FUNCTIONAL
# Activity (SAIF) of a run into $(1) from $(2) to $(3) in ps, where the run ends
CHECK_ACTIVITY = --activity $(1) --activity-from $(2) -timeout $(3)
# Activity (SAIF) of a whole run into $(1), of the scope $(2) (dotted path) or of the whole bench
RUN_ACTIVITY = --activity $(1)$(if $(2), --activity-scope $(2))
# Revision B against release 2.1, with its select copies merged
EQUIVALENCE_REVISION_JOB := tools/equivalence_revision.job
# Revision C against release 2.2, with the lanes' windows cut
EQUIVALENCE_REVISION_C_JOB := tools/equivalence_revision_c.job
