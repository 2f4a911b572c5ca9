# HAND-OFF VIEWS
# The kit copies of the Makefile are a stage named views as well, so make
# views builds them and then these.
VIEWS := $(BUILD)/views
VIEWS_THREADS ?= 4
VIEWS_ODB := $(RESULTS)/6_final.odb
VIEWS_GDS := $(RESULTS)/6_final.gds
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES := func shift

# The SRAM has only a typical view, which serves every corner with the
# derate in the SDC.
VIEWS_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
	$(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib

# The platform's one OpenRCX rule set has a single RC corner, so each corner
# is extracted with the kit's own rules instead: maximum RC at ss, nominal at
# tt and minimum at ff.
VIEWS_RULES_ss_100C_1v60 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
VIEWS_RULES_tt_025C_1v80 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
VIEWS_RULES_ff_n40C_1v95 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

ifeq ($(VARIANT),eco)
VIEWS_SDC_func ?= constraints/eco_func.sdc
else
VIEWS_SDC_func ?= constraints/func.sdc
endif
VIEWS_SDC_shift ?= constraints/shift.sdc

VIEWS_INPUTS := $(VIEWS_ODB) $(VIEWS_GDS) $(sort $(VIEWS_SDC_func) $(VIEWS_SDC_shift) constraints/func.sdc constraints/common.sdc) \
	views/views.mk views/abstract.tcl views/check_lef.tcl views/corner.tcl views/mode_sdc.tcl scripts/check_views.py \
	$(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_LIBERTY,$(corner)) $(VIEWS_RULES_$(corner)))

VIEWS_RUN = openroad -no_splash -exit -threads $(VIEWS_THREADS)

.PHONY: handoff handoff_models
views: handoff
handoff: $(VIEWS)/handoff.done

# CONTENT STAMP
$(VIEWS)/inputs.sum: FORCE
	@mkdir -p $(@D)/work
	@sha256sum $(VIEWS_INPUTS) > $@.new
	@echo "$(VARIANT) $(VIEWS_SDC_func) $(VIEWS_SDC_shift)" >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "handoff: inputs changed"; fi

# LAYOUT, ABSTRACT AND NETLISTS
$(VIEWS)/wexford_dmd.gds: $(VIEWS)/inputs.sum
	cp $(VIEWS_GDS) $@

$(VIEWS)/work/abstract.done: $(VIEWS)/inputs.sum
	VIEWS_OUT=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB) \
		$(VIEWS_RUN) -log $(VIEWS)/work/abstract.log views/abstract.tcl
	VIEWS_LEF=$(VIEWS)/wexford_dmd.lef VIEWS_PORTS=$(VIEWS)/ports.txt \
	VIEWS_TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		$(VIEWS_RUN) -log $(VIEWS)/work/check_lef.log views/check_lef.tcl
	touch $@

# PARASITICS AND TIMING MODEL BY CORNER
$(VIEWS)/work/%.corner: $(VIEWS)/inputs.sum
	rm -f $(VIEWS)/wexford_dmd_$*.lib
	VIEWS_OUT=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_SDC_func) \
	VIEWS_LIBERTY="$(call VIEWS_LIBERTY,$*)" VIEWS_RULES=$(VIEWS_RULES_$*) \
		$(VIEWS_RUN) -log $(VIEWS)/work/$*.log views/corner.tcl
	@test -s $(VIEWS)/wexford_dmd_$*.lib
	touch $@

# CONSTRAINTS BY MODE
# Each mode's SDC is resolved on the slow corner's parasitics.
$(VIEWS)/wexford_dmd_%.sdc: $(VIEWS)/work/ss_100C_1v60.corner
	rm -f $@
	VIEWS_OUT=$@ VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_SDC_$*) \
	VIEWS_LIBERTY="$(call VIEWS_LIBERTY,ss_100C_1v60)" VIEWS_SPEF=$(VIEWS)/wexford_dmd_ss_100C_1v60.spef \
		$(VIEWS_RUN) -log $(VIEWS)/work/sdc_$*.log views/mode_sdc.tcl
	@test -s $@

$(VIEWS)/handoff.done: $(VIEWS)/wexford_dmd.gds $(VIEWS)/work/abstract.done \
		$(VIEWS_CORNERS:%=$(VIEWS)/work/%.corner) $(VIEWS_MODES:%=$(VIEWS)/wexford_dmd_%.sdc)
	python3 scripts/check_views.py --netlist $(VIEWS)/wexford_dmd.v --supply VDD --supply VSS \
		--slow $(VIEWS)/wexford_dmd_ss_100C_1v60.lib --typical $(VIEWS)/wexford_dmd_tt_025C_1v80.lib \
		--fast $(VIEWS)/wexford_dmd_ff_n40C_1v95.lib
	cp $(VIEWS)/inputs.sum $@

# COMMITTED MODELS
handoff_models: handoff
	mkdir -p views/$(VARIANT)
	cp $(VIEWS)/wexford_dmd.lef $(VIEWS_CORNERS:%=$(VIEWS)/wexford_dmd_%.lib) views/$(VARIANT)/
