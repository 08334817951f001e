# simulation checks beyond sign-off: scan shift, four-state reset, idle against sustained power
.PHONY: sim-checks sim-scan sim-scan-tdc_part sim-scan-ixora_tdc sim-xprop sim-xprop-rtl sim-xprop-netlist \
	sim-power sim-hold sim-units sim-fitter sim-spectra sim-mask sim-link sim-correction sim-reset-edge sim-spi-gap \
	sim-status-stop sim-bench sim-restart test-sim-checks

SIM_WORK ?= $(BUILD)/simchecks
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 1200

# simulator options, four states throughout
SIM_RUN = timeout $(SIM_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -DFUNCTIONAL
SIM_NETLIST_OPTIONS := -nospecify

# netlists: the partition after routing, the chip at its latest stage
SIM_PART_NETLIST ?= $(BUILD)/tdc_part/final.v
SIM_CHIP_STAGES := final route grt cts place floorplan
SIM_CHIP_NETLIST ?= $(firstword $(wildcard $(foreach stage,$(SIM_CHIP_STAGES),$(BUILD)/ixora_tdc/$(stage).v)))

# kit models
SIM_SRAMS := $(addprefix $(SRAM)/verilog/,RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
SIM_CELLS := $(SIM_WORK)/cells/cells.v
SIM_TOP_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SIM_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))

sim-checks: sim-scan sim-xprop sim-power sim-units sim-restart

# Cell models come from the typical Liberty, less the cells that tb/cells models itself (the clock gate,
# which Liberty leaves out, and the pads). Flop and latch outputs get 50 ps, so that no result hangs on the
# order in which a simulator updates a flop and the next one on a longer clock path.
$(SIM_CELLS): $(SC_LIB_TYP) tb/cells/kit_cells.sv
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(SC_LIB_TYP); write_verilog -noattr $(@D)/liberty.v" \
		> $(@D)/yosys.log 2>&1 || { cat $(@D)/yosys.log; exit 1; }
	{ echo '`timescale 1ns/1ps'; \
	  awk -v own=" $$(sed -nE 's/^module (\w+).*/\1/p' tb/cells/kit_cells.sv | tr '\n' ' ') " \
		'/^module /{name = $$2; sub(/\(.*/, "", name); skip = index(own, " " name " ") > 0} !skip {print} /^endmodule/ {skip = 0}' \
		$(@D)/liberty.v | sed -E 's/^(\s*)assign (Q|Q_N) = (IQ|IQN);/\1assign #0.05 \2 = \3;/'; } > $@.part
	grep -q 'assign #0.05 Q = IQ' $@.part
	mv $@.part $@

sim_netlist_models = $(SIM_CELLS) tb/cells/kit_cells.sv $(SIM_SRAMS)

# a run passes on exit 0 and its pass line; the console gets the result lines
# $(1) log, $(2) result prefix, $(3) pass line
sim_verdict = status=$$?; grep -E '^($(2))' $(1); \
	if [ $$status -ne 0 ] || ! grep -q '^$(3)$$' $(1); then \
		grep -E 'ERROR|error' $(1) | head -5; echo "FAIL: no '$(3)' with exit 0 (exit $$status, log $(1))"; exit 1; fi

# scan shift
SCAN_WORK ?= $(SIM_WORK)/scan

sim-scan: sim-scan-tdc_part sim-scan-ixora_tdc

sim-scan-tdc_part: $(SIM_CELLS)
	@mkdir -p $(SCAN_WORK)/tdc_part
	@tests/scan/chains.py $(SIM_PART_NETLIST) --plusargs $(SCAN_WORK)/tdc_part/lengths.f
	@$(SIM_RUN) $(SIM_NETLIST_OPTIONS) $(sim_netlist_models) $(SIM_PART_NETLIST) \
		tests/scan/scan_shift.sv tests/scan/scan_part_tb.sv --top scan_part_tb -f $(SCAN_WORK)/tdc_part/lengths.f \
		> $(SCAN_WORK)/tdc_part/sim.log 2>&1; $(call sim_verdict,$(SCAN_WORK)/tdc_part/sim.log,scan|SCAN,SCAN PASS)

