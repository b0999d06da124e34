{
  "top": "vwc",
  "files": [
    "rtl/vwc_pkg.sv",
    "rtl/vwc_sync.sv",
    "rtl/vwc_reset_sync.sv",
    "rtl/vwc_pulse_sync.sv",
    "rtl/vwc_clock_gate.sv",
    "rtl/vwc_sram_sp_256x64.sv",
    "rtl/vwc_sram_2p_256x32.sv",
    "rtl/vwc_sram_2p_512x32.sv",
    "rtl/vwc_fifo_async.sv",
    "rtl/vwc_capture.sv",
    "rtl/vwc_frame_store.sv",
    "rtl/vwc_apb_regs.sv",
    "rtl/vwc_passthru.sv",
    "rtl/vwc_window_scan.sv",
    "rtl/vwc_resolver.sv",
    "rtl/vwc_line_queue.sv",
    "rtl/vwc_fetch.sv",
    "rtl/vwc_mem_port.sv",
    "rtl/vwc_return_align.sv",
    "rtl/vwc_output.sv",
    "rtl/vwc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "vin0_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "vin1_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "vin2_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "vout_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "vin0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "vin1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "vin2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "vout_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vwc_tb",
    "files": [
      "tb/vwc_tb_pkg.sv",
      "tb/vwc_tb_apb.sv",
      "tb/vwc_tb_source.sv",
      "tb/vwc_tb_memory.sv",
      "tb/vwc_tb_scoreboard.sv",
      "tb/vwc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=windows",
      "+test=rst_core",
      "+test=rst_vout",
      "+test=rst_vin",
      "+test=rst_apb",
      "+test=rst_all",
      "+test=rst_sweep",
      "+test=stall",
      "+test=video_errors",
      "+test=frame_race",
      "+test=regs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vwc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mem_occupancy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}