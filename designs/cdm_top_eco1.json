{
  "top": "cdm_top",
  "files": [
    "build/eco1/src/rtl/cdm_pkg.sv",
    "build/eco1/src/rtl/cdm_clkgate.sv",
    "build/eco1/src/rtl/cdm_rst_sync.sv",
    "build/eco1/src/rtl/cdm_rx.sv",
    "build/eco1/src/rtl/cdm_sram_256x32.sv",
    "build/eco1/src/rtl/cdm_sram_512x64.sv",
    "build/eco1/src/rtl/cdm_sync2.sv",
    "build/eco1/src/rtl/cdm_top.sv",
    "build/eco1/src/rtl/rx_config.sv",
    "build/eco1/src/rtl/rx_cube.sv",
    "build/eco1/src/rtl/rx_despread.sv",
    "build/eco1/src/rtl/rx_fft.sv",
    "build/eco1/src/rtl/rx_fft_butterfly.sv",
    "build/eco1/src/rtl/rx_fft_multiplier.sv",
    "build/eco1/src/rtl/rx_fft_twiddle32.sv",
    "build/eco1/src/rtl/rx_fft_twiddle8.sv",
    "build/eco1/src/rtl/rx_ingest.sv",
    "build/eco1/src/rtl/rx_lane.sv",
    "build/eco1/src/rtl/rx_lane_fetch.sv",
    "build/eco1/src/rtl/rx_lane_reorder.sv",
    "build/eco1/src/rtl/rx_lane_schedule.sv",
    "build/eco1/src/rtl/rx_lane_select.sv",
    "build/eco1/src/rtl/rx_port.sv",
    "build/eco1/src/rtl/rx_queue.sv",
    "build/eco1/src/rtl/rx_rotator.sv",
    "build/eco1/src/rtl/top_ahb.sv",
    "build/eco1/src/rtl/top_cdc.sv",
    "build/eco1/src/rtl/top_cmd.sv",
    "build/eco1/src/rtl/top_estimator.sv",
    "build/eco1/src/rtl/top_estimator_power.sv",
    "build/eco1/src/rtl/top_estimator_scale.sv",
    "build/eco1/src/rtl/top_estimator_step.sv",
    "build/eco1/src/rtl/top_packer.sv",
    "build/eco1/src/rtl/top_packer_stream.sv",
    "build/eco1/src/rtl/top_regs.sv",
    "build/eco1/src/rtl/top_reset.sv",
    "build/eco1/src/rtl/top_rsp.sv",
    "build/eco1/src/rtl/top_seq.sv",
    "build/eco1/src/rtl/top_targets.sv"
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
      "build/eco1/src/tb/cdm_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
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
  "model": "build/eco1/src/model/cdm_cases.py",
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
