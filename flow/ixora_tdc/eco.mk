# chip top after the partition's ECO
.PHONY: ixora_tdc_eco eco-checks eco-views eco-timing eco-layout eco-sim eco-power test-compare-views

include tools/eco_sim.mk

# The top keeps its released cells, wires and clock tree, and only its four partition copies take the ECO'd
# partition. The released folders are read through content stamps and never named as prerequisites, so that
# no ECO target can rebuild the release.
RELEASED_TOP ?= $(BUILD)/ixora_tdc
RELEASED_PART ?= $(BUILD)/tdc_part
ECO_PARTITION ?= $(BUILD)/tdc_part_eco
ECO_RESULTS := $(BUILD)/ixora_tdc_eco
ECO_WORK ?= $(BUILD)/eco_checks

eco_views := $(addprefix $(ECO_PARTITION)/views/,tdc_part.lef tdc_part_slow.lib tdc_part_typ.lib tdc_part_fast.lib)
eco_env = $(call layout_env,ixora_tdc) FLOW_RESULTS=$(ECO_RESULTS) FLOW_NETLIST=$(ECO_RESULTS)/synth.v \
	ECO_START=$(RELEASED_TOP)
eco_make = $(MAKE) -s --no-print-directory

eco_stages := $(addprefix $(ECO_RESULTS)/,final.odb timing/done final_power.v final_func.sdc final_shift.sdc)
$(eco_stages): export PARTITION_VIEWS := $(ECO_PARTITION)/views
$(eco_stages): export IO_LEF := $(IO_LEF)
$(eco_stages): export IO_LIB_SLOW := $(IO_LIB_SLOW)
$(eco_stages): export IO_LIB_FAST := $(IO_LIB_FAST)
$(eco_stages): export IO_LIB_TYP := $(IO_LIB_TYP)
$(eco_stages): export BONDPAD_LEF := $(BONDPAD_LEF)

# released database with the new views
$(ECO_RESULTS)/final.stamp: FORCE
	@scripts/stamp $@ $(addprefix $(RELEASED_TOP)/,final.odb final.spef synth.v) $(eco_views) flow/ixora_tdc/eco.tcl \
		$(foreach mode,$(ixora_tdc_MODES),constraints/ixora_tdc.$(mode).sdc) $(filter-out $(ixora_tdc_partition),$(ixora_tdc_views)) \
		$(call level_files,ixora_tdc)

$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/final.stamp
	cp $(RELEASED_TOP)/synth.v $(ECO_RESULTS)/synth.v
	$(eco_env) $(LAYOUT) flow/ixora_tdc/eco.tcl > $(ECO_RESULTS)/eco.log 2>&1 || { tail -30 $(ECO_RESULTS)/eco.log; exit 1; }

