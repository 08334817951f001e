# continuous integration: the test command that the README gives
CI_OUT := $(BUILD)/ci
SIGNOFF := signoff
CI_FUNCTION := lock,design,bench,mutants,coverage
CI_STAGE := final

.PHONY: ci ci-function ci-flow ci-checks ci-early ci-equiv signoff model

ci: ci-function ci-flow ci-checks ci-early ci-equiv
	@echo "ci: every step passed"

# The function checks run on the ECO'd levels, whose patched RTL and bench hold the released ones; the released
# RTL and bench are held by the lock.
ci-function:
	$(MAKE) eco-sources
	$(SIGNOFF) run signoff/tdc_part_eco.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/tdc_part_eco.function
	$(SIGNOFF) run signoff/ixora_tdc_eco.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/ixora_tdc_eco.function
	$(MAKE) sim-units

# both levels at full size through detailed routing, then the ECO stages of both, the chip's without its GDS
ci-flow:
	$(MAKE) tdc_part ixora_tdc
	$(MAKE) tdc_part_eco $(BUILD)/ixora_tdc_eco/timing/done

ci-checks: ci-flow
	$(MAKE) check-flow-tdc_part check-flow-ixora_tdc check-floorplan-tdc_part check-floorplan-ixora_tdc \
		CHECK_STAGE=$(CI_STAGE)
	$(MAKE) test-checks
	$(MAKE) eco-layout
	scripts/test_eco_patch.sh
	$(MAKE) test-compare-views

ci-early: ci-flow
	$(SIGNOFF) run signoff/tdc_part.toml --early $(BUILD)/tdc_part/place.def -j $(THREADS) --out $(CI_OUT)/tdc_part.early
	$(SIGNOFF) run signoff/ixora_tdc.toml --early $(BUILD)/ixora_tdc/place.def -j $(THREADS) --out $(CI_OUT)/ixora_tdc.early

ci-equiv: ci-flow
	$(MAKE) equiv-tdc_part equiv-ixora_tdc equiv-tdc_part_eco
	$(MAKE) test-equiv
	$(MAKE) register-trace

# sign-off of every level from the RTL to GDS, then the project's own checks; every step runs, and the
# target fails at the end if any did
# Release 1.3's databases are built first, and the ECO'd levels, which are what is signed off, from them.
signoff:
	@status=0; \
	$(MAKE) tdc_part ixora_tdc || status=1; \
	$(MAKE) tdc_part_eco ixora_tdc_eco || status=1; \
	$(SIGNOFF) run signoff/tdc_part_eco.toml -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/ixora_tdc_eco.toml -j $(THREADS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-clock-part || status=1; \
	$(MAKE) timing-tm2 TM2_GDS=$(BUILD)/ixora_tdc_eco/final.gds TM2_DEF=$(BUILD)/ixora_tdc_eco/final.def \
		TIMING_WORK=$(BUILD)/eco_checks/tm2 || status=1; \
	$(MAKE) equiv-tdc_part_eco equiv-ixora_tdc || status=1; \
	$(MAKE) register-trace-eco || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some steps failed, see above"; exit 1; fi; \
	echo "signoff: every step passed"

# protocol models, outside CI
model:
	model/run.sh

# hand-off views of both levels, each from the stage that makes it: GDS from the final layouts (the chip's with
# seal ring and fill), the partition's abstract and Liberty views, the final netlists with and without supply
# pins, SPEF at each RC corner and the constraints of each mode as the final layout reads them
HANDOFF := $(BUILD)/handoff
handoff_views = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final_power.v \
	$(foreach corner,$(RC_CORNERS),$(BUILD)/$(1)/final_$(corner).spef) \
	$(foreach mode,$($(1)_MODES),$(BUILD)/$(1)/final_$(mode).sdc)
handoff_copy = mkdir -p $(HANDOFF)/$(2) && cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(2)/$(2).gds && \
	cp $(BUILD)/$(1)/final.v $(HANDOFF)/$(2)/$(2).v && cp $(BUILD)/$(1)/final_power.v $(HANDOFF)/$(2)/$(2)_power.v && \
	for corner in $(RC_CORNERS); do cp $(BUILD)/$(1)/final_$$corner.spef $(HANDOFF)/$(2)/$(2)_$$corner.spef; done && \
	for mode in $($(1)_MODES); do cp $(BUILD)/$(1)/final_$$mode.sdc $(HANDOFF)/$(2)/$(2)_$$mode.sdc; done

# The hand-off is the ECO'd design, under the levels' own names.
ixora_tdc_eco_MODES := $(ixora_tdc_MODES)

.PHONY: handoff
handoff: tdc_part_eco ixora_tdc_eco $(call handoff_views,tdc_part_eco) $(call handoff_views,ixora_tdc_eco)
	rm -rf $(HANDOFF)
	$(call handoff_copy,tdc_part_eco,tdc_part)
	cp $(BUILD)/tdc_part_eco/views/tdc_part.lef $(HANDOFF)/tdc_part/
	for corner in $(RC_CORNERS); do cp $(BUILD)/tdc_part_eco/views/tdc_part_$$corner.lib $(HANDOFF)/tdc_part/; done
	$(call handoff_copy,ixora_tdc_eco,ixora_tdc)
	ls -l $(HANDOFF)/*

# the layout pictures that the README and the run records show, drawn small from the final layouts
.PHONY: pictures
pictures: tdc_part ixora_tdc
	mkdir -p doc/images
	PICTURE_DEF=$(BUILD)/tdc_part/final.def PICTURE_PNG=doc/images/tdc_part.png PICTURE_WIDTH=800 \
	PICTURE_LEFS="$(foreach m,$(tdc_part_MACROS),$(SRAM)/lef/$(m).lef)" QT_QPA_PLATFORM=offscreen \
	$(PICTURE) flow/ixora_tdc/picture.tcl > $(BUILD)/pictures.log 2>&1
	PICTURE_DEF=$(BUILD)/ixora_tdc/final.def PICTURE_PNG=doc/images/ixora_tdc.png PICTURE_WIDTH=800 \
	PICTURE_LEFS="$(IO_LEF) $(BONDPAD_LEF) $(PARTITION_VIEWS)/tdc_part.lef $(foreach m,$(ixora_tdc_MACROS),$(SRAM)/lef/$(m).lef)" \
	QT_QPA_PLATFORM=offscreen $(PICTURE) flow/ixora_tdc/picture.tcl >> $(BUILD)/pictures.log 2>&1
	$(MAKE) pictures-eco

# the ECO'd partition, with every cell that the released layout lacks in red
.PHONY: pictures-eco
pictures-eco: tdc_part_eco
	$(PYTHON_EXE) flow/tdc_part/eco_picture.py $(BUILD)/tdc_part_eco/final.gds $(BUILD)/tdc_part_eco/final.def \
		$(BUILD)/tdc_part/final.def "$(SC_LEF) $(foreach m,$(tdc_part_MACROS),$(SRAM)/lef/$(m).lef)" \
		doc/images/tdc_part_eco.png 800 >> $(BUILD)/pictures.log 2>&1
