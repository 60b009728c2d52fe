// Level synchronizer, every bit on its own
module prim_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [STAGES-1:0][WIDTH-1:0] chain;

`ifdef PRIM_SYNC_JITTER
  logic [WIDTH-1:0] previous_d;
  always_ff @(posedge clk or posedge rst)
    if (rst) previous_d <= '0;
    else     previous_d <= d;
`endif

  // Kept apart from look-alike synchronizers elsewhere: Yosys would merge two that sample one
  // signal on one clock, and the shared flops then sit between users at both ends of the die.
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      chain <= '0;
    end else begin
      chain <= {chain[STAGES-2:0], d};
`ifdef PRIM_SYNC_JITTER
      // Simulation only: a bit that changed since the last edge may resolve to its old value,
      // as a metastable first stage would, so the bits of one word can arrive a cycle apart.
      for (int position = 0; position < WIDTH; position++)
        if (d[position] != previous_d[position] && $urandom_range(0, 1) == 1)
          chain[0][position] <= previous_d[position];
`endif
    end
  end

  assign q = chain[STAGES-1];

endmodule
