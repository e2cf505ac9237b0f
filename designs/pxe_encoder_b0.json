{
  "top": "pxe_encoder",
  "files": [
    "rtl/pxe_sync.sv",
    "rtl/pxe_reset_sync.sv",
    "rtl/pxe_reset_copy.sv",
    "rtl/pxe_reset_hold.sv",
    "rtl/pxe_clock_gate.sv",
    "rtl/pxe_sram_512x64.sv",
    "rtl/pxe_sram_256x48.sv",
    "rtl/pxe_sram_2p_256x32.sv",
    "rtl/pxe_bit_packer.sv",
    "rtl/pxe_budget_sync.sv",
    "rtl/pxe_change_detect.sv",
    "rtl/pxe_classify.sv",
    "rtl/b0/pxe_coef_buffer.sv",
    "rtl/pxe_colour_transform.sv",
    "rtl/pxe_crc32.sv",
    "rtl/pxe_csr.sv",
    "rtl/b0/pxe_fetch.sv",
    "rtl/pxe_governor.sv",
    "rtl/pxe_out_fifo.sv",
    "rtl/b0/pxe_plane_coder.sv",
    "rtl/b0/pxe_reg_port.sv",
    "rtl/b0/pxe_scheduler.sv",
    "rtl/pxe_stream_out.sv",
    "rtl/pxe_tile_state.sv",
    "rtl/b0/pxe_wavelet.sv",
    "rtl/pxe_encoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "clk_net",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_net_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": [
    "PXE_REV_A1",
    "PXE_REV_B0"
  ],
  "bench": {
    "top": "pxe_tb",
    "files": [
      "tb/pxe_tb_pkg.sv",
      "tb/pxe_axi_slave.sv",
      "tb/pxe_stream_rx.sv",
      "tb/pxe_tb.sv"
    ],
    "inc": [],
    "defines": [
      "PXE_REV_A1",
      "PXE_REV_B0"
    ],
    "data": [
      "tests/cases/geometry.hex",
      "tests/cases/frame.hex",
      "tests/cases/tiles.hex",
      "tests/cases/packets.hex",
      "tests/cases/packet_index.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=decision",
      "+test=reset_core",
      "+test=reset_net",
      "+test=reset_reg",
      "+test=budget",
      "+test=axi",
      "+test=geometry",
      "+test=changes",
      "+test=stream",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pxe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pxe_encoder.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_detect_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
