{
  "top": "ingress_port",
  "files": [
    "rtl/ingress_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/regfile_32x46.sv",
    "rtl/port_mac_rx.sv",
    "rtl/port_fifo_read.sv",
    "rtl/port_classifier.sv",
    "rtl/port_assembler.sv",
    "rtl/port_class_queues.sv",
    "rtl/port_write_staging.sv",
    "rtl/port_descriptor_push.sv",
    "rtl/port_counters.sv",
    "rtl/port_registers.sv",
    "rtl/ingress_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "mac_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "mac_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ingress_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/sram_256x128.sv",
      "rtl/top_reset_ctrl.sv",
      "rtl/top_apb_slave.sv",
      "rtl/top_apb_core.sv",
      "rtl/top_reg_bus.sv",
      "rtl/top_registers.sv",
      "rtl/top_desc_fifo.sv",
      "rtl/top_slot_arbiter.sv",
      "rtl/top_bank_scheduler.sv",
      "rtl/top_lane_segment.sv",
      "rtl/top_write_lanes.sv",
      "rtl/top_read_merge.sv",
      "rtl/top_packet_buffer.sv",
      "rtl/top_cell_metadata.sv",
      "rtl/top_read_path.sv",
      "rtl/ingress_buffer.sv",
      "tb/ingress_tb_pkg.sv",
      "tb/ingress_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port_0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_mac,reset_mac_words",
      "+test=reset_apb",
      "+test=defaults",
      "+test=classify",
      "+test=carve,carve_pair,carve_wrap,carve_next",
      "+test=pfc",
      "+test=calendar",
      "+test=banks",
      "+test=single_port",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ingress_model/__init__.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ingress_port.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
