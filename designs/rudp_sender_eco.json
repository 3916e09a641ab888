{
  "top": "rudp_sender",
  "files": [
    "build/eco/src/rtl/rudp_pkg.sv",
    "build/eco/src/rtl/rudp_ack_receiver.sv",
    "build/eco/src/rtl/rudp_bus_station.sv",
    "build/eco/src/rtl/rudp_channel.sv",
    "build/eco/src/rtl/rudp_channel_counter.sv",
    "build/eco/src/rtl/rudp_channel_register.sv",
    "build/eco/src/rtl/rudp_channel_regs.sv",
    "build/eco/src/rtl/rudp_clock_gate.sv",
    "build/eco/src/rtl/rudp_datagram_table.sv",
    "build/eco/src/rtl/rudp_distributor.sv",
    "build/eco/src/rtl/rudp_event_counter.sv",
    "build/eco/src/rtl/rudp_header_builder.sv",
    "build/eco/src/rtl/rudp_intake_fifo.sv",
    "build/eco/src/rtl/rudp_mac_buffer.sv",
    "build/eco/src/rtl/rudp_reset_sync.sv",
    "build/eco/src/rtl/rudp_retx_buffer.sv",
    "build/eco/src/rtl/rudp_revision.sv",
    "build/eco/src/rtl/rudp_ring_node.sv",
    "build/eco/src/rtl/rudp_scheduler.sv",
    "build/eco/src/rtl/rudp_segmenter.sv",
    "build/eco/src/rtl/rudp_sender.sv",
    "build/eco/src/rtl/rudp_sram_bank.sv",
    "build/eco/src/rtl/rudp_sync.sv",
    "build/eco/src/rtl/rudp_top_registers.sv",
    "build/eco/src/rtl/rudp_window.sv"
  ],
  "inc": [
    "build/eco/src"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "rudp_sender_tb",
    "files": [
      "build/eco/src/tb/rudp_tb_pkg.sv",
      "build/eco/src/tb/rudp_farm_pkg.sv",
      "build/eco/src/tb/rudp_sender_tb.sv"
    ],
    "inc": [
      "build/eco/src"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=random +seed=1",
      "+test=lost_one",
      "+test=bad_acks",
      "+test=config",
      "+test=framing",
      "+test=timeouts",
      "+test=wrap",
      "+test=resets",
      "+test=ring"
    ]
  },
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/model/rudp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "rudp_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/rudp_sender_eco.tcl",
    "sdc": [
      "constraints/rudp_sender.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_intake_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}