`verilator_config
// Primitive models are checked against the device documentation, not linted
lint_off -file "sim/ecp5/*"
lint_off -rule WAITCONST -file "sim/ecp5/EHXPLLL.v"
lint_off -rule MULTIDRIVEN -file "sim/ecp5/DP16KD.v"
// Bits 17 to 8 of the user tables' x18 words are not used
lint_off -rule UNUSEDSIGNAL -file "rtl/port/user_match.sv" -match "*'read_data'*"
// Shared constants: each unit uses a subset
lint_off -rule UNUSEDPARAM -file "rtl/pkg/*"
lint_off -rule UNUSEDPARAM -file "rtl/seq/seq_pkg.sv"
// Unused primitive outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY
// Start values are the values that configuration loads (Clocks and resets, Start
// values), and make start-values checks each against its reset value
lint_off -rule PROCASSINIT -file "rtl/common/reset_sync.sv"
lint_off -rule PROCASSINIT -file "rtl/common/reset_copy.sv"
lint_off -rule PROCASSINIT -file "rtl/common/sync_bit.sv"
lint_off -rule PROCASSINIT -file "rtl/link/link_manager.sv"
lint_off -rule PROCASSINIT -file "rtl/link/link_receiver.sv"
lint_off -rule PROCASSINIT -file "rtl/link/link_rx.sv"
lint_off -rule PROCASSINIT -file "rtl/link/record_fifo.sv"
lint_off -rule PROCASSINIT -file "rtl/seq/stop_latch.sv"
lint_off -rule PROCASSINIT -file "rtl/seq/trigger_out.sv"
lint_off -rule PROCASSINIT -file "rtl/top/clocks.sv"
lint_off -rule PROCASSINIT -file "rtl/host/usb_fifo.sv"
lint_off -rule PROCASSINIT -file "rtl/host/flash_spi.sv"
lint_off -rule PROCASSINIT -file "rtl/trace/sdram_lanes.sv" -match "*'rst_stage'*"
lint_off -rule PROCASSINIT -file "rtl/common/prefetch_fifo.sv" -match "*rd_closing_delay*"
lint_off -rule PROCASSINIT -file "rtl/trace/sdram_ctrl.sv" -match "*lanes_delay*"
lint_off -rule PROCASSINIT -file "rtl/trace/sdram_engine.sv" -match "*ring_live*"
// A single-lane queue carries a lane bit that is always zero in its RAM address
lint_off -rule WIDTHTRUNC -file "rtl/portb/ctx_queue.sv" -lines 75-76
lint_off -rule UNUSEDSIGNAL -file "rtl/portb/ctx_queue.sv" -lines 46-47
// The receiver's log entry gets its port number in the top level
lint_off -rule UNUSEDSIGNAL -file "rtl/top/pod_top.sv" -match "*'link_entry'*"
// Simulation-only flag of the trace filter's checks, which start once it has been reset
lint_off -rule PROCASSINIT -file "rtl/trace/trace_filter.sv" -match "*was_reset*"
// The same for the SDRAM engine's one-hot check
lint_off -rule PROCASSINIT -file "rtl/trace/sdram_engine.sv" -match "*state_reset*"
// The SDRAM controller's reset is the data input of the engine's and the lanes'
// synchronizers, and the reset of the rest of the clk_sdram side
lint_off -rule SYNCASYNCNET -file "rtl/top/pod_top.sv" -match "*'pod_top.rst_sdram_n'*"
// A prefetch FIFO's joint reset clears the write side at once and reaches the read side
// through a synchronizer
lint_off -rule SYNCASYNCNET -file "rtl/common/prefetch_fifo.sv" -match "*both_rst_n*"
// Bit 7 of the SDRAM pin register vectors stays empty, its registers are fabric flops
lint_off -rule UNUSEDSIGNAL -file "rtl/trace/sdram_lanes.sv" -match "*'dq_out_q'*"
lint_off -rule UNUSEDSIGNAL -file "rtl/trace/sdram_lanes.sv" -match "*'hiz_q'*"
lint_off -rule UNUSEDSIGNAL -file "rtl/trace/sdram_lanes.sv" -match "*'dq_in_q'*"
