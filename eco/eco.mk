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
tdc_part_eco_RTL := $(patsubst %,$(ECO_SOURCES)/%,$(tdc_part_RTL))
tdc_part_eco_MACROS := $(tdc_part_MACROS)
tdc_part_eco_SDC := $(tdc_part_SDC)
tdc_part_eco_PARAMETERS := $(tdc_part_PARAMETERS)

$(tdc_part_eco_RTL): $(ECO_SOURCES)/done
$(BUILD)/tdc_part_eco/synth.stamp: $(ECO_SOURCES)/done

tdc_part_eco-synth: $(BUILD)/tdc_part_eco/synth.v
