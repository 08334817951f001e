# equivalence: the last current netlist of each level against its RTL, with scan held off
.PHONY: equiv equiv-tdc_part equiv-ixora_tdc

EQUIV_LEVELS := tdc_part ixora_tdc
EQUIV_STAGES := final route grt cts place floorplan synth
EQUIV_REFERENCE := gatesyn ref
EQUIV_THREADS := 4
EQUIV_MEMORY := 16

# CI gives the two levels some minutes each; the checker ends at its budget and that is a failure
EQUIV_BUDGET := 300

# make equiv-LEVEL EQUIV_STAGE=place proves that netlist even where it is not current, and EQUIV_NETLIST=FILE
# proves any netlist of the level, such as a damaged copy, in the folder EQUIV_FOLDER if given
EQUIV_STAGE ?=
EQUIV_NETLIST ?=
EQUIV_FOLDER ?=

# scan off at every level
# The checker holds scan_en_i only up to the chip's input pad, which it compares as a box, so the netlist copy
# ties the enable and data pins of every scan flop low. It refuses a flop whose enable is not scan_en_i through
# buffers, inverter pairs and input pads alone.
EQUIV_CONSTANTS := scan_en_i=0 test_mode_i=0
EQUIV_REMOVED_PORTS := scan_out_o
EQUIV_SCAN_ENABLE := scan_en_i
EQUIV_SCAN_CELLS := sg13g2_sdf*
EQUIV_BUFFERS := sg13g2_buf_* sg13g2_dlygate*
EQUIV_INVERTERS := sg13g2_inv_*

# partition, with the SRAMs compared at their pins
tdc_part_EQUIV_SOURCES = $(tdc_part_RTL)
tdc_part_EQUIV_LIBS = $(SC_LIB_SLOW) $(foreach m,$(tdc_part_MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)
tdc_part_EQUIV_CLOCKS := clk

# chip top, with the partitions, SRAMs and pads compared at their pins
# The reference reads the partition's RTL for its ports alone. The pads of removed ports come off the
# netlist copy as well, and the bond pads, corners and fillers of the ring have no models.
ixora_tdc_EQUIV_SOURCES = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv)) \
	$(sort $(wildcard rtl/top/*.sv))
ixora_tdc_EQUIV_LIBS = $(SC_LIB_SLOW) $(IO_LIB_SLOW) \
	$(foreach m,$(ixora_tdc_MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)
ixora_tdc_EQUIV_CLOCKS := clk_core_i clk_link_i spi_sck_i
ixora_tdc_EQUIV_BLACKBOXES := tdc_part
ixora_tdc_EQUIV_PADS := bondpad_* sg13g2_IOPad*
ixora_tdc_EQUIV_IGNORED_CELLS := bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 \
	sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000

# settings of the stamps that shape the logic, so that a netlist built with others is not current
equiv_words = =top=$($(1)_TOP) $(addprefix =parameter=,$($(1)_PARAMETERS)) $(addprefix =macro=,$($(1)_MACROS))

equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%:
	@EQUIV_LEVEL=$* EQUIV_TOP=$($*_TOP) EQUIV_RESULTS=$(BUILD)/$* EQUIV_WORK=$(or $(EQUIV_FOLDER),$(BUILD)/equiv/$*) \
	EQUIV_STAGES="$(EQUIV_STAGES)" EQUIV_STAGE="$(EQUIV_STAGE)" EQUIV_NETLIST="$(EQUIV_NETLIST)" \
	EQUIV_WORDS="$(call equiv_words,$*)" \
	EQUIV_SOURCES="$($*_EQUIV_SOURCES)" EQUIV_PARAMETERS="$($*_PARAMETERS)" EQUIV_LIBS="$($*_EQUIV_LIBS)" \
	EQUIV_BLACKBOXES="$($*_EQUIV_BLACKBOXES)" EQUIV_CLOCKS="$($*_EQUIV_CLOCKS)" \
	EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" \
	EQUIV_SCAN_ENABLE=$(EQUIV_SCAN_ENABLE) EQUIV_SCAN_CELLS="$(EQUIV_SCAN_CELLS)" \
	EQUIV_BUFFERS="$(EQUIV_BUFFERS)" EQUIV_INVERTERS="$(EQUIV_INVERTERS)" \
	EQUIV_PADS="$($*_EQUIV_PADS)" EQUIV_IGNORED_CELLS="$($*_EQUIV_IGNORED_CELLS)" \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_MEMORY=$(EQUIV_MEMORY) \
	EQUIV_REFERENCE="$(EQUIV_REFERENCE)" EQUIVALENCE="$(EQUIVALENCE)" \
		tools/equiv/prove.sh
