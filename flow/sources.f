rtl/pkg/pod_pkg.sv
rtl/seq/seq_pkg.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/reset_copy.sv
rtl/common/async_fifo.sv
rtl/common/prefetch_fifo_read.sv
rtl/common/prefetch_fifo.sv
rtl/common/reg_slice.sv
rtl/link/crc16.sv
rtl/link/link_io.sv
rtl/link/link_rx.sv
rtl/link/record_fifo.sv
rtl/link/link_manager.sv
rtl/link/link_receiver.sv
rtl/port/beat_match.sv
rtl/port/txn_match.sv
rtl/port/user_match.sv
rtl/portb/burst_addr.sv
rtl/portb/event_split.sv
rtl/portb/ctx_queue.sv
rtl/portb/ctx_front.sv
rtl/portb/ctx_pipeline.sv
rtl/portb/port_core.sv
rtl/seq/seq_sync.sv
rtl/seq/seq_queue.sv
rtl/seq/hit_collect.sv
rtl/seq/sequencer.sv
rtl/seq/trigger_in.sv
rtl/seq/trigger_out.sv
rtl/seq/stop_latch.sv
rtl/seq/bkpt_log.sv
rtl/host/usb_fifo.sv
rtl/host/host_proto.sv
rtl/host/user_fill.sv
rtl/host/regbank.sv
rtl/host/port_readout.sv
rtl/host/port_settings.sv
rtl/host/global_settings.sv
rtl/host/flash_spi.sv
rtl/host/host_bridge.sv
rtl/trace/capture.sv
rtl/trace/history.sv
rtl/trace/latency.sv
rtl/trace/trace_filter.sv
rtl/trace/trace_merge.sv
rtl/trace/sdram_lanes.sv
rtl/trace/sdram_engine.sv
rtl/trace/sdram_ctrl.sv
rtl/trace/trace_port.sv
rtl/trace/trace_core.sv
rtl/top/clocks.sv
rtl/top/pod_top.sv
