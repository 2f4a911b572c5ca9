# ECO REVISION
# The decoder buses move to the north edge on the base's routed database,
# with no new synthesis. The stage reruns when the hash of its inputs or of
# the base's finish stamp changes. It names the base's database as a plain
# file, so that make eco never starts a rebuild of the base on its own.
ECO_BUILD := build/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_RESULTS := $(ECO_BUILD)/results
ECO_BASE := build/base
ECO_CHANGE_LIMIT := 2.0
ECO_END_ITERATION := 30

# Extraction rules as sign-off uses them, maximum RC at the slow corner and minimum at the fast
ECO_RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ECO_RCX_SLOW := $(ECO_RCX_RULES).max.calibre
ECO_RCX_FAST := $(ECO_RCX_RULES).min.calibre

ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_VARIANT=eco \
	WORK_HOME=$(CURDIR)/$(ECO_BUILD) \
	RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) \
	LOG_DIR=$(CURDIR)/$(ECO_BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(ECO_BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(ECO_BUILD)/objects \
	BUILD_DIR=$(CURDIR)/$(ECO_BUILD) \
	KIT_DIR=$(CURDIR)/$(KIT) \
	NUM_CORES=$(NUM_CORES) \
	WINDOW_LENGTH=$(WINDOW_LENGTH)

.PHONY: eco eco_pins eco_doc eco_frozen eco_checks eco_signoff eco_layout eco_clock eco_scan

ECO_INPUTS := eco/eco.tcl eco/pins.csv flow/reroute.tcl flow/route_rules.tcl flow/antenna_buffers.tcl constraints/eco_func.sdc constraints/func.sdc constraints/common.sdc \
	flow/padding.tcl flow/extract.tcl flow/config.mk

$(ECO_STAMPS)/eco.sum: FORCE $(ECO_BASE)/results/6_final.odb
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_INPUTS); echo "ECO_CHANGE_LIMIT=$(ECO_CHANGE_LIMIT) ECO_END_ITERATION=$(ECO_END_ITERATION) $(ECO_RCX_SLOW) $(ECO_RCX_FAST)"; cat $(ECO_BASE)/stamps/finish.done; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco: inputs changed"; fi

# ORFS's run target hides the script's exit status behind tee, so the old
# results are removed first and a missing database fails the stage. The
# synthesized netlist and the scan chain table are the base's, because the
# ECO changes neither.
eco: $(ECO_STAMPS)/eco.done
$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco.sum
	rm -rf $(ECO_RESULTS) $(ECO_BUILD)/reports $(ECO_BUILD)/objects
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/reports
	cp $(ECO_BASE)/results/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(ECO_BASE)/reports/scan_chains.tsv $(ECO_BUILD)/reports/scan_chains.tsv
	ECO_BASE_ODB=$(CURDIR)/$(ECO_BASE)/results/6_final.odb ECO_SDC=constraints/eco_func.sdc \
	ECO_PINS=$(CURDIR)/eco/pins.csv ECO_FLOW_DIR=$(CURDIR)/flow \
	ECO_CHANGE_LIMIT=$(ECO_CHANGE_LIMIT) ECO_END_ITERATION=$(ECO_END_ITERATION) \
	ECO_RCX_SLOW=$(ECO_RCX_SLOW) ECO_RCX_FAST=$(ECO_RCX_FAST) \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco
	@test -s $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds
	@test -s $(ECO_RESULTS)/6_final.gds
	cp $< $@

# PIN ORDER
# The pin order is delivered with the ECO, so it is rewritten only on
# request, from the base's routed database.
eco_pins: $(ECO_BASE)/results/6_final.odb
	PIN_ORDER_ODB=$(CURDIR)/$(ECO_BASE)/results/6_final.odb PIN_ORDER_CSV=$(CURDIR)/eco/pins.csv \
		openroad -no_splash -exit eco/pin_order.tcl
	python3 eco/pin_table.py eco/pins.csv doc/eco_pins.rst

eco_doc:
	python3 eco/pin_table.py eco/pins.csv doc/eco_pins.rst

# The frozen table's list of moved cells follows the ECO's change report.
eco_frozen: $(ECO_STAMPS)/eco.done
	python3 eco/frozen_except.py $(ECO_BUILD)/reports/6_eco_changes.txt signoff/wexford_dmd_eco.toml

# CHECKS
ECO_FINAL := $(ECO_RESULTS)/6_final
ECO_CHECKS := $(CURDIR)/build/checks/eco

eco_checks: eco_layout eco_clock eco_scan

eco_layout: $(ECO_STAMPS)/eco.done
	@mkdir -p $(ECO_CHECKS)/layout
	CHECK_ODB=$(CURDIR)/$(ECO_FINAL).odb CHECK_DIR=$(ECO_CHECKS)/layout \
		$(ECO_ORFS) SDC_FILE=$(CURDIR)/constraints/eco_func.sdc run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_final
	@grep -q "^flow checks: passed" $(ECO_BUILD)/logs/check_final.log
	python3 scripts/check_floorplan.py --def $(ECO_CHECKS)/layout/placed.def --pins flow/pins.csv --north-pins eco/pins.csv \
		--config flow/config.mk --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(KIT)/$(SRAM).lef --die $(FROZEN_DIE)

eco_clock: $(ECO_STAMPS)/eco.done
	scripts/clock_report.sh --spef $(ECO_FINAL).spef $(ECO_FINAL).odb constraints/eco_func.sdc $(ECO_CHECKS)/clock

eco_scan: $(ECO_STAMPS)/eco.done
	SCAN_FLUSH_WORK=$(ECO_CHECKS)/scan_flush VARIANT=eco scripts/scan_flush.sh

# The ECO's hand-off views come first, because sign-off compares them with
# the committed ones.
eco_signoff: $(ECO_STAMPS)/eco.done
	@status=0; \
	$(MAKE) --no-print-directory VARIANT=eco handoff || status=1; \
	signoff run signoff/wexford_dmd_eco.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/eco || status=1; \
	scripts/check_eco_sdc.py --odb $(ECO_FINAL).odb constraints/eco_func.sdc || status=1; \
	$(MAKE) --no-print-directory -k eco_checks || status=1; \
	exit $$status
