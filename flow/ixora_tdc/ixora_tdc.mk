# chip top
.PHONY: ixora_tdc ixora_tdc-synth ixora_tdc-floorplan ixora_tdc-place ixora_tdc-cts

ixora_tdc_TOP := ixora_tdc
ixora_tdc_RTL := rtl/lib/clock_gate.sv rtl/lib/clock_mux.sv rtl/lib/sram_2p_256x32.sv rtl/lib/sync_2ff.sv \
	$(sort $(wildcard rtl/top/*.sv))
ixora_tdc_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
ixora_tdc_SDC := constraints/ixora_tdc.func.sdc
ixora_tdc_PARAMETERS :=

# pads and the hardened partition
# The partition is a macro here, seen through the abstract that its own flow writes. Another folder with the
# same three files can stand in for it: make ixora_tdc-place PARTITION_VIEWS=folder
PARTITION_VIEWS ?= $(BUILD)/tdc_part/views
ixora_tdc_partition := $(addprefix $(PARTITION_VIEWS)/,tdc_part.lef tdc_part_slow.lib tdc_part_fast.lib)
IO_LEF := $(KIT)/sg13g2_io/lef/sg13g2_io.lef
IO_LIB_SLOW := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
IO_LIB_FAST := $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
IO_LIB_TYP := $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
BONDPAD_LEF := $(PLATFORM)/lef/bondpad_70x70.lef
ixora_tdc_views := $(IO_LEF) $(IO_LIB_SLOW) $(IO_LIB_FAST) $(IO_LIB_TYP) $(BONDPAD_LEF) $(ixora_tdc_partition)

ifeq ($(PARTITION_VIEWS),$(BUILD)/tdc_part/views)
$(ixora_tdc_partition): $(BUILD)/tdc_part/views/done
endif

# synthesis, with the partition as a black box
$(BUILD)/ixora_tdc/synth.stamp: $(ixora_tdc_partition) FORCE
	@scripts/stamp $@ $(ixora_tdc_RTL) $(ixora_tdc_SDC) tools/synth.tcl tools/tools.mk $(ixora_tdc_views) \
		=top=$(ixora_tdc_TOP) $(addprefix =macro=,$(ixora_tdc_MACROS)) =threads=$(THREADS)

$(BUILD)/ixora_tdc/synth.v: $(BUILD)/ixora_tdc/synth.stamp
	SYNTH_TOP=$(ixora_tdc_TOP) SYNTH_NETLIST=$@ SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(ixora_tdc_SDC) \
	SYNTH_FILES="$(ixora_tdc_RTL)" SYNTH_PARAMETERS="$(ixora_tdc_PARAMETERS)" \
	MACRO_LEFS="$(foreach m,$(ixora_tdc_MACROS),$(SRAM)/lef/$(m).lef) $(IO_LEF) $(PARTITION_VIEWS)/tdc_part.lef" \
	MACRO_LIBS_SLOW="$(foreach m,$(ixora_tdc_MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib) $(IO_LIB_SLOW) $(PARTITION_VIEWS)/tdc_part_slow.lib" \
		$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	scripts/cell_counts $@ $(SC_LEF) $(IO_LEF) $(PARTITION_VIEWS)/tdc_part.lef \
		$(foreach m,$(ixora_tdc_MACROS),$(SRAM)/lef/$(m).lef) | tee $(@D)/synth_counts.txt

# layout
ixora_tdc_stages := $(BUILD)/ixora_tdc/floorplan.odb $(BUILD)/ixora_tdc/place.odb $(BUILD)/ixora_tdc/cts.odb
$(ixora_tdc_stages): export PARTITION_VIEWS := $(PARTITION_VIEWS)
$(ixora_tdc_stages): export IO_LEF := $(IO_LEF)
$(ixora_tdc_stages): export IO_LIB_SLOW := $(IO_LIB_SLOW)
$(ixora_tdc_stages): export IO_LIB_FAST := $(IO_LIB_FAST)
$(ixora_tdc_stages): export IO_LIB_TYP := $(IO_LIB_TYP)
$(ixora_tdc_stages): export BONDPAD_LEF := $(BONDPAD_LEF)

$(BUILD)/ixora_tdc/floorplan.stamp: $(BUILD)/ixora_tdc/synth.v FORCE
	@scripts/stamp $@ $< flow/ixora_tdc/floorplan.tcl flow/ixora_tdc/pads.tcl flow/ixora_tdc/pdn.tcl \
		$(ixora_tdc_views) $(call level_files,ixora_tdc)

# picture
$(BUILD)/ixora_tdc/%.png: $(BUILD)/ixora_tdc/%.odb flow/ixora_tdc/picture.tcl
	PICTURE_DEF=$(BUILD)/ixora_tdc/$*.def PICTURE_PNG=$@ PICTURE_LEFS="$(IO_LEF) $(BONDPAD_LEF) \
	$(PARTITION_VIEWS)/tdc_part.lef $(foreach m,$(ixora_tdc_MACROS),$(SRAM)/lef/$(m).lef)" QT_QPA_PLATFORM=offscreen \
		$(PICTURE) flow/ixora_tdc/picture.tcl > $(BUILD)/ixora_tdc/$*.png.log 2>&1 || { tail -20 $(BUILD)/ixora_tdc/$*.png.log; exit 1; }

ixora_tdc-synth: $(BUILD)/ixora_tdc/synth.v
ixora_tdc-floorplan: $(BUILD)/ixora_tdc/floorplan.odb
ixora_tdc-place: $(BUILD)/ixora_tdc/place.odb $(BUILD)/ixora_tdc/place.png
ixora_tdc-cts: $(BUILD)/ixora_tdc/cts.odb $(BUILD)/ixora_tdc/cts.png
ixora_tdc: ixora_tdc-place ixora_tdc-cts
