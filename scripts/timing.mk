# flat timing, clock tree figures and TopMetal2 spacing, which sign-off does not measure
.PHONY: timing-checks timing-flat timing-clock timing-clock-part timing-tm2 test-timing-checks

TIMING_WORK ?= $(BUILD)/timing
TIMING_MODES ?= func shift
TIMING_CORNERS ?= slow fast
TIMING_THREADS ?= 4
TIMING_SDC_DIR ?= constraints
TIMING_PENDING ?= signoff/pending

# limits from the requirements (clock tree) and the kit's rule TM2.bR
CLOCK_INSERTION_NS ?= 5.9
CLOCK_SKEW_NS ?= 0.8
CLOCK_PART_SKEW_NS ?= 0.6
CLOCK_SRAM_LEAD_NS ?= 0.4
TM2_SPACE_UM ?= 5.0
TM2_WIDE_UM ?= 5.0
TM2_RUN_UM ?= 50.0

# The chip is timed at its latest stage. Until it is routed its own wires are estimated from that stage's
# placement, while the partition copies always take the partition's extracted SPEF.
TIMING_STAGE ?= $(if $(wildcard $(BUILD)/ixora_tdc/final.spef),final,$(if $(wildcard $(BUILD)/ixora_tdc/cts.odb),cts,place))
TIMING_NETLIST ?= $(BUILD)/ixora_tdc/$(TIMING_STAGE).v
TIMING_SPEF ?= $(if $(filter final,$(TIMING_STAGE)),$(BUILD)/ixora_tdc/final.spef,$(TIMING_WORK)/ixora_tdc_$(TIMING_STAGE).spef)
TIMING_PART_NETLIST ?= $(BUILD)/tdc_part/final.v
TIMING_PART_SPEF ?= $(BUILD)/tdc_part/final.spef
TIMING_PARTS := u_part0 u_part1 u_part2 u_part3
TM2_GDS ?= $(BUILD)/ixora_tdc/final.gds
TM2_DEF ?= $(BUILD)/ixora_tdc/$(TIMING_STAGE).def

timing_views = PARTITION_VIEWS=$(PARTITION_VIEWS) IO_LEF=$(IO_LEF) IO_LIB_SLOW=$(IO_LIB_SLOW) \
	IO_LIB_FAST=$(IO_LIB_FAST) IO_LIB_TYP=$(IO_LIB_TYP) BONDPAD_LEF=$(BONDPAD_LEF)

# The estimate is redone at every run from the database as it stands. It names no stage of the level as a
# prerequisite, so that make never rebuilds the chip's layout from here.
timing_top_spef = $(if $(filter final,$(TIMING_STAGE)),true,mkdir -p $(TIMING_WORK) && \
	$(call layout_env,ixora_tdc) FLOW_THREADS=$(TIMING_THREADS) $(timing_views) \
	TIMING_DATABASE=$(BUILD)/ixora_tdc/$(TIMING_STAGE).odb TIMING_TOP_SPEF=$(TIMING_SPEF) \
	$(LAYOUT) scripts/top_parasitics.tcl > $(TIMING_WORK)/ixora_tdc_$(TIMING_STAGE)_spef.log 2>&1 \
		|| { tail -20 $(TIMING_WORK)/ixora_tdc_$(TIMING_STAGE)_spef.log; exit 1; })

# every session of the chip reads all its macros, the partition's SRAMs among them
timing_chip = $(call layout_env,ixora_tdc) FLOW_MACROS="$(ixora_tdc_MACROS) $(tdc_part_MACROS)" $(timing_views) \
	TIMING_STAGE=$(TIMING_STAGE) TIMING_NETLIST=$(TIMING_NETLIST) TIMING_SPEF=$(TIMING_SPEF) \
	TIMING_PARTS="$(TIMING_PARTS)" TIMING_PART_NETLIST=$(TIMING_PART_NETLIST) TIMING_PART_SPEF=$(TIMING_PART_SPEF)
timing_part = $(call layout_env,tdc_part) TIMING_STAGE=final TIMING_NETLIST=$(BUILD)/tdc_part/final.v \
	TIMING_SPEF=$(BUILD)/tdc_part/final.spef TIMING_PARTS=
