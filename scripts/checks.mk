# layout checks, run after a level's stage; CHECK_STAGE picks the database, or CHECK_DATABASE names one
.PHONY: test-checks test-check-eco test-equiv register-trace

CHECK_STAGE ?= place
CHECK_LEVELS := tdc_part ixora_tdc
CHECK_PENDING ?= signoff/pending
CHECK_THREADS ?= 4

# the top reads the pad cells, the bond pad and the partition's views beside the kit
check_views_ixora_tdc = PARTITION_VIEWS=$(PARTITION_VIEWS) IO_LEF=$(IO_LEF) IO_LIB_SLOW=$(IO_LIB_SLOW) \
	IO_LIB_FAST=$(IO_LIB_FAST) IO_LIB_TYP=$(IO_LIB_TYP) BONDPAD_LEF=$(BONDPAD_LEF)
check_database = $(or $(CHECK_DATABASE),$(BUILD)/$(1)/$(CHECK_STAGE).odb)
check_work = $(or $(CHECK_WORK),$(BUILD)/checks/$(1))
check_env = $(call layout_env,$(1)) FLOW_THREADS=$(CHECK_THREADS) $(check_views_$(1)) CHECK_MODES="$($(1)_MODES)" \
	CHECK_DATABASE=$(call check_database,$(1)) CHECK_STAGE=$(CHECK_STAGE) CHECK_WORK=$(call check_work,$(1)) \
	CHECK_PENDING=$(CHECK_PENDING)

# The log keeps the tool's messages, the console only the items.
check_log = $(call check_work,$(1))/$(2)_$(basename $(notdir $(call check_database,$(1)))).log
check_run = mkdir -p $(call check_work,$(1)) && \
	$(call check_env,$(1)) $(3) $(LAYOUT) scripts/check_$(2).tcl > $(call check_log,$(1),$(2)) 2>&1; \
	status=$$$$?; grep -E '^(PASS|FAIL|MISS|----|     |check_|not judged)' $(call check_log,$(1),$(2)); \
	[ $$$$status -eq 0 ] || { grep -E '^Error' $(call check_log,$(1),$(2)); exit 1; }

define check_targets
.PHONY: check-floorplan-$(1) check-flow-$(1) check-eco-$(1)
check-floorplan-$(1): $(if $(CHECK_DATABASE),,$(BUILD)/$(1)/$(CHECK_STAGE).odb)
	@$(call check_run,$(1),floorplan)

check-flow-$(1): $(if $(CHECK_DATABASE),,$(BUILD)/$(1)/$(CHECK_STAGE).odb)
	@$(call check_run,$(1),flow,CHECK_SDC="$(or $(CHECK_SDC),$($(1)_SDC))")

check-eco-$(1): $(BUILD)/$(1)/eco.odb
	@CHECK_PENDING=$(CHECK_PENDING) scripts/check_eco.py $(BUILD)/$(1)/reports/eco.rpt $(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_targets,$(level))))

# each check on the clean databases and on copies damaged one way each
test-checks:
	MAKE="$(MAKE)" LAYOUT="$(LAYOUT)" BUILD=$(BUILD) FAULT_WORK=$(BUILD)/checks/faults \
		SDC_tdc_part=$(tdc_part_SDC) SDC_ixora_tdc=$(ixora_tdc_SDC) scripts/test_checks.sh

# the closing ECO's report check on damaged copies of a report
test-check-eco:
	ECO_CHECK_WORK=$(BUILD)/checks/eco_faults scripts/test_check_eco.sh

# the equivalence proof of each level on its current netlist and on copies damaged one way each
test-equiv:
	MAKE="$(MAKE)" BUILD=$(BUILD) FAULT_WORK=$(BUILD)/equiv/faults scripts/test_equiv.sh

# The register check's exception for the spectra queue's valid bits: every register of u_spectra has the RTL's
# next state in both netlists once the elements of queue_valid are paired by element, and pairing them by bit
# leaves exactly those twelve unproven, with the read pointer, the count and s1_valid that the head's valid bit
# steers.
REGISTER_TRACE_WORK ?= $(BUILD)/register_trace

register-trace: $(BUILD)/tdc_part/synth.v $(BUILD)/tdc_part/final.v
	tests/register_trace/run.sh $(BUILD)/tdc_part/synth.v $(REGISTER_TRACE_WORK)/synth
	tests/register_trace/run.sh $(BUILD)/tdc_part/final.v $(REGISTER_TRACE_WORK)/final
	@tests/register_trace/run.sh $(BUILD)/tdc_part/synth.v $(REGISTER_TRACE_WORK)/naive naive | tee $(REGISTER_TRACE_WORK)/naive.txt; \
		grep -q '^register_trace FAIL: 22 of [0-9]* unproven: u_spectra.queue_valid\[0\] u_spectra.queue_valid\[10\] u_spectra.queue_valid\[11\] u_spectra.queue_valid\[1\] u_spectra.queue_valid\[2\] u_spectra.queue_valid\[3\] u_spectra.queue_valid\[4\] u_spectra.queue_valid\[5\] u_spectra.queue_valid\[6\] u_spectra.queue_valid\[7\] u_spectra.queue_valid\[8\] u_spectra.queue_valid\[9\] u_spectra.read_index\[0\] u_spectra.read_index\[1\] u_spectra.read_index\[2\] u_spectra.read_index\[3\] u_spectra.s1_valid u_spectra.used\[0\] u_spectra.used\[1\] u_spectra.used\[2\] u_spectra.used\[3\] u_spectra.used\[4\]$$' \
		$(REGISTER_TRACE_WORK)/naive.txt || { echo "register_trace: pairing by bit did not fail on the queue's valid bits and what they steer"; exit 1; }
