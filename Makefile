VARIANT ?= base
WINDOW_LENGTH ?= 20
# Routed results repeat exactly only at the same thread count, so the
# release run's count is the default. Sign-off gets fewer jobs, because its
# timing sessions of this block at more than eight jobs do not fit in 47 GB.
NUM_CORES ?= 12
SIGNOFF_JOBS ?= 8
ASSUMED_CELL_AREA ?=
# The outline is frozen with the RTL: core 3622.04 by 2254.88 um, die
# 3642.28 by 2276.64 um. The floorplan holds that core and fails when the
# netlist would fill it more than one point over 46%, and the floorplan check
# fails on any other die. CORE_SIZE empty sizes the core from the netlist.
CORE_SIZE ?= 3622.04 2254.88
FROZEN_DIE := 3642.28 2276.64

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

BUILD := build/$(VARIANT)
STAMPS := $(BUILD)/stamps
KIT := build/kit
RESULTS := $(BUILD)/results
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
UNMATCHED := WARNING STA-[0-9]+\] .*not found
BASE_SDC := constraints/common.sdc constraints/func.sdc constraints/shift.sdc

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_VARIANT=$(VARIANT) \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	RESULTS_DIR=$(CURDIR)/$(RESULTS) \
	LOG_DIR=$(CURDIR)/$(BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects \
	BUILD_DIR=$(CURDIR)/$(BUILD) \
	KIT_DIR=$(CURDIR)/$(KIT) \
	NUM_CORES=$(NUM_CORES) \
	WINDOW_LENGTH=$(WINDOW_LENGTH)

.PHONY: all views synth floorplan place ci_place cts route route_fix route_touch finish check early ci ci_flow function picture routed_picture signoff final_checks clean FORCE
all: place

# CONTENT STAMPS
# A stage reruns when the hash of its inputs, its settings and the stage
# before it changes. The .sum file is rewritten only when its content
# changes, so checkout dates never trigger a rebuild.
# $(1) stage, $(2) input files, $(3) settings, $(4) stage before
define stage_inputs
$(STAMPS)/$(1).sum: FORCE $(if $(4),| $(STAMPS)/$(4).done)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo "$(3)" $(if $(4),&& cat $(STAMPS)/$(4).done); } > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stage_inputs,views,flow/kit_views.py $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib,))

# Each stage reads flow/config.mk up to the heading of the next stage, and
# synthesis reads only the RTL entries of design.json.
settings_before = $(shell sed '/^\# $(1)$$/,$$d' flow/config.mk | sha256sum | cut -c1-16)
RTL_ENTRIES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(d["top"], d["files"], d["inc"], d.get("defines"))' | sha256sum | cut -c1-16)

$(eval $(call stage_inputs,synth,$(RTL) flow/synth.tcl $(BASE_SDC),WINDOW_LENGTH=$(WINDOW_LENGTH) $(RTL_ENTRIES) $(call settings_before,FLOORPLAN),views))
$(eval $(call stage_inputs,floorplan,flow/floorplan.py flow/pins.csv flow/floorplan_post.tcl flow/tapcell.tcl flow/pdn.tcl,ASSUMED_CELL_AREA=$(ASSUMED_CELL_AREA) CORE_SIZE=$(CORE_SIZE) $(call settings_before,PLACEMENT),synth))
$(eval $(call stage_inputs,place,flow/padding.tcl flow/place_post.tcl flow/scan_stitch.tcl flow/sram_capture.tcl,$(call settings_before,CLOCK TREE),floorplan))
$(eval $(call stage_inputs,ci_place,flow/padding.tcl flow/connect_supplies.tcl flow/scan_stitch.tcl flow/sram_capture.tcl flow/config.mk,,floorplan))
$(eval $(call stage_inputs,cts,flow/clock_trunk.tcl flow/clock_tree.tcl flow/cts_post.tcl flow/padding.tcl flow/flow.sdc $(BASE_SDC),$(call settings_before,ROUTING),place))
$(eval $(call stage_inputs,route,flow/padding.tcl flow/grt_post.tcl,$(call settings_before,ROUTED DATABASE),cts))
$(eval $(call stage_inputs,route_fix,flow/route_fix.tcl flow/reroute.tcl flow/clock_layers.tcl flow/antenna_buffers.tcl flow/extract.tcl flow/padding.tcl flow/flow.sdc $(BASE_SDC) flow/config.mk,,route))
# The touch-up's settings (flow/route_touch.tcl): the setup margin of its
# sizing and of the paths whose wires it reads, the hold margin, the wire
# delay to one load above which a net on such a path is lifted, the router's
# last pass and the antenna buffer. On run r13's routes a margin of 0.1 ns
# and 0.15 ns of wire lifted one net (0.78 ns of wire) and left setup at
# -0.006 ns on a chain of buf_16 repeaters from u_sequencer.proc_bank,
# whose wires took 0.05 to 0.12 ns each; 0.05 ns picked 19 nets on the
# paths within 0.2 ns of failing on those routes.
TOUCH_SETTINGS := TOUCH_SETUP_MARGIN=0.15 TOUCH_HOLD_MARGIN=0.05 TOUCH_WIRE_DELAY=0.05 \
	TOUCH_END_ITERATION=30 TOUCH_ANTENNA_BUFFER=sky130_fd_sc_hd__buf_8
