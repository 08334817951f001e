include tools/tools.mk

BUILD := build
THREADS := 8

.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: all FORCE tdc_part tdc_part-synth tdc_part-floorplan tdc_part-place tdc_part-cts tdc_part-check tdc_part-views depths
.PHONY: tdc_part-grt tdc_part-route tdc_part-eco tdc_part-final

all: tdc_part ixora_tdc depths

# kit
# The layout takes the technology LEF of the OpenROAD platform, whose via rules are the ones that sign-off reads.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export SC_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SC_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SC_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SC_LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM := $(KIT)/sg13g2_sram
KIT_WORDS := $(addprefix =kit=,$(TECH_LEF) $(SC_LEF) $(SC_LIB_SLOW) $(SC_LIB_FAST) $(SC_LIB_TYP) $(SRAM) $(PLATFORM))

# partition
tdc_part_TOP := tdc_part
tdc_part_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv))
tdc_part_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
tdc_part_SDC := constraints/tdc_part.func.sdc
tdc_part_PARAMETERS :=
tdc_part_MODES := func shift
tdc_part_VIEW_STAGE := final

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
level_files = flow/$(1)/setup.tcl $($(1)_SDC) $(FLOW_LIB) tools/tools.mk $(addprefix =macro=,$($(1)_MACROS)) =threads=$(THREADS) $(KIT_WORDS)

# synthesis
$(BUILD)/%/synth.stamp: FORCE
	@scripts/stamp $@ $($*_RTL) $($*_SDC) tools/synth.tcl tools/tools.mk =top=$($*_TOP) \
		$(addprefix =parameter=,$($*_PARAMETERS)) $(addprefix =macro=,$($*_MACROS)) =threads=$(THREADS) $(KIT_WORDS)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	SYNTH_TOP=$($*_TOP) SYNTH_NETLIST=$@ SYNTH_THREADS=$(THREADS) SYNTH_SDC=$($*_SDC) \
	SYNTH_FILES="$($*_RTL)" SYNTH_PARAMETERS="$($*_PARAMETERS)" \
	MACRO_LEFS="$(foreach m,$($*_MACROS),$(SRAM)/lef/$(m).lef)" \
	MACRO_LIBS_SLOW="$(foreach m,$($*_MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)" \
		$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	scripts/cell_counts $@ $(SC_LEF) $(foreach m,$($*_MACROS),$(SRAM)/lef/$(m).lef) | tee $(@D)/synth_counts.txt

# layout stages
layout_env = FLOW_LEVEL=$(1) FLOW_TOP=$($(1)_TOP) FLOW_RESULTS=$(BUILD)/$(1) FLOW_THREADS=$(THREADS) \
	FLOW_RC_FACTORS="slow $(RC_FACTOR_slow) fast $(RC_FACTOR_fast)" \
	FLOW_SDC=$($(1)_SDC) FLOW_MACROS="$($(1)_MACROS)" FLOW_NETLIST=$(BUILD)/$(1)/synth.v
layout = $(call layout_env,$*) $(LAYOUT) flow/lib/$(1).tcl > $(BUILD)/$*/$(1).log 2>&1 \
	|| { tail -30 $(BUILD)/$*/$(1).log; exit 1; }

$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v FORCE
	@scripts/stamp $@ $< flow/$*/floorplan.tcl $(call level_files,$*)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call layout,floorplan)

$(BUILD)/%/place.stamp: $(BUILD)/%/floorplan.odb FORCE
	@scripts/stamp $@ $< $(wildcard flow/$*/capture.tcl) $(call level_files,$*)

$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	$(call layout,place)