sim-scan-ixora_tdc: $(SIM_CELLS)
	@mkdir -p $(SCAN_WORK)/ixora_tdc
	@[ -n "$(SIM_CHIP_NETLIST)" ] || { echo "FAIL scan: no netlist of ixora_tdc"; exit 1; }
	@echo "scan: $(SIM_CHIP_NETLIST) with $(SIM_PART_NETLIST) in every partition"
	@tests/scan/chains.py $(SIM_CHIP_NETLIST) --block $(SIM_PART_NETLIST) --plusargs $(SCAN_WORK)/ixora_tdc/lengths.f
	@$(SIM_RUN) $(SIM_NETLIST_OPTIONS) $(sim_netlist_models) tests/scan/ring_cells.sv $(SIM_PART_NETLIST) \
		$(SIM_CHIP_NETLIST) tests/scan/scan_shift.sv tests/scan/scan_chip_tb.sv --top scan_chip_tb \
		-f $(SCAN_WORK)/ixora_tdc/lengths.f \
		> $(SCAN_WORK)/ixora_tdc/sim.log 2>&1; $(call sim_verdict,$(SCAN_WORK)/ixora_tdc/sim.log,scan|SCAN,SCAN PASS)

# four-state reset, on the RTL and with the partition's netlist in all four instances
XPROP_WORK ?= $(SIM_WORK)/xprop
XPROP_RTL ?= $(SIM_RTL)
XPROP_TOP_RTL ?= $(SIM_TOP_RTL)

sim-xprop: sim-xprop-rtl sim-xprop-netlist

sim-xprop-rtl:
	@mkdir -p $(XPROP_WORK)
	@$(SIM_RUN) tb/cells/kit_cells.sv $(SIM_SRAMS) $(XPROP_RTL) tests/xprop/xprop_tb.sv --top xprop_tb \
		> $(XPROP_WORK)/rtl.log 2>&1; $(call sim_verdict,$(XPROP_WORK)/rtl.log,xprop|XPROP,XPROP PASS)

sim-xprop-netlist: $(SIM_CELLS)
	@mkdir -p $(XPROP_WORK)
	@$(SIM_RUN) $(SIM_NETLIST_OPTIONS) $(sim_netlist_models) $(XPROP_TOP_RTL) $(SIM_PART_NETLIST) \
		tests/xprop/xprop_tb.sv --top xprop_tb \
		> $(XPROP_WORK)/netlist.log 2>&1; $(call sim_verdict,$(XPROP_WORK)/netlist.log,xprop|XPROP,XPROP PASS)

# idle against sustained power
# The chip bench runs as it is, on the chip's final netlist with the partition's final netlist in all four
# instances. A first run gives the window from its FIGURE lines and must pass. A second, under a wrapper that
# ends it at the window's end, records the activity of the whole chip from the window's start. The partition's
# own figure is read from u_part0 in the same activity.
POWER_WORK ?= $(SIM_WORK)/power
POWER_LIMIT_PCT ?= 15
POWER_PERIOD_NS := 6.451
POWER_SCOPE := power_window_tb/bench/dut
POWER_RUN_sustained := +test=workload +seed=1
POWER_RUN_idle := +test=idle +seed=1
POWER_FIGURE_sustained := sustained
POWER_FIGURE_idle := idle
POWER_DATABASE ?= $(BUILD)/tdc_part/final.odb
POWER_SPEF ?= $(BUILD)/tdc_part/final.spef
POWER_CHIP_NETLIST ?= $(BUILD)/ixora_tdc/final.v
POWER_CHIP_SPEF ?= $(BUILD)/ixora_tdc/final.spef
POWER_CLOCK_PADS := u_pad_clk_core_i u_pad_clk_link_i u_pad_spi_sck_i
power_sources = $(sim_netlist_models) tests/scan/ring_cells.sv $(SIM_PART_NETLIST) $(POWER_CHIP_NETLIST) $(shell cat tb/files.f)

