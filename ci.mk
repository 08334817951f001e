# continuous integration: the test command that the README gives
CI_OUT := $(BUILD)/ci
SIGNOFF := signoff
CI_FUNCTION := lock,design,bench,mutants,coverage
CI_STAGE := final

.PHONY: ci ci-function ci-flow ci-checks ci-early ci-equiv signoff model

ci: ci-function ci-flow ci-checks ci-early ci-equiv
	@echo "ci: every step passed"

ci-function:
	$(SIGNOFF) run signoff/tdc_part.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/tdc_part.function
	$(SIGNOFF) run signoff/ixora_tdc.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/ixora_tdc.function
	$(MAKE) sim-units

# both levels at full size through detailed routing and the closing ECO
ci-flow:
	$(MAKE) tdc_part ixora_tdc

ci-checks: ci-flow
	$(MAKE) check-flow-tdc_part check-flow-ixora_tdc check-floorplan-tdc_part check-floorplan-ixora_tdc \
		check-eco-tdc_part check-eco-ixora_tdc CHECK_STAGE=$(CI_STAGE)
	$(MAKE) test-checks test-check-eco
	scripts/test_eco_patch.sh

ci-early: ci-flow
	$(SIGNOFF) run signoff/tdc_part.toml --early $(BUILD)/tdc_part/place.def -j $(THREADS) --out $(CI_OUT)/tdc_part.early
	$(SIGNOFF) run signoff/ixora_tdc.toml --early $(BUILD)/ixora_tdc/place.def -j $(THREADS) --out $(CI_OUT)/ixora_tdc.early

ci-equiv: ci-flow
	$(MAKE) equiv-tdc_part equiv-ixora_tdc
	$(MAKE) test-equiv
	$(MAKE) register-trace

# sign-off of every level from the RTL to GDS, then the project's own checks; every step runs, and the
# target fails at the end if any did
signoff:
	@status=0; \
	$(MAKE) tdc_part ixora_tdc || status=1; \
	$(SIGNOFF) run signoff/tdc_part.toml -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/ixora_tdc.toml -j $(THREADS) || status=1; \
	$(MAKE) check-flow-tdc_part check-flow-ixora_tdc CHECK_STAGE=final || status=1; \
	$(MAKE) check-floorplan-tdc_part check-floorplan-ixora_tdc CHECK_STAGE=final || status=1; \
	$(MAKE) check-eco-tdc_part check-eco-ixora_tdc || status=1; \
	$(MAKE) timing-checks || status=1; \
	$(MAKE) -k sim-checks || status=1; \
	$(MAKE) equiv-tdc_part equiv-ixora_tdc || status=1; \
	$(MAKE) register-trace || status=1; \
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

.PHONY: handoff
handoff: tdc_part ixora_tdc $(call handoff_views,tdc_part) $(call handoff_views,ixora_tdc)
	rm -rf $(HANDOFF)
	$(call handoff_copy,tdc_part,tdc_part)
	cp $(BUILD)/tdc_part/views/tdc_part.lef $(HANDOFF)/tdc_part/
	for corner in $(RC_CORNERS); do cp $(BUILD)/tdc_part/views/tdc_part_$$corner.lib $(HANDOFF)/tdc_part/; done
	$(call handoff_copy,ixora_tdc,ixora_tdc)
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

