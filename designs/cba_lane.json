{
  "top": "cba_lane",
  "files": [
    "rtl/cba_sram_1024x64.sv",
    "rtl/cba_clock_gate.sv",
    "rtl/cba_sync.sv",
    "rtl/cba_reset_sync.sv",
    "rtl/cba_input.sv",
    "rtl/cba_corr.sv",
    "rtl/cba_frame_table.sv",
    "rtl/cba_fsync.sv",
    "rtl/cba_plsdec.sv",
    "rtl/cba_fwd.sv",
    "rtl/cba_acq.sv",
    "rtl/cba_frx.sv",
    "rtl/cba_queue.sv",
    "rtl/cba_link.sv",
    "rtl/cba_ring_node.sv",
    "rtl/cba_lane_regs.sv",
    "rtl/cba_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cba_top_tb",
    "files": [
      "rtl/cba_sram_256x64.sv",
      "rtl/cba_sram_512x64.sv",
      "rtl/cba_desc.sv",
      "rtl/cba_merge.sv",
      "rtl/cba_fetch.sv",
      "rtl/cba_pack_crc.sv",
      "rtl/cba_pack_fifo.sv",
      "rtl/cba_pack_buffer.sv",
      "rtl/cba_pack.sv",
      "rtl/cba_obuf.sv",
      "rtl/cba_hub_regs.sv",
      "rtl/cba_hub.sv",
      "rtl/cba_top.sv",
      "tb/cba_tb_pkg.sv",
      "tb/cba_tb_env.sv",
      "tb/cba_frontend.sv",
      "tb/cba_decoder.sv",
      "tb/cba_ring_master.sv",
      "tb/cba_ts_sink.sv",
      "tb/cba_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=acq",
      "+test=decode",
      "+test=merge",
      "+test=pack",
      "+test=mask",
      "+test=protocol",
      "+test=vectors +case=acq_s2_s2x",
      "+test=vectors +case=bonded3",
      "+test=vectors +case=stream_errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "refmodel/cba_ref.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane.mk",
    "sdc": [
      "constraints/cba_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
