# tube mask ECO: patched copies of the RTL and bench, and the patched partition's synthesis
.PHONY: eco-sources tdc_part_eco-synth

ECO_SOURCES := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The copies are laid anew whenever the released sources or a patch change, so that a patch never applies
# on top of an earlier one.
$(ECO_SOURCES)/sources.stamp: FORCE
	@scripts/stamp $@ $(sort $(wildcard rtl/*/*.sv)) $(sort $(shell find tb -type f)) $(ECO_PATCHES)

$(ECO_SOURCES)/done: $(ECO_SOURCES)/sources.stamp
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SOURCES)/done

# the patched partition, synthesized with the released settings
tdc_part_eco_TOP := $(tdc_part_TOP)
# RTL files that the patch adds beside the released ones (the kept OR of the mask's readback)
ECO_RTL_ADDED := $(filter-out $(wildcard rtl/*/*.sv),$(patsubst b/%,%,$(shell sed -n 's|^+++ \(b/rtl/[^[:space:]]*\).*|\1|p' eco/rtl.patch)))
tdc_part_eco_RTL := $(sort $(patsubst %,$(ECO_SOURCES)/%,$(tdc_part_RTL) $(ECO_RTL_ADDED)))
tdc_part_eco_MACROS := $(tdc_part_MACROS)
tdc_part_eco_SDC := $(tdc_part_SDC)
tdc_part_eco_PARAMETERS := $(tdc_part_PARAMETERS)

$(tdc_part_eco_RTL): $(ECO_SOURCES)/done
$(BUILD)/tdc_part_eco/synth.stamp: $(ECO_SOURCES)/done

tdc_part_eco-synth: $(BUILD)/tdc_part_eco/synth.v

# equivalence of the ECO'd partition's final netlist with the patched RTL, by the partition's own proof
.PHONY: equiv-tdc_part_eco
equiv-tdc_part_eco: $(ECO_SOURCES)/done
	@$(MAKE) -s --no-print-directory equiv-tdc_part EQUIV_NETLIST=$(BUILD)/tdc_part_eco/final.v \
		EQUIV_FOLDER=$(BUILD)/equiv/tdc_part_eco tdc_part_RTL="$(tdc_part_eco_RTL)"

# the ECO'd partition's own clock tree figures, as timing-clock-part gives them for the release
.PHONY: eco-clock-part register-trace-eco
eco_part_timing = $(call layout_env,tdc_part) FLOW_RESULTS=$(BUILD)/tdc_part_eco TIMING_STAGE=final \
	TIMING_NETLIST=$(BUILD)/tdc_part_eco/final.v TIMING_SPEF=$(BUILD)/tdc_part_eco/final.spef TIMING_PARTS=

eco-clock-part:
	@$(MAKE) -s --no-print-directory timing-clock-part 'timing_part=$(eco_part_timing)' \
		TIMING_WORK=$(BUILD)/eco_checks/clock_part

# the register check's exception for the spectra queue, on the ECO'd partition's netlists
register-trace-eco: $(BUILD)/tdc_part_eco/synth.v $(BUILD)/tdc_part_eco/final.v
	tests/register_trace/run.sh $(BUILD)/tdc_part_eco/synth.v $(REGISTER_TRACE_WORK)/eco_synth
	tests/register_trace/run.sh $(BUILD)/tdc_part_eco/final.v $(REGISTER_TRACE_WORK)/eco_final

# the ECO'd partition's constraints of each mode as its final layout reads them, for the hand-off
$(BUILD)/tdc_part_eco/final_func.sdc $(BUILD)/tdc_part_eco/final_shift.sdc: $(BUILD)/tdc_part_eco/final_%.sdc: \
		$(BUILD)/tdc_part_eco/final_slow.spef flow/handoff/sdc.tcl constraints/tdc_part.%.sdc
	SDC_MODE=$* $(tdc_part_eco_env) $(LAYOUT) flow/handoff/sdc.tcl > $(BUILD)/tdc_part_eco/sdc_$*.log 2>&1 \
		|| { tail -30 $(BUILD)/tdc_part_eco/sdc_$*.log; exit 1; }

$(BUILD)/tdc_part_eco/final_power.v: $(BUILD)/tdc_part_eco/final.odb flow/handoff/netlist.tcl
	$(tdc_part_eco_env) $(LAYOUT) flow/handoff/netlist.tcl > $(BUILD)/tdc_part_eco/netlist.log 2>&1 \
		|| { tail -30 $(BUILD)/tdc_part_eco/netlist.log; exit 1; }

# the pin timing data sheet from the ECO'd chip
.PHONY: pin-timing-eco
pin-timing-eco: $(BUILD)/ixora_tdc_eco/final.odb
	@$(MAKE) -s --no-print-directory pin-timing PARTITION_VIEWS=$(BUILD)/tdc_part_eco/views \
		'layout_env=$(call layout_env,ixora_tdc) FLOW_RESULTS=$(BUILD)/ixora_tdc_eco' \
		PIN_TIMING_WORK=$(BUILD)/pin_timing_eco
