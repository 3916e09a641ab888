{
  "top": "rudp_channel",
  "files": [
    "rtl/rudp_pkg.sv",
    "rtl/rudp_channel.sv",
    "rtl/rudp_window.sv",
    "rtl/rudp_segmenter.sv",
    "rtl/rudp_retx_buffer.sv",
    "rtl/rudp_scheduler.sv",
    "rtl/rudp_header_builder.sv",
    "rtl/rudp_channel_regs.sv",
    "rtl/rudp_channel_counter.sv",
    "rtl/rudp_channel_register.sv",
    "rtl/rudp_datagram_table.sv",
    "rtl/rudp_mac_buffer.sv",
    "rtl/rudp_sram_bank.sv",
    "rtl/rudp_clock_gate.sv"
  ],
  "inc": [
    "."
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "defines": {
    "RUDP_RETX_1K": "1"
  },
  "bench": {
    "top": "rudp_sender_tb",
    "files": [
      "rtl/rudp_ack_receiver.sv",
      "rtl/rudp_bus_station.sv",
      "rtl/rudp_distributor.sv",
      "rtl/rudp_event_counter.sv",
      "rtl/rudp_intake_fifo.sv",
      "rtl/rudp_reset_sync.sv",
      "rtl/rudp_revision.sv",
      "rtl/rudp_ring_node.sv",
      "rtl/rudp_sender.sv",
      "rtl/rudp_sync.sv",
      "rtl/rudp_top_registers.sv",
      "tb/rudp_tb_pkg.sv",
      "tb/rudp_farm_pkg.sv",
      "tb/rudp_sender_tb.sv"
    ],
    "inc": [
      "."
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
    ],
    "instance": "dut.u_channel0"
  },
  "spec": "doc/interface.rst",
  "model": "model/rudp_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/rudp_channel_1k.tcl",
    "sdc": [
      "constraints/rudp_channel.func.sdc"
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
