{
  "top": "ingress_buffer",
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
    "rtl/ingress_port.sv",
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
    "rtl/ingress_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "mac0_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mac1_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mac2_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mac3_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mac4_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mac5_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mac6_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mac7_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mac0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac4_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac5_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac6_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac7_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ingress_tb",
    "files": [
      "tb/ingress_tb_pkg.sv",
      "tb/ingress_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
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
      "+test=single_port,fifo_join",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ingress_model/__init__.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "ingress_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/ingress_buffer.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
