{
  "top": "tdc_part",
  "files": [
    "rtl/lib/bus_mask.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/sram_256x16.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sram_2p_256x32.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/sync_2ff_neg.sv",
    "rtl/part/tdc_arbiter.sv",
    "rtl/part/tdc_capture.sv",
    "rtl/part/tdc_control.sv",
    "rtl/part/tdc_corrector.sv",
    "rtl/part/tdc_edge_sampler.sv",
    "rtl/part/tdc_out.sv",
    "rtl/part/tdc_part.sv",
    "rtl/part/tdc_spectra.sv",
    "rtl/part/tdc_trigger.sv",
    "rtl/part/tdc_tube.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.451,
      "target_ns": 6.451
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ixora_tdc_tb",
    "files": [
      "rtl/top/ixora_tdc.sv",
      "rtl/top/top_clock_reset.sv",
      "rtl/top/top_fitter.sv",
      "rtl/top/top_link_island.sv",
      "rtl/top/top_link_monitor.sv",
      "rtl/top/top_link_tx.sv",
      "rtl/top/top_merge.sv",
      "rtl/top/top_readout_fifo.sv",
      "rtl/top/top_reg_port.sv",
      "rtl/top/top_regfile.sv",
      "rtl/top/top_spi_slave.sv",
      "tb/ixora_pins.sv",
      "tb/model/ixora_model_pkg.sv",
      "tb/ixora_tdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=envelope +seed=1",
      "+test=link_rate +seed=1",
      "+test=idle +seed=1",
      "+test=resets +seed=1",
      "+test=reset_sweep +seed=1",
      "+test=link_stops +seed=1",
      "+test=restart +seed=1",
      "+test=burst +seed=1",
      "+test=spectrum +seed=1",
      "+test=fitter +seed=1",
      "+test=quiet +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/model/ixora_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tdc_part/setup.tcl",
    "sdc": [
      "constraints/tdc_part.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
