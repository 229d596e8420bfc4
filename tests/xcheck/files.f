../../rtl/rxdl_pkg.sv
../../rtl/lib/clock_gate.sv
../../rtl/lib/reset_sync_cell.sv
../../rtl/lib/sram_128x64.sv
../../rtl/lib/sram_64x64_2clk.sv
../../rtl/lib/sync_cell.sv
../../rtl/slice/class_out_queue.sv
../../rtl/slice/class_request.sv
../../rtl/slice/crc_group.sv
../../rtl/slice/crc_tree.sv
../../rtl/slice/frame_check.sv
../../rtl/slice/hold_buffer.sv
../../rtl/slice/pcs_rx.sv
../../rtl/slice/realign.sv
../../rtl/slice/rxdl_slice.sv
../../rtl/slice/seq_check.sv
../../rtl/slice/tx_return.sv
../../rtl/slice/word_sender.sv
../../rtl/queue/class_credit.sv
../../rtl/queue/class_ctrl.sv
../../rtl/queue/fabric_port.sv
../../rtl/queue/queue_lane.sv
../../rtl/queue/rxdl_queue.sv
../../rtl/queue/word_meta_store.sv
../../rtl/queue/xbar_arbiter.sv
../../rtl/top/reset_ctrl.sv
../../rtl/top/ring_bridge.sv
../../rtl/top/ring_counters.sv
../../rtl/top/ring_node.sv
../../rtl/top/rxdl.sv
../../rtl/top/station.sv
../../tb/macros/fakeregfile_128x64.v
../../tb/macros/fakeregfile_64x64.v
../../tb/cells/ICGx1_ASAP7_75t_R.sv
xcheck_tb.sv
