// Behavioral model of the ECP5 EHXPLLL for simulation only
`timescale 1ps/1ps
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // The feedback output is taken as phase-aligned to CLKI, so every other output
  // sits at its phase setting minus that of the feedback output. CLKFB, the dynamic
  // phase controls and the ENCLK inputs are not modelled. LOCK rises after 32
  // steady input periods.
  function integer feedback_div(input integer unused);
    feedback_div =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  endfunction

  function real feedback_phase(input integer unused);
    feedback_phase =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0 :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0 :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0 :
                                                             CLKOP_CPHASE  + CLKOP_FPHASE  / 8.0;
  endfunction

  // input period tracking
  realtime last_edge;
  real     input_period;
  integer  stable_count;
  reg      locked;
  realtime start_time;
  integer  epoch;

  initial begin
    last_edge    = 0.0;
    input_period = 0.0;
    stable_count = 0;
    locked       = 1'b0;
    start_time   = 0.0;
    epoch        = 0;
  end

  wire held = (RST === 1'b1) || (STDBY === 1'b1 && STDBY_ENABLE == "ENABLED");

  always @(posedge CLKI or posedge held) begin
    if (held) begin
      stable_count = 0;
      locked = 1'b0;
    end else begin
      if (last_edge > 0.0) begin
        if (input_period > 0.0 &&
            ($realtime - last_edge) > 0.99 * input_period &&
            ($realtime - last_edge) < 1.01 * input_period) begin
          if (stable_count < 32) stable_count = stable_count + 1;
        end else begin
          stable_count = 0;
          locked = 1'b0;
        end
        input_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      if (!locked && stable_count == 32) begin
        locked = 1'b1;
        start_time = $realtime;
        epoch = epoch + 1;
      end
    end
  end

  // loss of the input clock drops lock
  always begin
    if (locked && input_period > 0.0) begin
      #(2.0 * input_period);
      if ($realtime - last_edge > 1.5 * input_period) begin
        locked = 1'b0;
        stable_count = 0;
      end
    end else begin
      @(posedge locked);
    end
  end

  function real vco_period(input real in_period);
    vco_period = in_period * CLKI_DIV / (CLKFB_DIV * feedback_div(0));
  endfunction

  // first rising edge at or after the start time, phase relative to the feedback output
  function real first_edge(input real period, input real phase_vco, input real vco);
    real offset;
    begin
      offset = (phase_vco - feedback_phase(0)) * vco;
      while (offset < 0.0) offset = offset + period;
      while (offset >= period) offset = offset - period;
      first_edge = start_time + offset;
    end
  endfunction

  reg op_q, os_q, os2_q, os3_q;

  initial begin op_q = 1'b0; os_q = 1'b0; os2_q = 1'b0; os3_q = 1'b0; end

  // output generators
  always begin : gen_op
    real vco, half, next;
    integer mine;
    op_q = 1'b0;
    wait (locked && CLKOP_ENABLE == "ENABLED");
    mine = epoch;
    vco  = vco_period(input_period);
    half = vco * CLKOP_DIV / 2.0;
    next = first_edge(2.0 * half, CLKOP_CPHASE + CLKOP_FPHASE / 8.0, vco);
    while (locked && epoch == mine) begin
      if (next > $realtime) #(next - $realtime);
      if (locked && epoch == mine) op_q = ~op_q;
      next = next + half;
    end
  end

  always begin : gen_os
    real vco, half, next;
    integer mine;
    os_q = 1'b0;
    wait (locked && CLKOS_ENABLE == "ENABLED");
    mine = epoch;
    vco  = vco_period(input_period);
    half = vco * CLKOS_DIV / 2.0;
    next = first_edge(2.0 * half, CLKOS_CPHASE + CLKOS_FPHASE / 8.0, vco);
    while (locked && epoch == mine) begin
      if (next > $realtime) #(next - $realtime);
      if (locked && epoch == mine) os_q = ~os_q;
      next = next + half;
    end
  end

  always begin : gen_os2
    real vco, half, next;
    integer mine;
    os2_q = 1'b0;
    wait (locked && CLKOS2_ENABLE == "ENABLED");
    mine = epoch;
    vco  = vco_period(input_period);
    half = vco * CLKOS2_DIV / 2.0;
    next = first_edge(2.0 * half, CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0, vco);
    while (locked && epoch == mine) begin
      if (next > $realtime) #(next - $realtime);
      if (locked && epoch == mine) os2_q = ~os2_q;
      next = next + half;
    end
  end

  always begin : gen_os3
    real vco, half, next;
    integer mine;
    os3_q = 1'b0;
    wait (locked && CLKOS3_ENABLE == "ENABLED");
    mine = epoch;
    vco  = vco_period(input_period);
    half = vco * CLKOS3_DIV / 2.0;
    next = first_edge(2.0 * half, CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0, vco);
    while (locked && epoch == mine) begin
      if (next > $realtime) #(next - $realtime);
      if (locked && epoch == mine) os3_q = ~os3_q;
      next = next + half;
    end
  end

  assign CLKOP    = op_q;
  assign CLKOS    = os_q;
  assign CLKOS2   = os2_q;
  assign CLKOS3   = os3_q;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
