{
  "top": "admiral",
  "files": [
    "rtl/admiral_pkg.sv",
    "rtl/admiral.sv",
    "rtl/admiral_core.sv",
    "rtl/class_decision.sv",
    "rtl/clk_rst.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/coef_memory.sv",
    "rtl/horizontal_filter.sv",
    "rtl/line_memory.sv",
    "rtl/line_reader.sv",
    "rtl/line_scheduler.sv",
    "rtl/line_writer.sv",
    "rtl/mbist.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/pixel_classifier.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/scale_dda.sv",
    "rtl/scan_tie.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/test_ctrl.sv",
    "rtl/timing_gen.sv",
    "rtl/vertical_filter.sv",
    "rtl/vin_capture.sv",
    "rtl/vin_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_vin",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_spi",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "admiral_tb",
    "files": [
      "tb/admiral_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus +duty_from_ns=190000 +duty_to_ns=340000 +duty_min=95",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=dr01",
      "+test=dr02",
      "+test=dr04",
      "+test=dr05",
      "+test=dr06 +sram_fault_1p=3 +sram_fault_2p=4",
      "+test=dr07",
      "+test=dr08",
      "+test=coef",
      "+test=frames",
      "+test=dither"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/admiral_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}