$(eval $(call stage_inputs,route_touch,flow/route_touch.tcl flow/reroute.tcl flow/clock_layers.tcl flow/antenna_buffers.tcl flow/extract.tcl flow/padding.tcl flow/flow.sdc $(BASE_SDC),$(TOUCH_SETTINGS),route_fix))
$(eval $(call stage_inputs,finish,flow/config.mk,,route_touch))

# STAGES
views: $(STAMPS)/views.done
$(STAMPS)/views.done: $(STAMPS)/views.sum
	python3 flow/kit_views.py $(KIT)
	cp $< $@

synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	rm -f $(RESULTS)/1_*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	python3 flow/cell_count.py $(BUILD)/reports/synth_stat.txt
	cp $< $@

# The floorplan hook rebuilds every flop as a scan flop. OpenSTA drops the
# old flops' pins from the exceptions, and an exception that loses its whole
# -to list then covers every path from its clock: the SDC that ORFS wrote
# here held hold as false from all of clk and bounded all of fe_clk to
# 12.82 ns. Placement and later stages read the committed SDC instead.
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	rm -f $(RESULTS)/2_*
	openroad -python -no_splash -exit flow/floorplan.py \
		--odb $(RESULTS)/1_synth.odb --pins flow/pins.csv --out $(BUILD)/floorplan \
		$(if $(ASSUMED_CELL_AREA),--assume-cell-area $(ASSUMED_CELL_AREA)) $(if $(CORE_SIZE),--core-size $(CORE_SIZE))
	$(ORFS) do-floorplan
	echo "source $(CURDIR)/constraints/func.sdc" > $(RESULTS)/2_floorplan.sdc
	cp $< $@

place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.sum
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	cp $< $@

# Global placement leaves cells off the rows and inside the macro keep-outs,
# where the placement, grid and keep-out checks would flag them. The CI
# variant therefore legalizes it with no sizing or repair in between.
# detail_place.tcl reads the resized design, and the globally placed one is
# copied to that name.
ci_place: $(STAMPS)/ci_place.done
$(STAMPS)/ci_place.done: $(STAMPS)/ci_place.sum
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp
	cp $< $@

cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts
	cp $< $@

route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.sum
	rm -f $(RESULTS)/5_*
	$(ORFS) do-route
	cp $< $@

# The last timing misses are repaired on the routed database. The stage
# reads 5_3_fillcell.odb and writes 5_route.odb, which the touch-up reads, with
# one session for each repair round. ORFS's run target hides the script's
# exit status behind tee, so old results are removed first and a missing
# database fails the stage. Each round reads only the database of the round
# before, so a run that stopped keeps the rounds whose database was written
# before the next round began, when the stage's inputs are those it started
# with (5_4_route_fix.inputs), and starts again after the last of them.
ROUTE_FIX_ROUNDS := $(shell sed -n 's/^export ROUTE_FIX_REPAIR_ROUNDS *= *//p' flow/config.mk)
route_fix: $(STAMPS)/route_fix.done
$(STAMPS)/route_fix.done: $(STAMPS)/route_fix.sum
	cmp -s $< $(RESULTS)/5_4_route_fix.inputs || rm -f $(RESULTS)/5_4_* $(BUILD)/logs/5_4_*
	rm -f $(RESULTS)/5_route.odb $(RESULTS)/5_4_route_fix_clock.odb
	cp $< $(RESULTS)/5_4_route_fix.inputs
	for round in $$(seq 1 $(ROUTE_FIX_ROUNDS)); do \
		if test $$round -lt $(ROUTE_FIX_ROUNDS) && test -s $(RESULTS)/5_4_route_fix_round$$round.odb \
			&& test -s $(BUILD)/logs/5_4_route_fix_$$((round + 1)).log; then \
			echo "route_fix: round $$round kept from the run that stopped"; continue; \
		fi; \
		ROUTE_FIX_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_fix.tcl RUN_LOG_NAME_STEM=5_4_route_fix_$$round; \
		test $$round -eq $(ROUTE_FIX_ROUNDS) || test -s $(RESULTS)/5_4_route_fix_round$$round.odb || exit 1; \
	done
	@test -s $(RESULTS)/5_route.odb
	cp $< $@

