# ECO 2's stage on release 2.0's routed database
# The stage connects the spares in one session, routes the changed nets in
# a scratch session that holds every other wire, splices those routes into
# the connected DEF and writes the views in a third. Where the route finds
# a spare pin shut in by held wires, that group is set aside and the stage
# starts again, up to three times.

PING_RELEASE_DIR := $(GRADE_LAYOUT_DIR)
PING_SPARE_REACH_UM := 300
PING_ATTEMPTS := 3
PING_CLEARANCE_UM := 0.5
PING_CRITICAL_SETUP_NS := 0.5
PING_CRITICAL_HOLD_NS := 0.15
ping_env = LAYOUT_DIR=$(PING_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) SDC_FILE=$(GRADE_SDC) LAYOUT_SETTINGS= \
  RELEASE_DIR=$(PING_RELEASE_DIR) SPARE_REACH_UM=$(PING_SPARE_REACH_UM) PING_EXCLUDED=$(PING_DIR)/excluded_groups.txt \
  PING_CLEARANCE_UM=$(PING_CLEARANCE_UM) PING_CRITICAL_SETUP_NS=$(PING_CRITICAL_SETUP_NS) PING_CRITICAL_HOLD_NS=$(PING_CRITICAL_HOLD_NS)
ping_session = $(ping_env) taskset -c $(LAYOUT_CPUS) $(PNR) -no_init -exit -log $(PING_DIR)/$(1).log eco/$(1).tcl \
  > $(PING_DIR)/$(1).out 2>&1

PING_ROUTED := $(addprefix $(PING_DIR)/,spliced.def connected.odb ping_number_nets.txt spares_used.txt \
  global_route_overflow.txt ping_number_changes.txt critical_nets.txt)
$(PING_ROUTED) &: eco/ping_number.tcl eco/ping_number_procs.tcl eco/ping_number_connections.tcl eco/alarm_procs.tcl \
		eco/ping_number_route.tcl eco/ping_number_splice.py $(layout_common) $(GRADE_SDC) \
		$(PING_RELEASE_DIR)/final.odb $(PING_RELEASE_DIR)/final.spef
	$(MAKE) --no-print-directory check-grade-def
	mkdir -p $(PING_DIR)
	rm -f $(PING_DIR)/excluded_groups.txt
	@for attempt in $$(seq $(PING_ATTEMPTS)); do \
		echo "ping number: attempt $$attempt"; \
		$(call ping_session,ping_number) || { tail -n 20 $(PING_DIR)/ping_number.out; exit 1; }; \
		cat $(PING_DIR)/ping_number_changes.txt; \
		if $(call ping_session,ping_number_route); then \
			grep "^ping number" $(PING_DIR)/ping_number_route.out; break; \
		fi; \
		group=$$(sed -n 's/.*No access point for \(spare_[0-9]*_[0-9]*\)_.*/\1/p' $(PING_DIR)/ping_number_route.out | head -n 1); \
		if [ -z "$$group" ] || [ $$attempt = $(PING_ATTEMPTS) ]; then tail -n 20 $(PING_DIR)/ping_number_route.out; exit 1; fi; \
		echo "ping number: a pin of $$group is shut in by held wires; the group is set aside"; \
		echo $$group >> $(PING_DIR)/excluded_groups.txt; \
	done
	python3 eco/ping_number_splice.py --connected $(PING_DIR)/connected.def --routed $(PING_DIR)/routed_scratch.def \
		--nets $(PING_DIR)/ping_number_nets.txt --output $(PING_DIR)/spliced.def

PING_FINAL := $(addprefix $(PING_DIR)/final,.odb .def .v .spef _slack.txt) $(PING_DIR)/ping_number_registers.txt
$(PING_FINAL) &: eco/ping_number_final.tcl eco/alarm_procs.tcl $(layout_common) $(PING_DIR)/spliced.def $(PING_DIR)/slices.csv $(GRADE_SDC)
	$(call ping_session,ping_number_final) || { tail -n 20 $(PING_DIR)/ping_number_final.out; exit 1; }
	@grep "^final:" $(PING_DIR)/ping_number_final.out

# The chains, slices and spare groups stay as release 2.0 placed them
$(PING_DIR)/chains.txt $(PING_DIR)/slices.csv $(PING_DIR)/spares.txt: $(PING_DIR)/%: $(PING_RELEASE_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(PING_DIR)/final.gds: flow/gds.py $(PING_DIR)/final.def
	LAYOUT_DIR=$(PING_DIR) $(KLAYOUT) -zz -r flow/gds.py > $(PING_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(PING_DIR)/gds.log; exit 1; }

$(PING_DIR)/final.png: flow/picture.tcl $(PING_DIR)/final.def
	LAYOUT_DIR=$(PING_DIR) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit -log $(PING_DIR)/picture_final.log flow/picture.tcl

$(PING_DIR)/ping_number_region.png: eco/ping_number_picture.tcl $(PING_DIR)/final.def $(PING_DIR)/ping_number_nets.txt
	LAYOUT_DIR=$(PING_DIR) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit -log $(PING_DIR)/picture_region.log eco/ping_number_picture.tcl

.PHONY: ping-number ping-number-layout ping-number-route
ping-number:
	$(MAKE) --no-print-directory grade
	$(MAKE) --no-print-directory ping-number-layout

ping-number-layout: $(PING_FINAL) $(PING_DIR)/chains.txt $(PING_DIR)/spares.txt $(PING_DIR)/final.gds $(PING_DIR)/final.png \
		$(PING_DIR)/ping_number_region.png

# The stage without its GDS and picture, for CI
ping-number-route: $(PING_FINAL) $(PING_DIR)/chains.txt $(PING_DIR)/spares.txt
