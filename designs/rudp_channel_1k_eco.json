{
  "top": "rudp_channel",
  "files": [
    "build/eco/src/rtl/rudp_pkg.sv",
    "build/eco/src/rtl/rudp_channel.sv",
    "build/eco/src/rtl/rudp_window.sv",
    "build/eco/src/rtl/rudp_segmenter.sv",
    "build/eco/src/rtl/rudp_retx_buffer.sv",
    "build/eco/src/rtl/rudp_scheduler.sv",
    "build/eco/src/rtl/rudp_header_builder.sv",
    "build/eco/src/rtl/rudp_channel_regs.sv",
    "build/eco/src/rtl/rudp_channel_counter.sv",
    "build/eco/src/rtl/rudp_channel_register.sv",
    "build/eco/src/rtl/rudp_datagram_table.sv",
    "build/eco/src/rtl/rudp_mac_buffer.sv",
    "build/eco/src/rtl/rudp_sram_bank.sv",
    "build/eco/src/rtl/rudp_clock_gate.sv"
  ],
  "inc": [
    "build/eco/src"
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
      "build/eco/src/rtl/rudp_ack_receiver.sv",
      "build/eco/src/rtl/rudp_bus_station.sv",
      "build/eco/src/rtl/rudp_distributor.sv",
      "build/eco/src/rtl/rudp_event_counter.sv",
      "build/eco/src/rtl/rudp_intake_fifo.sv",
      "build/eco/src/rtl/rudp_reset_sync.sv",
      "build/eco/src/rtl/rudp_revision.sv",
      "build/eco/src/rtl/rudp_ring_node.sv",
      "build/eco/src/rtl/rudp_sender.sv",
      "build/eco/src/rtl/rudp_sync.sv",
      "build/eco/src/rtl/rudp_top_registers.sv",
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
    ],
    "instance": "dut.u_channel0"
  },
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/model/rudp_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/rudp_channel_1k_eco.tcl",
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