# The touch-up reads the routed-database stage's database, which it first
# keeps as 5_4_route_fix.odb, so that it can run again on the same input,
# and writes 5_route.odb for finish.
route_touch: $(STAMPS)/route_touch.done
$(STAMPS)/route_touch.done: $(STAMPS)/route_touch.sum
	test -s $(RESULTS)/5_4_route_fix.odb || mv $(RESULTS)/5_route.odb $(RESULTS)/5_4_route_fix.odb
	rm -f $(RESULTS)/5_route.odb $(RESULTS)/5_5_*
	$(TOUCH_SETTINGS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_touch.tcl RUN_LOG_NAME_STEM=5_5_route_touch
	@test -s $(RESULTS)/5_route.odb
	cp $< $@

finish: $(STAMPS)/finish.done
$(STAMPS)/finish.done: $(STAMPS)/finish.sum
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish do-gds
	cp $< $@

# CHECKS
# The flow checks read the placed design with the committed SDC. An SDC name
# that matches nothing gives an STA warning, which fails the check.
ifeq ($(VARIANT),ci)
PLACED := ci_place
PLACED_ODB := $(RESULTS)/3_5_place_dp.odb
else
PLACED := place
PLACED_ODB := $(RESULTS)/3_place.odb
endif

check: $(STAMPS)/$(PLACED).done
	@mkdir -p $(BUILD)/check
	CHECK_ODB=$(CURDIR)/$(PLACED_ODB) CHECK_DIR=$(CURDIR)/$(BUILD)/check \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow
	@if grep -E "$(UNMATCHED)" $(BUILD)/logs/check_flow.log; then echo "check: the SDC names objects that do not exist"; exit 1; fi
	@grep -q "^flow checks: passed" $(BUILD)/logs/check_flow.log
	python3 scripts/check_floorplan.py --def $(BUILD)/check/placed.def --pins flow/pins.csv --config flow/config.mk \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(KIT)/$(SRAM).lef --die $(FROZEN_DIE)

EARLY_OUT ?= $(BUILD)/early
early: $(STAMPS)/$(PLACED).done
	signoff run signoff/wexford_dmd.toml -D variant=$(VARIANT) --early $(PLACED_ODB) --out $(EARLY_OUT)

function:
	signoff run signoff/wexford_dmd.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# SIGN-OFF
# The whole sign-off run on the finished layout, which records its figures
# in runs/signoff.csv, then our own checks on the same layout. Every check
# runs even when an earlier one fails, and the target fails if any did. The
# hand-off views come first, because sign-off compares them with the
# committed ones. The ECO revision follows on the finished base.
FINAL := $(RESULTS)/6_final
CHECKS := $(CURDIR)/build/checks/$(VARIANT)
signoff: $(STAMPS)/finish.done handoff
	@status=0; \
	signoff run signoff/wexford_dmd.toml -D variant=$(VARIANT) -j $(SIGNOFF_JOBS) --record --out build/signoff/$(VARIANT) || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco_signoff || status=1; \
	exit $$status

OWN_CHECKS := final_layout final_clock final_power final_xprop final_scan
final_checks: $(OWN_CHECKS)
.PHONY: $(OWN_CHECKS)

final_layout: $(STAMPS)/finish.done
	@mkdir -p $(CHECKS)/layout
	CHECK_ODB=$(CURDIR)/$(FINAL).odb CHECK_DIR=$(CHECKS)/layout \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_final
	@grep -q "^flow checks: passed" $(BUILD)/logs/check_final.log
	python3 scripts/check_floorplan.py --def $(CHECKS)/layout/placed.def --pins flow/pins.csv --config flow/config.mk \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(KIT)/$(SRAM).lef --die $(FROZEN_DIE)

final_clock: $(STAMPS)/finish.done
	scripts/clock_report.sh --spef $(FINAL).spef $(FINAL).odb constraints/func.sdc $(CHECKS)/clock

final_power: $(STAMPS)/finish.done
	python3 scripts/idle_power.py --netlist $(FINAL).v --spef $(FINAL).spef --work $(CHECKS)/power

final_xprop:
	scripts/xprop_reset.sh

final_scan: $(STAMPS)/finish.done
	SCAN_FLUSH_WORK=$(CHECKS)/scan_flush scripts/scan_flush.sh $(FINAL).odb $(BUILD)/reports/scan_chains.tsv

# CI
# The function checks share no files with the flow and run beside it. The
# placement itself runs with -j1, because ORFS hands the steps of a stage to
# one make call as separate goals, which a job server would run at once.
ci:
	$(MAKE) -j2 function ci_flow

ci_flow:
	$(MAKE) -j1 VARIANT=ci ci_place
	$(MAKE) -j2 VARIANT=ci check early

picture: $(STAMPS)/place.done
	PICTURE_ODB=$(CURDIR)/$(RESULTS)/3_place.odb PICTURE_PNG=$(CURDIR)/$(BUILD)/placed.png PICTURE_ROUTED=0 \
		xvfb-run -a $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture
	@test -s $(BUILD)/placed.png

routed_picture: $(STAMPS)/finish.done
	PICTURE_ODB=$(CURDIR)/$(RESULTS)/6_final.odb PICTURE_PNG=$(CURDIR)/$(BUILD)/routed.png PICTURE_ROUTED=1 \
		xvfb-run -a $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=routed_picture
	@test -s $(BUILD)/routed.png

clean:
	rm -rf $(BUILD)
include views/views.mk
include eco/eco.mk
