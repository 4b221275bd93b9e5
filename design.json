{
  "top": "cdm_top",
  "files": [
    "rtl/cdm_pkg.sv",
    "rtl/cdm_clkgate.sv",
    "rtl/cdm_rst_sync.sv",
    "rtl/cdm_rx.sv",
    "rtl/cdm_sram_256x32.sv",
    "rtl/cdm_sram_512x64.sv",
    "rtl/cdm_sync2.sv",
    "rtl/cdm_top.sv",
    "rtl/rx_config.sv",
    "rtl/rx_cube.sv",
    "rtl/rx_despread.sv",
    "rtl/rx_fft.sv",
    "rtl/rx_fft_butterfly.sv",
    "rtl/rx_fft_multiplier.sv",
    "rtl/rx_fft_twiddle32.sv",
    "rtl/rx_fft_twiddle8.sv",
    "rtl/rx_ingest.sv",
    "rtl/rx_lane.sv",
    "rtl/rx_lane_fetch.sv",
    "rtl/rx_lane_reorder.sv",
    "rtl/rx_lane_schedule.sv",
    "rtl/rx_lane_select.sv",
    "rtl/rx_port.sv",
    "rtl/rx_queue.sv",
    "rtl/rx_rotator.sv",
    "rtl/top_ahb.sv",
    "rtl/top_cdc.sv",
    "rtl/top_cmd.sv",
    "rtl/top_estimator.sv",
    "rtl/top_estimator_power.sv",
    "rtl/top_estimator_scale.sv",
    "rtl/top_estimator_step.sv",
    "rtl/top_packer.sv",
    "rtl/top_packer_stream.sv",
    "rtl/top_regs.sv",
    "rtl/top_reset.sv",
    "rtl/top_rsp.sv",
    "rtl/top_seq.sv",
    "rtl/top_targets.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdm_tb",
    "files": [
      "tb/cdm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=ahb +seed=5",
      "+test=commit +case=commit1",
      "+test=commit +case=commit2",
      "+test=collision",
      "+test=incomplete",
      "+test=edges",
      "+test=reset_core +seed=7",
      "+test=reset_fabric +seed=11",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdm_cases.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "cdm_rx"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cdm_top/config.mk",
    "sdc": [
      "constraints/cdm_top/func.sdc",
      "constraints/cdm_top/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_target_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
