// Link start-up, clock monitor, loss handling and retraining (clk_core)
//
// The manager owns the edge clock controls and the link reset. It waits for the link
// clock to run steadily, runs the ECLKSYNCB and CLKDIVF start-up sequence, releases
// the link reset and grants ALIGNWD slips until the receiver locks. A loss, found by
// the receiver or seen as a stopped clock, stops the edge clock so nothing more is
// written, lets the port drain the records already received, asks the port to flush,
// logs the loss and starts over.
module link_manager
  import pod_pkg::*;
#(
  parameter int PORT        = 0,
  parameter int QUIET_LIMIT = 16,
  parameter int STABLE_WAIT = 256,
  parameter int STEP_WAIT   = 8,
  parameter int TRAIN_LIMIT = 1024
) (
  input  logic         clk,
  input  logic         rst_n,

  // Edge clock controls and link reset. Their start values are the reset values, which
  // the edge clock, the divider and the sclk domain see before clk_core first runs.
  output logic         eclk_stop     = 1'b1,
  output logic         divider_reset = 1'b1,
  output logic         link_rst_n    = 1'b0,
  output logic         fifo_clear    = 1'b1,
  output logic         hold          = 1'b1,

  // from the sclk domain, raw
  input  logic         sclk_beat,
  input  logic         slip_want,
  input  logic         rx_lock,
  input  logic         rx_lost_level,
  input  logic [2:0]   rx_reason,
  input  logic         rx_have_good,
  input  logic [39:0]  rx_good_cycle,

  output logic         slip_grant = 1'b0,

  input  logic         fifo_empty,

  // port
  output logic         rx_locked,
  output logic         rx_lost,
  output logic [3:0]   rx_loss_reason,
  output logic [39:0]  rx_last_good,
  output logic         flush_request,
  input  logic         flush_done,
  input  logic         port_drained,

  // breakpoint log
  output logic         log_valid,
  output logic [127:0] log_entry,
  input  logic         log_ready,

  output logic [31:0]  losses
);

  // crossings from sclk
  logic beat_s;
  logic beat_seen;
  logic want_s;
  logic want_seen;
  logic lock_s;
  logic lost_s;

  sync_bit beat_sync (.clk, .rst_n, .d(sclk_beat),     .q(beat_s));
  sync_bit want_sync (.clk, .rst_n, .d(slip_want),     .q(want_s));
  sync_bit lock_sync (.clk, .rst_n, .d(rx_lock),       .q(lock_s));
  sync_bit lost_sync (.clk, .rst_n, .d(rx_lost_level), .q(lost_s));

  // clock monitor
  typedef enum logic [3:0] {
    RESTART, WAIT_CLOCK, STOP_CLOCK, RESET_DIVIDER, RELEASE_DIVIDER, START_CLOCK,
    TRAIN, RUN, LOSS, DRAIN, FLUSH, LOG
  } state_t;

  state_t state;

  // The monitor rests while the start-up sequence holds the edge clock stopped.
  logic [4:0] quiet;
  logic       clock_quiet;
  logic       starting;

  assign clock_quiet = quiet == 5'(QUIET_LIMIT);
  assign starting    = state == STOP_CLOCK || state == RESET_DIVIDER ||
                       state == RELEASE_DIVIDER || state == START_CLOCK;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat_seen <= 1'b0;
      quiet     <= '0;
    end else begin
      beat_seen <= beat_s;
      if (beat_s != beat_seen || starting) quiet <= '0;
      else if (!clock_quiet)               quiet <= quiet + 5'd1;
    end

  // sequence
  logic [10:0] timer;
  logic [3:0]  reason;
  logic        loss_have_good;
  logic [39:0] loss_cycle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= RESTART;
      timer         <= '0;
      eclk_stop     <= 1'b1;
      divider_reset <= 1'b1;
      link_rst_n    <= 1'b0;
      fifo_clear    <= 1'b1;
      hold          <= 1'b1;
      slip_grant    <= 1'b0;
      want_seen     <= 1'b0;
      rx_lost        <= 1'b0;
      reason         <= '0;
      loss_have_good <= 1'b0;
      loss_cycle     <= '0;
      rx_last_good   <= '0;
      flush_request <= 1'b0;
      log_valid     <= 1'b0;
      losses        <= '0;
    end else begin
      timer     <= timer + 11'd1;
      want_seen <= want_s;
      rx_lost   <= 1'b0;

      case (state)
        // link held in reset with the edge clock stopped
        RESTART: begin
          eclk_stop     <= 1'b1;
          divider_reset <= 1'b1;
          link_rst_n    <= 1'b0;
          fifo_clear    <= 1'b1;
          hold          <= 1'b1;
          slip_grant    <= 1'b0;
          if (timer == 11'(STEP_WAIT)) begin
            eclk_stop     <= 1'b0;
            divider_reset <= 1'b0;
            timer         <= '0;
            state         <= WAIT_CLOCK;
          end
        end

        // the divider runs free so the monitor can see the clock come back
        WAIT_CLOCK:
          if (clock_quiet) begin
            timer <= '0;
          end else if (timer == 11'(STABLE_WAIT)) begin
            eclk_stop <= 1'b1;
            timer     <= '0;
            state     <= STOP_CLOCK;
          end

        // start-up: stop, reset the divider, release it, restart the edge clock
        STOP_CLOCK:
          if (timer == 11'(STEP_WAIT)) begin
            divider_reset <= 1'b1;
            timer         <= '0;
            state         <= RESET_DIVIDER;
          end

        RESET_DIVIDER:
          if (timer == 11'(STEP_WAIT)) begin
            divider_reset <= 1'b0;
            timer         <= '0;
            state         <= RELEASE_DIVIDER;
          end

        RELEASE_DIVIDER:
          if (timer == 11'(STEP_WAIT)) begin
            eclk_stop <= 1'b0;
            timer     <= '0;
            state     <= START_CLOCK;
          end

        START_CLOCK:
          if (timer == 11'(STEP_WAIT)) begin
            link_rst_n <= 1'b1;
            fifo_clear <= 1'b0;
            hold       <= 1'b0;
            timer      <= '0;
            state      <= TRAIN;
          end

        // alignment search, slips granted one at a time
        TRAIN: begin
          if (want_s != want_seen) slip_grant <= ~slip_grant;
          if (clock_quiet || timer == 11'(TRAIN_LIMIT)) begin
            timer <= '0;
            state <= RESTART;
          end else if (lock_s) begin
            state <= RUN;
          end
        end

        // The receiver's loss record is frozen when it is sampled here: either the
        // link clock has been still for QUIET_LIMIT cycles, or the receiver latched
        // it before its loss level went through the synchronizer.
        RUN:
          if (clock_quiet || lost_s) begin
            eclk_stop      <= 1'b1;
            hold           <= 1'b1;
            reason         <= lost_s ? {1'b0, rx_reason} : 4'b1000;
            loss_have_good <= rx_have_good;
            loss_cycle     <= rx_good_cycle;
            state          <= LOSS;
          end

        LOSS: begin
          rx_lost <= 1'b1;
          losses  <= losses + 32'd1;
          if (loss_have_good) rx_last_good <= loss_cycle;
          state <= DRAIN;
        end

        // The port must also have split the last popped record and replayed its staged
        // beats, or the flush would cut events of a record received whole.
        DRAIN:
          if (fifo_empty && port_drained) begin
            flush_request <= 1'b1;
            state         <= FLUSH;
          end

        FLUSH:
          if (flush_done) begin
            flush_request <= 1'b0;
            log_valid     <= 1'b1;
            state         <= LOG;
          end

        default:
          if (log_ready) begin
            log_valid <= 1'b0;
            timer     <= '0;
            state     <= RESTART;
          end
      endcase
    end

  assign rx_locked      = state == RUN;
  assign rx_loss_reason = reason;

  always_comb begin
    log_entry           = '0;
    log_entry[3:0]      = LOG_LOSS;
    log_entry[5:4]      = 2'(PORT);
    log_entry[57:18]    = rx_last_good;
    log_entry[117:114]  = reason;
  end

endmodule
