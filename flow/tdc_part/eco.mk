# partition after the tube mask ECO
.PHONY: tdc_part_eco tdc_part_eco-patch tdc_part_eco-place tdc_part_eco-route tdc_part_eco-final tdc_part_eco-views

# The ECO starts from the released partition's final layout and netlist. They are read through content
# stamps and never named as prerequisites, so that no target here can rebuild the release.
tdc_part_eco_RELEASE := $(BUILD)/tdc_part
tdc_part_eco_RESULTS := $(BUILD)/tdc_part_eco
tdc_part_eco_MODES := $(tdc_part_MODES)
tdc_part_eco_VIEW_STAGE := final

# Every layout session here runs with the partition's own setup and constraints and keeps its results in
# the ECO's folder, also in the Makefile's rules for the final database, the RC corners and the views.
tdc_part_eco_env := FLOW_LEVEL=tdc_part FLOW_TOP=$(tdc_part_TOP) FLOW_RESULTS=$(tdc_part_eco_RESULTS) \
	FLOW_THREADS=$(THREADS) FLOW_SDC=$(tdc_part_SDC) FLOW_MACROS="$(tdc_part_MACROS)" \
	FLOW_NETLIST=$(tdc_part_eco_RESULTS)/synth.v
$(tdc_part_eco_RESULTS)/%: layout_env = $(tdc_part_eco_env)

tdc_part_eco_stage = ECO_STAGE=$(1) ECO_START=$(tdc_part_eco_RELEASE)/final.odb ECO_PATCH=$(tdc_part_eco_RESULTS)/eco.patch \
	$(tdc_part_eco_env) $(LAYOUT) flow/tdc_part/eco.tcl > $(tdc_part_eco_RESULTS)/eco_$(1).log 2>&1 \
	|| { tail -30 $(tdc_part_eco_RESULTS)/eco_$(1).log; exit 1; }
tdc_part_eco_files := flow/tdc_part/eco.tcl $(CLOCK_LIB) $(call level_files,tdc_part)

# patch, from the released netlist and the new synthesis
$(tdc_part_eco_RESULTS)/eco_patch.stamp: $(tdc_part_eco_RESULTS)/synth.v FORCE
	@scripts/stamp $@ $< $(tdc_part_eco_RELEASE)/final.v scripts/eco_patch.py $(SC_LIB_SLOW)

$(tdc_part_eco_RESULTS)/eco.patch: $(tdc_part_eco_RESULTS)/eco_patch.stamp
	scripts/eco_patch.py $(tdc_part_eco_RESULTS)/synth.v --released $(tdc_part_eco_RELEASE)/final.v --liberty $(SC_LIB_SLOW) \
		--endpoints-only --patch $@ --report $(@D)/eco_patch.rpt > $(@D)/eco_patch.log 2>&1 || { tail -20 $(@D)/eco_patch.log; exit 1; }

# layout stages
$(tdc_part_eco_RESULTS)/patch.stamp: $(tdc_part_eco_RESULTS)/eco.patch FORCE
	@scripts/stamp $@ $< $(tdc_part_eco_RELEASE)/final.odb $(tdc_part_eco_files)

$(tdc_part_eco_RESULTS)/patch.odb: $(tdc_part_eco_RESULTS)/patch.stamp
	$(call tdc_part_eco_stage,patch)

$(tdc_part_eco_RESULTS)/place.stamp: $(tdc_part_eco_RESULTS)/patch.odb FORCE
	@scripts/stamp $@ $< $(tdc_part_eco_RESULTS)/eco.patch $(tdc_part_eco_files) \
		$(foreach mode,$(tdc_part_MODES),constraints/tdc_part.$(mode).sdc)

$(tdc_part_eco_RESULTS)/place.odb: $(tdc_part_eco_RESULTS)/place.stamp
	$(call tdc_part_eco_stage,place)

$(tdc_part_eco_RESULTS)/route.stamp: $(tdc_part_eco_RESULTS)/place.odb FORCE
	@scripts/stamp $@ $< $(tdc_part_eco_files)

$(tdc_part_eco_RESULTS)/route.odb: $(tdc_part_eco_RESULTS)/route.stamp
	$(call tdc_part_eco_stage,route)

# The Makefile's rules find a level's setup and constraints by the folder's name, so the stamp of the final
# stage, the routed timing and the branch report are written out here for the partition's own.
$(tdc_part_eco_RESULTS)/final.stamp: $(tdc_part_eco_RESULTS)/route.odb FORCE
	@scripts/stamp $@ $< $(call level_files,tdc_part)

$(tdc_part_eco_RESULTS)/timing/done: $(tdc_part_eco_RESULTS)/final.odb flow/lib/timing.tcl \
		$(foreach mode,$(tdc_part_MODES),constraints/tdc_part.$(mode).sdc)
	mkdir -p $(@D)
	for mode in $(tdc_part_MODES); do for corner in slow fast; do \
		TIMING_MODE=$$mode TIMING_CORNER=$$corner $(tdc_part_eco_env) $(LAYOUT) flow/lib/timing.tcl \
			> $(@D)/$${mode}_$$corner.log 2>&1 || { tail -30 $(@D)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	touch $@

$(tdc_part_eco_RESULTS)/reports/final_branches.rpt: $(tdc_part_eco_RESULTS)/final_slow.spef flow/lib/clock/report.tcl \
		flow/lib/clock/branches.tcl flow/tdc_part/setup.tcl
	$(tdc_part_eco_env) $(LAYOUT) flow/lib/clock/report.tcl > $(tdc_part_eco_RESULTS)/branches.log 2>&1 \
		|| { tail -20 $(tdc_part_eco_RESULTS)/branches.log; exit 1; }

tdc_part_eco-patch: $(tdc_part_eco_RESULTS)/patch.odb
tdc_part_eco-place: $(tdc_part_eco_RESULTS)/place.odb
tdc_part_eco-route: $(tdc_part_eco_RESULTS)/route.odb
tdc_part_eco-final: $(tdc_part_eco_RESULTS)/final.odb $(tdc_part_eco_RESULTS)/final.gds \
	$(foreach corner,$(RC_CORNERS),$(tdc_part_eco_RESULTS)/final_$(corner).spef) $(tdc_part_eco_RESULTS)/timing/done \
	$(tdc_part_eco_RESULTS)/reports/final_branches.rpt
	scripts/check_chains $(tdc_part_eco_RESULTS)/final.v 4
tdc_part_eco-views: $(tdc_part_eco_RESULTS)/views/done
tdc_part_eco: tdc_part_eco-final tdc_part_eco-views
