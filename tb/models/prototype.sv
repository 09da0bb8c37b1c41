// Prototype clock, global cycle count, clock-stop input and trigger outputs
`timescale 1ns/1ps
module prototype #(
  parameter real    PERIOD_NS   = 100.0,
  parameter longint FIRST_CYCLE = 0
) (
  input  logic        clk_stop,
  output logic        stop_ack,
  output logic        proto_clk,
  output logic [39:0] proto_cycle,
  output logic [2:0]  trig_in
);

  localparam realtime STOP_LIMIT_NS = 1500.0;

  real period_ns = PERIOD_NS;
  bit  running   = 0;
  bit  stopped   = 0;
  bit  holding   = 0;
  bit  in_gate   = 0;

  // The edge that ends cycle hold_at is withheld, so records up to hold_at - 1 go out.
  longint hold_at = -1;

  // time of the rising edge that ends each of the last 65,536 cycles
  localparam int RING = 65536;
  realtime edge_time[RING];
  longint  edge_tag[RING];
  initial for (int i = 0; i < RING; i++) edge_tag[i] = -1;

  function automatic realtime edge_time_of(longint cycle);
    return edge_tag[cycle % RING] == cycle ? edge_time[cycle % RING] : -1.0;
  endfunction

  // every rising edge of clk_stop
  realtime stop_times[$];

  task automatic start(longint start_cycle, real new_period_ns);
    proto_cycle = 40'(start_cycle);
    period_ns   = new_period_ns;
    running     = 1;
  endtask

  task automatic set_period(real new_period_ns);
    period_ns = new_period_ns;
  endtask

  task automatic pause();
    running = 0;
  endtask

  task automatic resume();
    running = 1;
  endtask

  function automatic bit gated();
    return clk_stop === 1'b1 || !running || (hold_at >= 0 && longint'(proto_cycle) >= hold_at);
  endfunction

  // The stop input gates the next rising edge, so the cycle in progress does not end
  // while clk_stop is high.
  initial begin
    proto_clk   = 0;
    proto_cycle = 40'(FIRST_CYCLE);
    stop_ack    = 0;
    trig_in     = '0;
    forever begin
      wait (running);
      #(period_ns / 2.0);
      if (gated()) begin
        in_gate  = 1;
        stopped  = clk_stop === 1'b1;
        stop_ack = stopped;
        holding  = hold_at >= 0 && longint'(proto_cycle) >= hold_at;
        while (gated()) @(clk_stop or running or hold_at);
        in_gate  = 0;
        stopped  = 0;
        stop_ack = 0;
        holding  = 0;
        #(period_ns / 2.0);
      end
      // The count moves on at the falling edge, so it is stable at every rising edge
      // whatever order the simulator wakes the samplers in.
      proto_clk = 1;
      edge_time[longint'(proto_cycle) % RING] = $realtime;
      edge_tag[longint'(proto_cycle) % RING]  = longint'(proto_cycle);
      #(period_ns / 2.0);
      proto_clk   = 0;
      proto_cycle = proto_cycle + 40'd1;
    end
  end

  // While the clock is held for another reason, the acknowledge follows clk_stop.
  always @(clk_stop) if (in_gate) begin
    stopped  = clk_stop === 1'b1;
    stop_ack = stopped;
  end

  always @(posedge clk_stop) stop_times.push_back($realtime);

  // Time from the edge that ended a cycle to the k-th rise of clk_stop, negative when
  // either is missing.
  function automatic realtime stop_time(int k, longint cycle);
    realtime edge_at = edge_time_of(cycle);
    if (k >= stop_times.size() || edge_at < 0.0) return -1.0;
    return stop_times[k] - edge_at;
  endfunction

  function automatic bit stop_in_time(int k, longint cycle);
    realtime latency = stop_time(k, cycle);
    return latency >= 0.0 && latency < STOP_LIMIT_NS;
  endfunction

  task automatic pulse_trigger(int index, realtime width);
    trig_in[index] = 1'b1;
    #(width);
    trig_in[index] = 1'b0;
  endtask

endmodule
