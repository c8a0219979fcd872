{
  "top": "ponrx",
  "files": [
    "rtl/ponrx_sync.v",
    "rtl/ponrx_reset_sync.v",
    "rtl/ponrx_clock_gate.v",
    "rtl/ponrx_clock_mux.v",
    "rtl/ponrx_sram_512x64.v",
    "rtl/ponrx_sram_256x16.v",
    "rtl/ponrx_time_base.v",
    "rtl/ponrx_decode_8b10b.v",
    "rtl/ponrx_lane_rx.v",
    "rtl/ponrx_elastic_buf.v",
    "rtl/ponrx_port_parser.v",
    "rtl/ponrx_report_extract.v",
    "rtl/ponrx_queue_ingress.v",
    "rtl/ponrx_queue_context.v",
    "rtl/ponrx_write_buffer.v",
    "rtl/ponrx_out_arb.v",
    "rtl/ponrx_queue_mgr.v",
    "rtl/ponrx_stats.v",
    "rtl/ponrx_ahb_regs.v",
    "rtl/ponrx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lock",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ponrx_tb",
    "files": [
      "tb/ponrx_tb_pkg.sv",
      "tb/ponrx_lane_driver.sv",
      "tb/ponrx_ahb_master.sv",
      "tb/ponrx_model.sv",
      "tb/ponrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=single_port",
      "+test=errors",
      "+test=report",
      "+test=collide",
      "+test=lock_loss",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_ahb",
      "+test=reset_all",
      "+test=ahb",
      "+test=phase"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ponrx_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "sdc/ponrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
