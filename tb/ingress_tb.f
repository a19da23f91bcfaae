--timescale 1ns/1ps
+incdir+tb
rtl/ingress_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/regfile_32x46.sv
rtl/sram_256x128.sv
rtl/port_mac_rx.sv
rtl/port_fifo_read.sv
rtl/port_classifier.sv
rtl/port_assembler.sv
rtl/port_class_queues.sv
rtl/port_write_staging.sv
rtl/port_descriptor_push.sv
rtl/port_counters.sv
rtl/port_registers.sv
rtl/ingress_port.sv
rtl/top_reset_ctrl.sv
rtl/top_apb_slave.sv
rtl/top_apb_core.sv
rtl/top_reg_bus.sv
rtl/top_registers.sv
rtl/top_desc_fifo.sv
rtl/top_slot_arbiter.sv
rtl/top_bank_scheduler.sv
rtl/top_lane_segment.sv
rtl/top_write_lanes.sv
rtl/top_read_merge.sv
rtl/top_packet_buffer.sv
rtl/top_cell_metadata.sv
rtl/top_read_path.sv
rtl/ingress_buffer.sv
tb/cells/kit_cells.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeregfile_32x46.sv
tb/ingress_tb_pkg.sv
tb/ingress_tb.sv
