{
  "top": "funen_corr",
  "files": [
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/clocked_reset_sync.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/clock_inv.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/chan/sram_1024x16.sv",
    "rtl/chan/carrier_nco.sv",
    "rtl/chan/code_nco.sv",
    "rtl/chan/pcode_gen.sv",
    "rtl/chan/w_integrator.sv",
    "rtl/chan/delay_line.sv",
    "rtl/chan/ref_tracker.sv",
    "rtl/chan/lag_group.sv",
    "rtl/chan/lag_bank.sv",
    "rtl/chan/chan_regs.sv",
    "rtl/chan/sram_64x64.sv",
    "rtl/chan/sram_256x32.sv",
    "rtl/chan/dump_queue.sv",
    "rtl/chan/coherent_sum.sv",
    "rtl/chan/power_sum.sv",
    "rtl/chan/wave_buffers.sv",
    "rtl/chan/edge_loop.sv",
    "rtl/chan/wave_stream.sv",
    "rtl/chan/dump_path.sv",
    "rtl/chan/corr_channel.sv",
    "rtl/top/link_rx.sv",
    "rtl/top/link_fifo_read.sv",
    "rtl/top/sample_pairer.sv",
    "rtl/top/reg_port.sv",
    "rtl/top/delay_model.sv",
    "rtl/top/reg_bank.sv",
    "rtl/top/stream_mux.sv",
    "rtl/top/funen_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "dir_fclk",
      "period_ns": 24.4379,
      "target_ns": 24.4379
    },
    {
      "port": "ref_fclk",
      "period_ns": 24.4379,
      "target_ns": 24.4379
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dir_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "funen_corr_tb",
    "files": [
      "tb/link_driver.sv",
      "tb/funen_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/core_8000ps"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=max_rate",
      "+test=late_link",
      "+test=outage",
      "+test=ref_reset",
      "+test=saturate",
      "+test=resets",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=delay_clamp",
      "+test=dll",
      "+test=registers",
      "+test=delay_step"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/channel.py",
  "macros": [
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "corr_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/funen_corr.func.sdc",
      "constraints/funen_corr.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