$(POWER_WORK)/%.window: $(SIM_CELLS) $(SIM_PART_NETLIST) $(POWER_CHIP_NETLIST) tb/files.f $(shell cat tb/files.f)
	@mkdir -p $(@D)
	@$(SIM_RUN) $(SIM_NETLIST_OPTIONS) $(power_sources) --top ixora_tdc_tb \
		$(POWER_RUN_$*) +period_ns=$(POWER_PERIOD_NS) > $(@D)/$*_bench.log 2>&1; \
		$(call sim_verdict,$(@D)/$*_bench.log,BENCH|FIGURE $(POWER_FIGURE_$*)_,BENCH PASS)
	@from=$$(sed -nE 's/^FIGURE $(POWER_FIGURE_$*)_from_ns ([0-9.]+)$$/\1/p' $(@D)/$*_bench.log); \
	to=$$(sed -nE 's/^FIGURE $(POWER_FIGURE_$*)_to_ns ([0-9.]+)$$/\1/p' $(@D)/$*_bench.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "FAIL power: no $(POWER_FIGURE_$*) window in $(@D)/$*_bench.log"; exit 1; }; \
	echo "$$from $$to" > $@

# the activity start is in the simulator's ticks of 1 ps
$(POWER_WORK)/%.saif: $(POWER_WORK)/%.window tests/power/power_window_tb.sv
	@read from to < $<; \
	$(SIM_RUN) $(SIM_NETLIST_OPTIONS) $(power_sources) tests/power/power_window_tb.sv --top power_window_tb \
		--activity $@.part --activity-scope $(subst /,.,$(POWER_SCOPE)) --activity-from $$(( $${from%.*} * 1000 )) \
		$(POWER_RUN_$*) +window_to_ns=$$to +period_ns=$(POWER_PERIOD_NS) > $(@D)/$*_activity.log 2>&1; \
		status=$$?; [ $$status -eq 0 ] && [ -s $@.part ] || { tail -5 $(@D)/$*_activity.log; \
		echo "FAIL power: no activity for $* (exit $$status)"; exit 1; }
	@mv $@.part $@

# owner and clock branch of every cell of the chip
$(POWER_WORK)/groups.txt: scripts/power_groups.py $(SIM_PART_NETLIST) $(POWER_CHIP_NETLIST)
	@mkdir -p $(@D)
	@scripts/power_groups.py --liberty $(SC_LIB_TYP) --part $(SIM_PART_NETLIST) --chip $(POWER_CHIP_NETLIST) \
		--clock-pads $(POWER_CLOCK_PADS) --out $@.part > $(@D)/groups.log 2>&1 || { cat $(@D)/groups.log; exit 1; }
	@mv $@.part $@

# Both figures are judged against the limit; the chip's decides, and the partition's is kept beside it.
power_env = POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) \
	POWER_SUSTAINED_SAIF=$(POWER_WORK)/sustained.saif POWER_SUSTAINED_FROM_NS=$$sustained_from POWER_SUSTAINED_TO_NS=$$sustained_to \
	POWER_IDLE_SAIF=$(POWER_WORK)/idle.saif POWER_IDLE_FROM_NS=$$idle_from POWER_IDLE_TO_NS=$$idle_to

