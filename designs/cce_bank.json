{
  "top": "cce_bank",
  "files": [
    "rtl/cce_pkg.sv",
    "rtl/cce_sync2.sv",
    "rtl/cce_reset_sync.sv",
    "rtl/cce_clock_gate.sv",
    "rtl/cce_sram_256x64.sv",
    "rtl/cce_sram_64x256.sv",
    "rtl/cce_crc_stage.sv",
    "rtl/cce_ring_node.sv",
    "rtl/cce_sram_slice.sv",
    "rtl/cce_grant_pipe.sv",
    "rtl/cce_status_pipe.sv",
    "rtl/cce_peer_state.sv",
    "rtl/cce_bank_reader.sv",
    "rtl/cce_bank_regs.sv",
    "rtl/cce_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_reset",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "cce_tb",
    "files": [
      "rtl/cce_rx_input.sv",
      "rtl/cce_seq_check.sv",
      "rtl/cce_rx_buffer.sv",
      "rtl/cce_unpacker.sv",
      "rtl/cce_rx_regs.sv",
      "rtl/cce_rx.sv",
      "rtl/cce_event_queue.sv",
      "rtl/cce_event_lane.sv",
      "rtl/cce_event_router.sv",
      "rtl/cce_token_bucket.sv",
      "rtl/cce_arbiter.sv",
      "rtl/cce_cell_builder.sv",
      "rtl/cce_packer.sv",
      "rtl/cce_resync_router.sv",
      "rtl/cce_top_regs.sv",
      "rtl/cce_top.sv",
      "tb/cce_tb_pkg.sv",
      "tb/cce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=errors",
      "+test=restart",
      "+test=resync_load,resync_sweep",
      "+test=hot_words",
      "+test=latency",
      "+test=absent_refresh,refresh_restart",
      "+test=replay"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/plan.rst",
  "model": "model/cce_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cce_bank/config.mk",
    "sdc": [
      "flow/sdc/cce_bank.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