CLOCK_LIB := $(sort $(wildcard flow/lib/clock/*.tcl))

# the tree stage may also repair hold in the level's other modes, so it reads their constraints too
$(BUILD)/%/cts.stamp: $(BUILD)/%/place.odb FORCE
	@scripts/stamp $@ $< flow/$*/clock.tcl $(CLOCK_LIB) $(call level_files,$*) \
		$(foreach mode,$($*_MODES),constraints/$*.$(mode).sdc)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp
	$(call layout,cts)

$(BUILD)/%/grt.stamp: $(BUILD)/%/cts.odb FORCE
	@scripts/stamp $@ $< $(call level_files,$*)

$(BUILD)/%/grt.odb: $(BUILD)/%/grt.stamp
	$(call layout,grt)

$(BUILD)/%/route.stamp: $(BUILD)/%/grt.odb FORCE
	@scripts/stamp $@ $< $(call level_files,$*)

$(BUILD)/%/route.odb: $(BUILD)/%/route.stamp
	$(call layout,route)

# closing ECO on the routed database, the flow's last change to the layout
$(BUILD)/%/eco.stamp: $(BUILD)/%/route.odb FORCE
	@scripts/stamp $@ $< flow/$*/eco.tcl flow/lib/rc_corner.py =rc=$(RC_FACTOR_slow),$(RC_FACTOR_fast) $(call level_files,$*)

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.stamp
	$(call layout,eco)

# final database, DEF, netlist and SPEF
$(BUILD)/%/final.stamp: $(BUILD)/%/eco.odb FORCE
	@scripts/stamp $@ $< $(call level_files,$*)

$(BUILD)/%/final.odb: $(BUILD)/%/final.stamp
	$(call layout,final)

# parasitics at each RC corner, from the final extraction
RC_CORNERS := slow typ fast
RC_FACTOR_slow := 1.12
RC_FACTOR_typ := 1.0
RC_FACTOR_fast := 0.88

define rc_corner_rule
$$(BUILD)/%/final_$(1).spef: $$(BUILD)/%/final.odb flow/lib/rc_corner.py
	flow/lib/rc_corner.py $$(BUILD)/$$*/final.spef $$@ $$(RC_FACTOR_$(1))
endef
$(foreach corner,$(RC_CORNERS),$(eval $(call rc_corner_rule,$(corner))))

# netlist with supply pins, and the constraints of each mode as the final layout reads them
$(BUILD)/%/final_power.v: $(BUILD)/%/final.odb flow/handoff/netlist.tcl
	$(call layout_env,$*) $(LAYOUT) flow/handoff/netlist.tcl > $(BUILD)/$*/netlist.log 2>&1 \
		|| { tail -30 $(BUILD)/$*/netlist.log; exit 1; }

$(BUILD)/%/final_func.sdc: $(BUILD)/%/final_slow.spef flow/handoff/sdc.tcl constraints/%.func.sdc
	SDC_MODE=func $(call layout_env,$*) $(LAYOUT) flow/handoff/sdc.tcl > $(BUILD)/$*/sdc_func.log 2>&1 \
		|| { tail -30 $(BUILD)/$*/sdc_func.log; exit 1; }

$(BUILD)/%/final_shift.sdc: $(BUILD)/%/final_slow.spef flow/handoff/sdc.tcl constraints/%.shift.sdc
	SDC_MODE=shift $(call layout_env,$*) $(LAYOUT) flow/handoff/sdc.tcl > $(BUILD)/$*/sdc_shift.log 2>&1 \
		|| { tail -30 $(BUILD)/$*/sdc_shift.log; exit 1; }

# GDS, with the cells' and SRAMs' layouts from the kit
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/lib/gds.py
	klayout -zz -r flow/lib/gds.py -rd tech=$(PLATFORM)/sg13g2.lyt -rd design=$(BUILD)/$*/final.def \
		-rd lefs="$(TECH_LEF) $(SC_LEF) $(foreach m,$($*_MACROS),$(SRAM)/lef/$(m).lef)" \
		-rd cells="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$($*_MACROS),$(SRAM)/gds/$(m).gds)" \
		-rd out=$@ > $(BUILD)/$*/gds.log 2>&1 || { tail -20 $(BUILD)/$*/gds.log; exit 1; }

# routed timing, one session for each mode and corner
$(BUILD)/%/timing/done: $(BUILD)/%/final.odb flow/lib/timing.tcl $$(foreach mode,$$($$*_MODES),constraints/$$*.$$(mode).sdc)
	mkdir -p $(@D)
	for mode in $($*_MODES); do for corner in slow fast; do \
		TIMING_MODE=$$mode TIMING_CORNER=$$corner $(call layout_env,$*) $(LAYOUT) flow/lib/timing.tcl \
			> $(@D)/$${mode}_$$corner.log 2>&1 || { tail -30 $(@D)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	touch $@

# views for the level above, one session a corner
$(BUILD)/%/views.sdc: $$($$*_SDC)
	grep -v '^set_driving_cell' $< > $@

# a final view reads the parasitics of its own corner
view_spefs = $(if $(filter final,$($(1)_VIEW_STAGE)),$(foreach corner,$(RC_CORNERS),$(BUILD)/$(1)/final_$(corner).spef))

$(BUILD)/%/views.stamp: $(BUILD)/%/$$($$*_VIEW_STAGE).odb $(BUILD)/%/views.sdc $$(call view_spefs,$$*) FORCE
	@scripts/stamp $@ $(BUILD)/$*/$($*_VIEW_STAGE).odb $(BUILD)/$*/views.sdc $(call view_spefs,$*) \
		flow/lib/views.tcl flow/lib/common.tcl

$(BUILD)/%/views/done: $(BUILD)/%/views.stamp
	for corner in slow typ fast; do \
		VIEW_STAGE=$($*_VIEW_STAGE) VIEW_CORNER=$$corner VIEW_SDC=$(BUILD)/$*/views.sdc \
		$(call layout_env,$*) $(LAYOUT) flow/lib/views.tcl > $(BUILD)/$*/views_$$corner.log 2>&1 \
			|| { tail -30 $(BUILD)/$*/views_$$corner.log; exit 1; }; \
	done
	touch $@

# clock branches of the final layout at the slow corner
$(BUILD)/%/reports/final_branches.rpt: $(BUILD)/%/final_slow.spef flow/lib/clock/report.tcl flow/lib/clock/branches.tcl flow/$$*/setup.tcl
	$(call layout_env,$*) $(LAYOUT) flow/lib/clock/report.tcl > $(BUILD)/$*/branches.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/branches.log; exit 1; }

# pictures
$(BUILD)/%.png: $(BUILD)/%.odb flow/lib/picture.tcl
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ PICTURE_MACROS="$(tdc_part_MACROS)" QT_QPA_PLATFORM=offscreen \
		$(PICTURE) flow/lib/picture.tcl > $(BUILD)/$*.png.log 2>&1 || { tail -20 $(BUILD)/$*.png.log; exit 1; }

tdc_part-synth: $(BUILD)/tdc_part/synth.v
tdc_part-floorplan: $(BUILD)/tdc_part/floorplan.odb
tdc_part-place: $(BUILD)/tdc_part/place.odb $(BUILD)/tdc_part/place.png
tdc_part-cts: $(BUILD)/tdc_part/cts.odb
tdc_part-check: $(BUILD)/tdc_part/cts.odb
	scripts/check_chains $(BUILD)/tdc_part/cts.v 4
tdc_part-grt: $(BUILD)/tdc_part/grt.odb
tdc_part-route: $(BUILD)/tdc_part/route.odb
tdc_part-eco: $(BUILD)/tdc_part/eco.odb
tdc_part-final: $(BUILD)/tdc_part/final.odb $(BUILD)/tdc_part/final.gds $(BUILD)/tdc_part/final.png $(BUILD)/tdc_part/timing/done \
	$(BUILD)/tdc_part/reports/final_branches.rpt
	scripts/check_chains $(BUILD)/tdc_part/final.v 4
tdc_part-views: $(BUILD)/tdc_part/views/done
tdc_part: tdc_part-place tdc_part-cts tdc_part-check tdc_part-final tdc_part-views

# trial depths for sizing, beside the main build
DEPTHS := 6 7 8 12
depths: $(foreach depth,$(DEPTHS),$(BUILD)/tdc_part/depth$(depth)/synth.v)
$(foreach depth,$(DEPTHS),$(eval tdc_part/depth$(depth)_TOP := $(tdc_part_TOP)))
$(foreach depth,$(DEPTHS),$(eval tdc_part/depth$(depth)_RTL := $(tdc_part_RTL)))
$(foreach depth,$(DEPTHS),$(eval tdc_part/depth$(depth)_MACROS := $(tdc_part_MACROS)))
$(foreach depth,$(DEPTHS),$(eval tdc_part/depth$(depth)_SDC := $(tdc_part_SDC)))
$(foreach depth,$(DEPTHS),$(eval tdc_part/depth$(depth)_PARAMETERS := TUBE_DEPTH=$(depth)))

FORCE:

include flow/ixora_tdc/ixora_tdc.mk
include tools/equiv.mk
include scripts/checks.mk
include ci.mk
include scripts/timing.mk
include tools/sim.mk