sim-power: $(POWER_WORK)/sustained.saif $(POWER_WORK)/idle.saif $(POWER_WORK)/groups.txt
	@[ -f $(POWER_CHIP_SPEF) ] || { echo "FAIL power: no parasitics $(POWER_CHIP_SPEF) of the chip"; exit 1; }
	@read sustained_from sustained_to < $(POWER_WORK)/sustained.window; read idle_from idle_to < $(POWER_WORK)/idle.window; \
	$(power_env) POWER_SCOPE=$(POWER_SCOPE)/u_part0 POWER_MACROS="$(tdc_part_MACROS)" \
	POWER_DATABASE=$(POWER_DATABASE) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(tdc_part_SDC) \
	POWER_REPORT=$(POWER_WORK)/partition_$(POWER_LIMIT_PCT).rpt \
		$(LAYOUT) scripts/power_compare.tcl > $(POWER_WORK)/partition_$(POWER_LIMIT_PCT).log 2>&1; \
	part_status=$$?; \
	$(power_env) POWER_SCOPE=$(POWER_SCOPE) POWER_MACROS="$(tdc_part_MACROS) $(ixora_tdc_MACROS)" \
	POWER_PART_NETLIST=$(SIM_PART_NETLIST) POWER_PART_SPEF=$(POWER_SPEF) POWER_CHIP_NETLIST=$(POWER_CHIP_NETLIST) \
	POWER_CHIP_SPEF=$(POWER_CHIP_SPEF) POWER_SDC=$(ixora_tdc_SDC) IO_LIB_TYP=$(IO_LIB_TYP) \
	POWER_GROUPS=$(POWER_WORK)/groups.txt POWER_REPORT=$(POWER_WORK)/chip_$(POWER_LIMIT_PCT).rpt \
		$(LAYOUT) scripts/chip_power.tcl > $(POWER_WORK)/chip_$(POWER_LIMIT_PCT).log 2>&1; \
	chip_status=$$?; \
	grep -E '^(sustained|idle|partition|FAIL|power)' $(POWER_WORK)/partition_$(POWER_LIMIT_PCT).log; \
	sed -n '/^owner /,$$p' $(POWER_WORK)/chip_$(POWER_LIMIT_PCT).log; \
	if [ $$part_status -ne 0 ] || [ $$chip_status -ne 0 ] || ! grep -q '^chip power PASS$$' $(POWER_WORK)/chip_$(POWER_LIMIT_PCT).log; then \
		grep -E '^Error' $(POWER_WORK)/partition_$(POWER_LIMIT_PCT).log $(POWER_WORK)/chip_$(POWER_LIMIT_PCT).log; \
		echo "power FAIL"; exit 1; fi; \
	echo "power PASS"

# idle switching of the hold repair cells, from the idle window's activity on both final netlists
sim-hold: $(POWER_WORK)/idle.saif scripts/hold_activity.tcl scripts/power_window.tcl
	@read idle_from idle_to < $(POWER_WORK)/idle.window; \
	POWER_IDLE_SAIF=$(POWER_WORK)/idle.saif POWER_IDLE_FROM_NS=$$idle_from POWER_IDLE_TO_NS=$$idle_to \
	POWER_SCOPE=$(POWER_SCOPE) POWER_MACROS="$(tdc_part_MACROS) $(ixora_tdc_MACROS)" \
	POWER_PART_NETLIST=$(SIM_PART_NETLIST) POWER_PART_SPEF=$(POWER_SPEF) POWER_CHIP_NETLIST=$(POWER_CHIP_NETLIST) \
	POWER_CHIP_SPEF=$(POWER_CHIP_SPEF) POWER_SDC=$(ixora_tdc_SDC) IO_LIB_TYP=$(IO_LIB_TYP) \
	HOLD_REPORT=$(POWER_WORK)/hold_activity.rpt \
		$(LAYOUT) scripts/hold_activity.tcl > $(POWER_WORK)/hold_activity.log 2>&1 \
		|| { grep -E '^Error' $(POWER_WORK)/hold_activity.log; echo "hold activity FAIL"; exit 1; }
	@cat $(POWER_WORK)/hold_activity.rpt

