# chip top
.PHONY: ixora_tdc ixora_tdc-synth ixora_tdc-floorplan ixora_tdc-place ixora_tdc-cts
.PHONY: ixora_tdc-grt ixora_tdc-route ixora_tdc-eco ixora_tdc-final

ixora_tdc_TOP := ixora_tdc
ixora_tdc_RTL := rtl/lib/clock_gate.sv rtl/lib/clock_mux.sv rtl/lib/sram_2p_256x32.sv rtl/lib/sync_2ff.sv \
	$(sort $(wildcard rtl/top/*.sv))
ixora_tdc_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
ixora_tdc_SDC := constraints/ixora_tdc.func.sdc
ixora_tdc_PARAMETERS :=
ixora_tdc_MODES := func shift

# pads and the hardened partition
# The partition is a macro here, seen through the abstract that its own flow writes. Another folder with the
# same three files can stand in for it: make ixora_tdc-place PARTITION_VIEWS=folder
PARTITION_VIEWS ?= $(BUILD)/tdc_part/views
PARTITION_GDS ?= $(BUILD)/tdc_part/final.gds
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
ixora_tdc_stages := $(addprefix $(BUILD)/ixora_tdc/,floorplan.odb place.odb cts.odb grt.odb route.odb eco.odb final.odb timing/done \
	reports/cts_chains.rpt reports/final_chains.rpt reports/final_branches.rpt final_power.v final_func.sdc final_shift.sdc)
$(ixora_tdc_stages): export PARTITION_VIEWS := $(PARTITION_VIEWS)
$(ixora_tdc_stages): export IO_LEF := $(IO_LEF)
$(ixora_tdc_stages): export IO_LIB_SLOW := $(IO_LIB_SLOW)
$(ixora_tdc_stages): export IO_LIB_FAST := $(IO_LIB_FAST)
$(ixora_tdc_stages): export IO_LIB_TYP := $(IO_LIB_TYP)
$(ixora_tdc_stages): export BONDPAD_LEF := $(BONDPAD_LEF)

$(BUILD)/ixora_tdc/floorplan.stamp: $(BUILD)/ixora_tdc/synth.v FORCE
	@scripts/stamp $@ $< flow/ixora_tdc/floorplan.tcl flow/ixora_tdc/pads.tcl flow/ixora_tdc/pdn.tcl \
		flow/ixora_tdc/scan.tcl $(ixora_tdc_views) $(call level_files,ixora_tdc)

# the chains are stitched after the first placement
$(BUILD)/ixora_tdc/place.stamp: $(BUILD)/ixora_tdc/floorplan.odb FORCE
	@scripts/stamp $@ $< flow/ixora_tdc/scan.tcl $(call level_files,ixora_tdc)

# scan chains, traced pad to pad
$(BUILD)/ixora_tdc/reports/%_chains.rpt: $(BUILD)/ixora_tdc/%.odb flow/ixora_tdc/chains.tcl
	CHAINS_STAGE=$* $(call layout_env,ixora_tdc) $(LAYOUT) flow/ixora_tdc/chains.tcl > $(BUILD)/ixora_tdc/$*_chains.log 2>&1 \
		|| { tail -20 $(BUILD)/ixora_tdc/$*_chains.log; exit 1; }

# the final DEF as the open OpenROAD's database, for sign-off
$(BUILD)/ixora_tdc/final_open.odb: $(BUILD)/ixora_tdc/final.odb flow/ixora_tdc/export.tcl
	EXPORT_DEF=$(BUILD)/ixora_tdc/final.def EXPORT_ODB=$@ EXPORT_LEFS="$(IO_LEF) $(BONDPAD_LEF) \
	$(PARTITION_VIEWS)/tdc_part.lef $(foreach m,$(ixora_tdc_MACROS),$(SRAM)/lef/$(m).lef)" \
		openroad -no_init -exit flow/ixora_tdc/export.tcl > $(BUILD)/ixora_tdc/export.log 2>&1 \
		|| { tail -20 $(BUILD)/ixora_tdc/export.log; exit 1; }

# GDS
# The kit's cells, pads, bond pads and SRAMs and the partition's own GDS are merged under the routed DEF. The
# seal ring is then drawn in the top cell around the whole die, and the fill inside it. The seal ring
# script's width runs along y, so it is given the die's height as width. The fill is the flow's own
# (flow/lib/fill.py), on every layer that the kit's density rules count, because the Activ and poly step of
# the kit's filler does not end in reasonable time on a die of this size.
ixora_tdc_layouts := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
	$(PLATFORM)/gds/bondpad_70x70.gds $(foreach m,$(ixora_tdc_MACROS),$(SRAM)/gds/$(m).gds) \
	$(PARTITION_GDS)
FILL_LAYERS ?= activ poly metal top
klayout_kit = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
klayout_scripts := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

$(BUILD)/ixora_tdc/final.gds: $(BUILD)/ixora_tdc/final.odb flow/lib/gds.py flow/lib/fill.py
	klayout -zz -r flow/lib/gds.py -rd tech=$(PLATFORM)/sg13g2.lyt -rd design=$(BUILD)/ixora_tdc/final.def \
		-rd lefs="$(TECH_LEF) $(SC_LEF) $(IO_LEF) $(BONDPAD_LEF) $(PARTITION_VIEWS)/tdc_part.lef \
			$(foreach m,$(ixora_tdc_MACROS),$(SRAM)/lef/$(m).lef)" \
		-rd cells="$(ixora_tdc_layouts)" -rd out=$(@D)/merged.gds > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	$(klayout_kit) -r $(klayout_scripts)/sealring.py -rd input=$(@D)/merged.gds -rd output=$(@D)/sealed.gds \
		$$(awk '/^DIEAREA/ { printf "-rd width=%s -rd height=%s", $$8 / 1000, $$7 / 1000; exit }' $(@D)/final.def) \
		>> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	klayout -zz -r flow/lib/fill.py -rd input=$(@D)/sealed.gds -rd output=$@ -rd layers="$(FILL_LAYERS)" \
		> $(@D)/fill.log 2>&1 || { tail -20 $(@D)/fill.log; exit 1; }
	rm -f $(@D)/merged.gds $(@D)/sealed.gds

# picture
$(BUILD)/ixora_tdc/%.png: $(BUILD)/ixora_tdc/%.odb flow/ixora_tdc/picture.tcl
	PICTURE_DEF=$(BUILD)/ixora_tdc/$*.def PICTURE_PNG=$@ PICTURE_LEFS="$(IO_LEF) $(BONDPAD_LEF) \
	$(PARTITION_VIEWS)/tdc_part.lef $(foreach m,$(ixora_tdc_MACROS),$(SRAM)/lef/$(m).lef)" QT_QPA_PLATFORM=offscreen \
		$(PICTURE) flow/ixora_tdc/picture.tcl > $(BUILD)/ixora_tdc/$*.png.log 2>&1 || { tail -20 $(BUILD)/ixora_tdc/$*.png.log; exit 1; }

ixora_tdc-synth: $(BUILD)/ixora_tdc/synth.v
ixora_tdc-floorplan: $(BUILD)/ixora_tdc/floorplan.odb
ixora_tdc-place: $(BUILD)/ixora_tdc/place.odb $(BUILD)/ixora_tdc/place.png
ixora_tdc-cts: $(BUILD)/ixora_tdc/cts.odb $(BUILD)/ixora_tdc/cts.png $(BUILD)/ixora_tdc/reports/cts_chains.rpt
ixora_tdc-grt: $(BUILD)/ixora_tdc/grt.odb
ixora_tdc-route: $(BUILD)/ixora_tdc/route.odb
ixora_tdc-eco: $(BUILD)/ixora_tdc/eco.odb
ixora_tdc-final: $(BUILD)/ixora_tdc/final.odb $(BUILD)/ixora_tdc/final.gds $(BUILD)/ixora_tdc/final.png \
	$(BUILD)/ixora_tdc/final_open.odb $(BUILD)/ixora_tdc/timing/done $(BUILD)/ixora_tdc/reports/final_chains.rpt \
	$(BUILD)/ixora_tdc/reports/final_branches.rpt
ixora_tdc: ixora_tdc-place ixora_tdc-cts ixora_tdc-final
