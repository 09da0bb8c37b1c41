// Small first-in first-out queue in distributed RAM with a registered head.
// A pushed word is always stored behind the tail, and keep decides late in the cycle whether
// the tail moves past it, so a slow decision never reaches the RAM write enable. With amend the
// word overwrites the newest entry instead. The head register is loaded with the word the
// read pointer will point at, so it shows the same word a combinational read would. With
// LAGGING_HEAD the head is loaded from the read pointer itself and shows the new word one
// cycle after a pop, so the pop reaches only the pointer and not the head multiplexer.
module seq_queue #(
  parameter int WIDTH        = 8,
  parameter int DEPTH        = 16,
  parameter bit LAGGING_HEAD = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic             keep,
  input  logic             amend,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic             full
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [AW:0]      write_ptr;
  logic [AW:0]      read_ptr;
  logic [AW-1:0]    store_ptr;

  assign not_empty = write_ptr != read_ptr;
  assign full      = write_ptr == (read_ptr ^ {1'b1, {AW{1'b0}}});
  assign store_ptr = amend ? write_ptr[AW-1:0] - 1'b1 : write_ptr[AW-1:0];

  logic store_write;
  logic popping;

  assign store_write = push && (amend || !full);
  assign popping     = pop && not_empty;

  always_ff @(posedge clk)
    if (store_write)
      store[store_ptr] <= push_data;

  logic [AW-1:0]    next_read;
  logic [WIDTH-1:0] word_now;

  assign word_now = store[read_ptr[AW-1:0]];

  if (LAGGING_HEAD) begin : g_lagging
    // The head is stale in the cycle after a pop. The owner must neither pop nor use the
    // head in that cycle, which the check below holds it to in simulation.
    assign next_read = read_ptr[AW-1:0];

    always_ff @(posedge clk)
      if (store_write && store_ptr == next_read) head <= push_data;
      else                                       head <= word_now;

`ifndef SYNTHESIS
    logic popped;

    always @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        popped <= 1'b0;
      end else begin
        popped <= popping;
        if (popped && pop)
          $fatal(1, "seq_queue: pop in the cycle after a pop, while the head is stale");
      end
`endif
  end else begin : g_immediate
    // both candidate words are read ahead, so the late pop only steers a mux
    logic [WIDTH-1:0] word_after;

    assign next_read  = read_ptr[AW-1:0] + AW'(popping);
    assign word_after = store[read_ptr[AW-1:0] + 1'b1];

    always_ff @(posedge clk)
      if (store_write && store_ptr == next_read) head <= push_data;
      else if (popping)                          head <= word_after;
      else                                       head <= word_now;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push && keep && !amend && !full)
        write_ptr <= write_ptr + 1'b1;
      if (pop && not_empty)
        read_ptr <= read_ptr + 1'b1;
    end
  end

endmodule