# unit benches: the fitter's t0 spread on a steady spectrum, a spectrum bin driven to saturation, the tube mask
# at one partition, with its clock gates watched, the link's root gate with the readout buffer, serializer,
# monitor and island on independent clocks, the correction rate at four buffer depths, pins held high over a
# partition's reset, the SPI reply's bit 31 after the shortest select gap, and STATUS[6] after a link stop that
# ends just before a STATUS read; UNIT_RTL may name a changed copy of rtl/ for the mask bench and the last four
UNITS_WORK ?= $(SIM_WORK)/units
FITTER_TB ?= tests/fitter/fitter_tb.sv
FITTER_FIT_MIN ?= 16384
FITTER_FITS ?= 48
SPECTRA_TB ?= tests/spectra/spectra_tb.sv
MASK_TB ?= tests/mask/mask_tb.sv
LINK_TB ?= tests/link/link_gate_tb.sv
CORRECTION_TB ?= tests/correction/correction_tb.sv
RESET_EDGE_TB ?= tests/reset_edge/reset_edge_tb.sv
SPI_GAP_TB ?= tests/spi/spi_gap_tb.sv
STATUS_STOP_TB ?= tests/status/status_stop_tb.sv
UNIT_RTL ?= rtl
unit_part_rtl = $(sort $(wildcard $(UNIT_RTL)/lib/*.sv)) $(sort $(wildcard $(UNIT_RTL)/part/*.sv))
# the chip bench's register map and bin arithmetic, which the unit benches import
UNIT_MODEL := tb/ixora_pins.sv tb/model/ixora_model_pkg.sv
LINK_RTL := $(addprefix rtl/lib/,clock_gate.sv clock_mux.sv sync_2ff.sv sram_2p_256x32.sv) \
	$(addprefix rtl/top/,top_clock_reset.sv top_link_island.sv top_readout_fifo.sv top_link_tx.sv top_link_monitor.sv)

sim-units: sim-fitter sim-spectra sim-mask sim-link sim-correction sim-reset-edge sim-spi-gap sim-status-stop

sim-fitter:
	@mkdir -p $(UNITS_WORK)
	@$(SIM_RUN) tb/cells/kit_cells.sv rtl/lib/clock_gate.sv rtl/top/top_fitter.sv tb/ixora_pins.sv tb/model/ixora_model_pkg.sv \
		$(FITTER_TB) --top fitter_tb +fit_min=$(FITTER_FIT_MIN) +fits=$(FITTER_FITS) +seed=1 \
		> $(UNITS_WORK)/fitter.log 2>&1; $(call sim_verdict,$(UNITS_WORK)/fitter.log,FITTER|FIGURE fitter,FITTER PASS)

sim-spectra:
	@mkdir -p $(UNITS_WORK)
	@$(SIM_RUN) $(filter %/RM_IHPSG13_1P_256x64_c2_bm_bist.v %/RM_IHPSG13_1P_core_behavioral_bm_bist.v,$(SIM_SRAMS)) \
		rtl/lib/sram_256x64.sv rtl/part/tdc_spectra.sv $(SPECTRA_TB) --top spectra_tb \
		> $(UNITS_WORK)/spectra.log 2>&1; $(call sim_verdict,$(UNITS_WORK)/spectra.log,SPECTRA,SPECTRA PASS)

sim-mask:
	@mkdir -p $(UNITS_WORK)
	@$(SIM_RUN) tb/cells/kit_cells.sv $(SIM_SRAMS) $(unit_part_rtl) $(UNIT_MODEL) $(MASK_TB) \
		--top mask_tb > $(UNITS_WORK)/mask.log 2>&1; $(call sim_verdict,$(UNITS_WORK)/mask.log,MASK,MASK PASS)

sim-link:
	@mkdir -p $(UNITS_WORK)
	@$(SIM_RUN) tb/cells/kit_cells.sv \
		$(filter %/RM_IHPSG13_2P_256x32_c2_bm_bist.v %/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v,$(SIM_SRAMS)) \
		$(LINK_RTL) $(LINK_TB) --top link_gate_tb \
		> $(UNITS_WORK)/link.log 2>&1; $(call sim_verdict,$(UNITS_WORK)/link.log,LINK,LINK PASS)

sim-correction:
	@mkdir -p $(UNITS_WORK)
	@$(SIM_RUN) tb/cells/kit_cells.sv $(SIM_SRAMS) $(unit_part_rtl) $(UNIT_MODEL) $(CORRECTION_TB) --top correction_tb \
		> $(UNITS_WORK)/correction.log 2>&1; $(call sim_verdict,$(UNITS_WORK)/correction.log,CORRECTION,CORRECTION PASS)

sim-reset-edge:
	@mkdir -p $(UNITS_WORK)
	@$(SIM_RUN) tb/cells/kit_cells.sv $(SIM_SRAMS) $(unit_part_rtl) $(UNIT_MODEL) $(RESET_EDGE_TB) --top reset_edge_tb \
		> $(UNITS_WORK)/reset_edge.log 2>&1; $(call sim_verdict,$(UNITS_WORK)/reset_edge.log,RESET_EDGE,RESET_EDGE PASS)

sim-spi-gap:
	@mkdir -p $(UNITS_WORK)
	@$(SIM_RUN) tb/cells/kit_cells.sv $(SIM_SRAMS) $(unit_part_rtl) $(sort $(wildcard $(UNIT_RTL)/top/*.sv)) $(UNIT_MODEL) $(SPI_GAP_TB) \
		--top spi_gap_tb > $(UNITS_WORK)/spi_gap.log 2>&1; $(call sim_verdict,$(UNITS_WORK)/spi_gap.log,SPI_GAP,SPI_GAP PASS)

sim-status-stop:
	@mkdir -p $(UNITS_WORK)
	@$(SIM_RUN) tb/cells/kit_cells.sv $(SIM_SRAMS) $(unit_part_rtl) $(sort $(wildcard $(UNIT_RTL)/top/*.sv)) $(UNIT_MODEL) \
		$(STATUS_STOP_TB) --top status_stop_tb \
		> $(UNITS_WORK)/status_stop.log 2>&1; $(call sim_verdict,$(UNITS_WORK)/status_stop.log,STATUS_STOP,STATUS_STOP PASS)

# one run of the chip bench on the RTL, for the bench's fault cases; BENCH_DIR may name a changed copy of tb/
BENCH_WORK ?= $(SIM_WORK)/bench
BENCH_DIR ?= tb
BENCH_RUN ?= +test=workload +seed=1

sim-bench:
	@mkdir -p $(BENCH_WORK)
	@$(SIM_RUN) tb/cells/kit_cells.sv $(SIM_SRAMS) $(SIM_RTL) $(addprefix $(BENCH_DIR)/,$(patsubst tb/%,%,$(shell cat tb/files.f))) \
		--top ixora_tdc_tb $(BENCH_RUN) +period_ns=$(POWER_PERIOD_NS) \
		> $(BENCH_WORK)/sim.log 2>&1; $(call sim_verdict,$(BENCH_WORK)/sim.log,BENCH,BENCH PASS)
# restart latency: the chip bench runs on the RTL with a monitor bound into every partition's capture, which
# counts the core cycles from the run bit's arrival to capture accepting at every start and restart
RESTART_WORK ?= $(SIM_WORK)/restart
RESTART_RUNS ?= envelope restart
RESTART_PERIOD_NS := 6.451
RESTART_BOUND ?= 16

sim-restart:
	@mkdir -p $(RESTART_WORK)
	@for run in $(RESTART_RUNS); do \
		log=$(RESTART_WORK)/$$run.log; \
		$(SIM_RUN) tb/cells/kit_cells.sv $(SIM_SRAMS) $(SIM_RTL) $$(cat tb/files.f) tests/restart/restart_monitor.sv \
			--top ixora_tdc_tb +test=$$run +seed=1 +restart_bound=$(RESTART_BOUND) +period_ns=$(RESTART_PERIOD_NS) > $$log 2>&1; status=$$?; \
		echo "restart: +test=$$run +seed=1"; grep -E '^(RESTART|BENCH)' $$log; \
		if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $$log || ! grep -q 'capture accepting' $$log \
			|| grep -q '^RESTART FAIL' $$log; then echo "FAIL restart: see $$log"; exit 1; fi; \
	done; echo "RESTART PASS"

# each check on its clean input and on the bad inputs of tests/cases/sim_faults; SIM_MAKEFILES gives the
# inner make its files where this one is not included from the Makefile
SIM_MAKEFILES ?=
test-sim-checks:
	MAKE="$(MAKE) $(SIM_MAKEFILES)" BUILD=$(BUILD) SIM_WORK=$(SIM_WORK) SIM_PART_NETLIST=$(SIM_PART_NETLIST) \
		FAULT_WORK=$(SIM_WORK)/faults scripts/test_sim_checks.sh