clock_limits = CLOCK_SKEW_NS=$(CLOCK_SKEW_NS) CLOCK_PART_SKEW_NS=$(CLOCK_PART_SKEW_NS) \
	CLOCK_SRAM_LEAD_NS=$(CLOCK_SRAM_LEAD_NS)

# One session for each mode and corner. The log keeps the tool's messages, the console only the items.
# $(1) script, $(2) level, $(3) log name, $(4) environment
timing_run = mkdir -p $(TIMING_WORK) && status=0; \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
		log=$(TIMING_WORK)/$(3)_$${mode}_$$corner.log; \
		$(4) FLOW_THREADS=$(TIMING_THREADS) CHECK_PENDING=$(TIMING_PENDING) TIMING_MODE=$$mode \
		TIMING_CORNER=$$corner TIMING_SDC=$(TIMING_SDC_DIR)/$(2).$$mode.sdc TIMING_REPORTS=$(TIMING_WORK)/$(3) \
			$(LAYOUT) scripts/$(1).tcl > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|MISS|----|     |$(1):)' $$log; grep -E '^Error' $$log; \
	done; done; exit $$status

timing-flat:
	@$(timing_top_spef)
	@$(call timing_run,flat_timing,ixora_tdc,flat_timing,$(timing_chip))

timing-clock:
	@$(timing_top_spef)
	@$(call timing_run,clock_tree,ixora_tdc,clock_tree,$(timing_chip) $(clock_limits) CLOCK_PORT=clk_core_i \
		CLOCK_INSERTION_NS=$(CLOCK_INSERTION_NS))

timing-clock-part:
	@$(call timing_run,clock_tree,tdc_part,clock_tree_part,$(timing_part) $(clock_limits) CLOCK_PORT=clk)

timing-tm2:
	@mkdir -p $(TIMING_WORK)
	@TM2_LEVEL=ixora_tdc TM2_SPACE_UM=$(TM2_SPACE_UM) TM2_WIDE_UM=$(TM2_WIDE_UM) TM2_RUN_UM=$(TM2_RUN_UM) \
	TM2_GDS=$(TM2_GDS) TM2_DEF=$(TM2_DEF) TM2_TECH=$(PLATFORM)/sg13g2.lyt TM2_LEFS="$(TECH_LEF)" \
	CHECK_PENDING=$(TIMING_PENDING) $(PYTHON_EXE) scripts/tm2_spacing.py > $(TIMING_WORK)/tm2_spacing.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|MISS|----|     |tm2_spacing:)' $(TIMING_WORK)/tm2_spacing.log; exit $$status

# every measurement, each going on after another's miss
timing-checks:
	@status=0; for target in timing-flat timing-clock timing-clock-part timing-tm2; do \
		$(MAKE) -s --no-print-directory $$target || status=1; done; exit $$status

# the clean layouts, then a copy damaged one way for each case
test-timing-checks:
	MAKE="$(MAKE)" LAYOUT="$(LAYOUT)" BUILD=$(BUILD) FAULT_WORK=$(BUILD)/timing/faults \
		TIMING_PART_NETLIST=$(TIMING_PART_NETLIST) TIMING_SDC_DIR=$(TIMING_SDC_DIR) TM2_DEF=$(TM2_DEF) \
		TM2_GDS=$(TM2_GDS) scripts/test_timing_checks.sh

# the pin timing data sheet, from the final chip in each mode at the slow and fast corners
PIN_TIMING_WORK ?= $(BUILD)/pin_timing
PIN_TIMING_PAGE ?= doc/pin_timing.rst
.PHONY: pin-timing

pin-timing: $(BUILD)/ixora_tdc/final_slow.spef $(BUILD)/ixora_tdc/final_fast.spef
	@mkdir -p $(PIN_TIMING_WORK)
	@for mode in func shift; do for corner in slow fast; do \
		log=$(PIN_TIMING_WORK)/$${mode}_$$corner.log; \
		$(call layout_env,ixora_tdc) $(timing_views) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
		PIN_TIMING_TABLE=$(PIN_TIMING_WORK)/$${mode}_$$corner.tsv $(LAYOUT) scripts/pin_timing.tcl > $$log 2>&1 \
			|| { tail -20 $$log; exit 1; }; \
	done; done
	scripts/pin_timing_page.py --tables $(PIN_TIMING_WORK) --out $(PIN_TIMING_PAGE)
