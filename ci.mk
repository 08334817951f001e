# continuous integration: the test command that the README gives
CI_OUT := $(BUILD)/ci
SIGNOFF := signoff
CI_FUNCTION := lock,design,bench

.PHONY: ci ci-function ci-flow ci-checks ci-early ci-equiv

ci: ci-function ci-flow ci-checks ci-early ci-equiv
	@echo "ci: every step passed"

ci-function:
	$(SIGNOFF) run signoff/tdc_part.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/tdc_part.function
	$(SIGNOFF) run signoff/ixora_tdc.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/ixora_tdc.function

ci-flow:
	$(MAKE) tdc_part-place tdc_part-views ixora_tdc-place

ci-checks: ci-flow
	$(MAKE) check-flow-tdc_part check-flow-ixora_tdc check-floorplan-tdc_part check-floorplan-ixora_tdc test-checks

ci-early: ci-flow
	$(SIGNOFF) run signoff/tdc_part.toml --early $(BUILD)/tdc_part/place.def -j $(THREADS) --out $(CI_OUT)/tdc_part.early
	$(SIGNOFF) run signoff/ixora_tdc.toml --early $(BUILD)/ixora_tdc/place.def -j $(THREADS) --out $(CI_OUT)/ixora_tdc.early

ci-equiv: ci-flow
	$(MAKE) equiv-tdc_part equiv-ixora_tdc