# routed timing, one session for each mode and corner
$(ECO_RESULTS)/timing/done: $(ECO_RESULTS)/final.odb flow/lib/timing.tcl $(foreach mode,$(ixora_tdc_MODES),constraints/ixora_tdc.$(mode).sdc)
	mkdir -p $(@D)
	for mode in $(ixora_tdc_MODES); do for corner in slow fast; do \
		TIMING_MODE=$$mode TIMING_CORNER=$$corner $(eco_env) $(LAYOUT) flow/lib/timing.tcl \
			> $(@D)/$${mode}_$$corner.log 2>&1 || { tail -30 $(@D)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	touch $@

# hand-off netlist and constraints; the RC corner SPEFs come from the Makefile's rule
$(ECO_RESULTS)/final_power.v: $(ECO_RESULTS)/final.odb flow/handoff/netlist.tcl
	$(eco_env) $(LAYOUT) flow/handoff/netlist.tcl > $(ECO_RESULTS)/netlist.log 2>&1 \
		|| { tail -30 $(ECO_RESULTS)/netlist.log; exit 1; }

$(ECO_RESULTS)/final_func.sdc $(ECO_RESULTS)/final_shift.sdc: $(ECO_RESULTS)/final_%.sdc: $(ECO_RESULTS)/final_slow.spef \
		flow/handoff/sdc.tcl constraints/ixora_tdc.%.sdc
	SDC_MODE=$* $(eco_env) $(LAYOUT) flow/handoff/sdc.tcl > $(ECO_RESULTS)/sdc_$*.log 2>&1 \
		|| { tail -30 $(ECO_RESULTS)/sdc_$*.log; exit 1; }

# the final DEF as the open OpenROAD's database, for sign-off
$(ECO_RESULTS)/final_open.odb: $(ECO_RESULTS)/final.odb flow/ixora_tdc/export.tcl
	EXPORT_DEF=$(ECO_RESULTS)/final.def EXPORT_ODB=$@ EXPORT_LEFS="$(IO_LEF) $(BONDPAD_LEF) \
	$(ECO_PARTITION)/views/tdc_part.lef $(foreach m,$(ixora_tdc_MACROS),$(SRAM)/lef/$(m).lef)" \
		$(PICTURE) flow/ixora_tdc/export.tcl > $(ECO_RESULTS)/export.log 2>&1 \
		|| { tail -20 $(ECO_RESULTS)/export.log; exit 1; }

# GDS
# The same merge, seal ring and fill as the released chip, with the ECO'd partition's GDS in place of the
# released one. The steps are written out again, since the released rule names the released folder and its
# make include is frozen with release 1.3.
eco_layouts := $(filter-out $(PARTITION_GDS),$(ixora_tdc_layouts)) $(ECO_PARTITION)/final.gds

$(ECO_RESULTS)/gds.stamp: $(ECO_RESULTS)/final.odb FORCE
	@scripts/stamp $@ $(ECO_RESULTS)/final.def $(ECO_PARTITION)/final.gds $(ECO_PARTITION)/views/tdc_part.lef \
		flow/lib/gds.py flow/lib/fill.py $(addprefix =fill=,$(FILL_LAYERS))

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/gds.stamp
	klayout -zz -r flow/lib/gds.py -rd tech=$(PLATFORM)/sg13g2.lyt -rd design=$(@D)/final.def \
		-rd lefs="$(TECH_LEF) $(SC_LEF) $(IO_LEF) $(BONDPAD_LEF) $(ECO_PARTITION)/views/tdc_part.lef \
			$(foreach m,$(ixora_tdc_MACROS),$(SRAM)/lef/$(m).lef)" \
		-rd cells="$(eco_layouts)" -rd out=$(@D)/merged.gds > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	$(klayout_kit) -r $(klayout_scripts)/sealring.py -rd input=$(@D)/merged.gds -rd output=$(@D)/sealed.gds \
		$$(awk '/^DIEAREA/ { printf "-rd width=%s -rd height=%s", $$8 / 1000, $$7 / 1000; exit }' $(@D)/final.def) \
		>> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	klayout -zz -r flow/lib/fill.py -rd input=$(@D)/sealed.gds -rd output=$@ -rd layers="$(FILL_LAYERS)" \
		> $(@D)/fill.log 2>&1 || { tail -20 $(@D)/fill.log; exit 1; }
	rm -f $(@D)/merged.gds $(@D)/sealed.gds

eco_handoff := $(addprefix $(ECO_RESULTS)/,final.odb final.gds final_open.odb timing/done final_power.v \
	$(foreach corner,$(RC_CORNERS),final_$(corner).spef) $(foreach mode,$(ixora_tdc_MODES),final_$(mode).sdc))

ixora_tdc_eco: $(eco_handoff)
	@echo "routed timing of the ECO'd chip against the release (worst and total slack, ns)"
	@for mode in $(ixora_tdc_MODES); do for corner in slow fast; do \
		paste $(RELEASED_TOP)/reports/final_$${mode}_$$corner.rpt $(ECO_RESULTS)/reports/final_$${mode}_$$corner.rpt \
			| awk -v name="$$mode $$corner" '{ line = line sprintf("  %s %s -> %s", $$1, $$2, $$4) } END { print name ":" line }'; \
	done; done

# checks on the ECO'd layouts
# Each group runs after another's miss, and the target fails at the end if any did.
eco-checks:
	@status=0; for target in eco-views eco-timing eco-layout eco-sim eco-power; do \
		echo "== $$target"; $(eco_make) $$target || status=1; done; exit $$status

# partition views, released against ECO'd
ECO_VIEW_TIME_PS ?= 20
ECO_VIEW_CAP_FF ?= 1

eco-views:
	@scripts/compare_views.py $(RELEASED_PART)/views $(ECO_PARTITION)/views \
		--time-limit-ps $(ECO_VIEW_TIME_PS) --cap-limit-ff $(ECO_VIEW_CAP_FF) --pending-key tdc_part_eco.views.port_match

test-compare-views:
	@scripts/test_compare_views.sh $(RELEASED_PART)/views $(ECO_WORK)/compare_views

# flat timing and clock tree figures, with the limits of scripts/timing.mk
eco_timing = TIMING_STAGE=final TIMING_NETLIST=$(ECO_RESULTS)/final.v TIMING_SPEF=$(ECO_RESULTS)/final.spef \
	TIMING_PART_NETLIST=$(ECO_PARTITION)/final.v TIMING_PART_SPEF=$(ECO_PARTITION)/final.spef \
	PARTITION_VIEWS=$(ECO_PARTITION)/views TIMING_WORK=$(ECO_WORK)/timing

eco-timing: $(ECO_RESULTS)/final.odb
	@status=0; for target in timing-flat timing-clock; do \
		$(eco_make) $$target $(eco_timing) || status=1; done; exit $$status

# floorplan and flow checks
# The flow check takes a routed level's slack from the reports under $(BUILD)/LEVEL, so both checks run with a
# build folder whose level folders are links to the ECO'd results.
eco_levels = $(ECO_WORK)/levels
eco_check = BUILD=$(eco_levels) CHECK_STAGE=final
# Pending rows of the ECO'd databases are keyed by the ECO'd levels' names.
eco_check_ixora_tdc = $(eco_check) CHECK_DATABASE=$(ECO_RESULTS)/final.odb CHECK_WORK=$(ECO_WORK)/checks/ixora_tdc \
	PARTITION_VIEWS=$(ECO_PARTITION)/views CHECK_PENDING_LEVEL=ixora_tdc_eco
eco_check_tdc_part = $(eco_check) CHECK_DATABASE=$(ECO_PARTITION)/final.odb CHECK_WORK=$(ECO_WORK)/checks/tdc_part \
	CHECK_PENDING_LEVEL=tdc_part_eco

eco-layout: $(ECO_RESULTS)/timing/done
	@mkdir -p $(eco_levels)
	@ln -sfn $(abspath $(ECO_RESULTS)) $(eco_levels)/ixora_tdc
	@ln -sfn $(abspath $(ECO_PARTITION)) $(eco_levels)/tdc_part
	@status=0; for check in floorplan flow; do \
		$(eco_make) check-$$check-ixora_tdc $(eco_check_ixora_tdc) || status=1; \
		$(eco_make) check-$$check-tdc_part $(eco_check_tdc_part) || status=1; \
	done; exit $$status

# simulation checks on the ECO'd netlists, the patched RTL and its bench
eco_sim = SIM_WORK=$(ECO_WORK)/sim SIM_PART_NETLIST=$(ECO_PARTITION)/final.v SIM_CHIP_NETLIST=$(ECO_RESULTS)/final.v \
	SIM_RTL="$(patsubst %,$(ECO_SOURCES)/%,$(SIM_RTL) $(ECO_RTL_ADDED))" \
	XPROP_RTL="$(patsubst %,$(ECO_SOURCES)/%,$(SIM_RTL) $(ECO_RTL_ADDED))" \
	XPROP_TOP_RTL="$(patsubst %,$(ECO_SOURCES)/%,$(SIM_TOP_RTL))" SIMULATOR="$(ECO_SIMULATOR)"

eco-sim: $(ECO_RESULTS)/final.odb $(ECO_SOURCES)/done
	@status=0; for target in sim-scan-tdc_part sim-scan-ixora_tdc sim-xprop-rtl sim-xprop-netlist sim-restart; do \
		$(eco_make) $$target $(eco_sim) || status=1; done; exit $$status

# idle power by clock branch, released against ECO'd
# Both chips run the idle and sustained windows of sim-power, the release on its own bench and the ECO on the
# patched one. The idle share of sustained power is judged by sim-power itself and stays pending on the
# release, so its limit is lifted here, where only the rise of the idle figure decides.
ECO_POWER_RISE_MW ?= 0.03
eco_power_pct := 100
eco_power_released = SIM_WORK=$(ECO_WORK)/released SIM_PART_NETLIST=$(RELEASED_PART)/final.v \
	POWER_CHIP_NETLIST=$(RELEASED_TOP)/final.v POWER_DATABASE=$(RELEASED_PART)/final.odb \
	POWER_SPEF=$(RELEASED_PART)/final.spef POWER_CHIP_SPEF=$(RELEASED_TOP)/final.spef POWER_LIMIT_PCT=$(eco_power_pct)
eco_power_eco = SIM_WORK=$(ECO_WORK)/sim SIM_PART_NETLIST=$(ECO_PARTITION)/final.v \
	POWER_CHIP_NETLIST=$(ECO_RESULTS)/final.v POWER_DATABASE=$(ECO_PARTITION)/final.odb \
	POWER_SPEF=$(ECO_PARTITION)/final.spef POWER_CHIP_SPEF=$(ECO_RESULTS)/final.spef POWER_LIMIT_PCT=$(eco_power_pct) \
	SIMULATOR="$(ECO_SIMULATOR)"

eco_power_run = $(eco_make) sim-power $(2) > $(ECO_WORK)/power_$(1).log 2>&1 \
	|| { tail -20 $(ECO_WORK)/power_$(1).log; echo "FAIL eco-power: sim-power on the $(1) chip"; exit 1; }

eco-power: $(ECO_RESULTS)/final.odb $(ECO_SOURCES)/done
	@mkdir -p $(ECO_WORK)
	@$(call eco_power_run,released,$(eco_power_released))
	@$(call eco_power_run,eco,$(eco_power_eco))
	@scripts/compare_power.py $(ECO_WORK)/released/power/chip_$(eco_power_pct).rpt \
		$(ECO_WORK)/sim/power/chip_$(eco_power_pct).rpt --rise-mw $(ECO_POWER_RISE_MW)
