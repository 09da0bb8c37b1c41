// Show-ahead queues in one block RAM, one lane per queue.
// Each lane keeps its first two entries in registers, so its head never comes from the
// RAM's slow output. A pop moves the second entry up and reads the third from the RAM,
// and that entry is copied into the second register in the next cycle, before another
// lane's read can replace the RAM output. A push goes to the first free register while
// the RAM holds nothing for its lane, so the RAM never reads an address as it is written.
module ctx_queue #(
  parameter int WIDTH = 9,
  parameter int DEPTH = 512,
  parameter int LANES = 2,
  parameter int LANE_W = 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                clear,

  input  logic                                push,
  input  logic [LANE_W-1:0]                   push_lane,
  input  logic [WIDTH-1:0]                    push_data,

  input  logic                                pop,
  input  logic [LANE_W-1:0]                   pop_lane,

  output logic [LANES*WIDTH-1:0]              head,
  output logic [LANES*($clog2(DEPTH)+1)-1:0]  count
);

  localparam int PTR_W = $clog2(DEPTH);

  (* no_rw_check *) logic [WIDTH-1:0] ram [LANES*DEPTH];
  logic [WIDTH-1:0] ram_q;

  logic [WIDTH-1:0] head_reg [LANES];
  logic [WIDTH-1:0] next_reg [LANES];
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] next_valid;
  logic [LANES-1:0] next_in_ram;
  logic [PTR_W-1:0] rd_ptr [LANES];
  logic [PTR_W-1:0] wr_ptr [LANES];
  logic [PTR_W:0]   stored [LANES];

  logic [LANES-1:0] popped, pushed, read_here, write_here;
  logic [LANES-1:0] push_head, push_next;
  logic             ram_read;
  logic             ram_write;
  logic [LANE_W+PTR_W-1:0] read_address;
  logic [LANE_W+PTR_W-1:0] write_address;

  // lane decisions
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      popped[l] = pop && pop_lane == LANE_W'(l);
      pushed[l] = push && push_lane == LANE_W'(l);

      // first free place after this cycle's pop
      if (popped[l]) begin
        push_head[l] = pushed[l] && !next_valid[l];
        push_next[l] = pushed[l] && next_valid[l] && stored[l] == '0;
      end else begin
        push_head[l] = pushed[l] && !head_valid[l];
        push_next[l] = pushed[l] && head_valid[l] && !next_valid[l];
      end

      read_here[l]  = popped[l] && stored[l] != '0;
      write_here[l] = pushed[l] && !push_head[l] && !push_next[l];
    end

    ram_read      = read_here != '0;
    ram_write     = write_here != '0;
    read_address  = (LANE_W+PTR_W)'({pop_lane, rd_ptr[pop_lane]});
    write_address = (LANE_W+PTR_W)'({push_lane, wr_ptr[push_lane]});
  end

  always_ff @(posedge clk) begin
    if (ram_write) ram[write_address] <= push_data;
    if (ram_read)  ram_q <= ram[read_address];
  end

  // head and second entry of each lane
  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++) begin
      if (push_head[l])
        head_reg[l] <= push_data;
      else if (popped[l])
        head_reg[l] <= next_in_ram[l] ? ram_q : next_reg[l];

      if (push_next[l])
        next_reg[l] <= push_data;
      else if (next_in_ram[l] && !popped[l])
        next_reg[l] <= ram_q;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_valid  <= '0;
      next_valid  <= '0;
      next_in_ram <= '0;
      for (int l = 0; l < LANES; l++) begin
        rd_ptr[l] <= '0;
        wr_ptr[l] <= '0;
        stored[l] <= '0;
      end
    end else if (clear) begin
      head_valid  <= '0;
      next_valid  <= '0;
      next_in_ram <= '0;
      for (int l = 0; l < LANES; l++) begin
        rd_ptr[l] <= '0;
        wr_ptr[l] <= '0;
        stored[l] <= '0;
      end
    end else
      for (int l = 0; l < LANES; l++) begin
        if (popped[l]) begin
          head_valid[l]  <= next_valid[l] || push_head[l];
          next_valid[l]  <= read_here[l] || push_next[l];
          next_in_ram[l] <= read_here[l];
        end else begin
          if (push_head[l]) head_valid[l] <= 1'b1;
          if (push_next[l]) next_valid[l] <= 1'b1;
          next_in_ram[l] <= 1'b0;
        end
        if (read_here[l])  rd_ptr[l] <= rd_ptr[l] + 1'b1;
        if (write_here[l]) wr_ptr[l] <= wr_ptr[l] + 1'b1;
        stored[l] <= stored[l] + (PTR_W+1)'(write_here[l]) - (PTR_W+1)'(read_here[l]);
      end

  // heads and occupancy
  always_comb
    for (int l = 0; l < LANES; l++) begin
      head[l*WIDTH +: WIDTH]        = head_reg[l];
      count[l*(PTR_W+1) +: PTR_W+1] = stored[l] + (PTR_W+1)'(head_valid[l])
                                      + (PTR_W+1)'(next_valid[l]);
    end

endmodule
