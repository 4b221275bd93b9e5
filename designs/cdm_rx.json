{
  "top": "cdm_rx",
  "files": [
    "rtl/cdm_pkg.sv",
    "rtl/cdm_clkgate.sv",
    "rtl/cdm_rst_sync.sv",
    "rtl/cdm_rx.sv",
    "rtl/cdm_sram_256x32.sv",
    "rtl/cdm_sram_512x64.sv",
    "rtl/cdm_sync2.sv",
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
    "rtl/rx_rotator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "cdm_rx_tb",
    "files": [
      "tb/rx/cdm_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=schedule",
      "+test=ingest",
      "+test=cube"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdm_cases.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cdm_rx/config.mk",
    "sdc": [
      "constraints/cdm_rx/func.sdc",
      "constraints/cdm_rx/shift.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
