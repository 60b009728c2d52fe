// SDRAM channel A pins around one sdram_ctrl, for the I/O register packing check
module ioff_top (
  input  logic        osc_25m,
  input  logic        reset_button_n,
  output logic [3:0]  led,
  output logic        sdram_a_cke,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [12:0] sdram_a_addr,
  output logic [3:0]  sdram_a_dqm,
  inout  wire  [31:0] sdram_a_dq
);

  logic clk;
  logic rst;

  assign clk = osc_25m;

  prim_reset_sync reset_sync (.clk(clk), .rst_in(!reset_button_n), .rst_out(rst));

  // traffic source
  logic [31:0] pattern;
  logic        cmd_valid;
  logic        cmd_ready;
  logic        wdata_ready;
  logic        rdata_valid;
  logic [31:0] rdata;
  logic [31:0] dq_out;
  logic [31:0] dq_oe_n;
  logic [31:0] dq_in;
  logic [31:0] signature;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pattern   <= 32'h1;
      signature <= '0;
    end else begin
      pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
      if (rdata_valid) signature <= {signature[30:0], signature[31]} ^ rdata;
    end
  end

  // A register of constant data on the same clock and reset, as other units have, so that the
  // check also covers merging with look-alike registers.
  logic running;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) running <= 1'b0;
    else     running <= 1'b1;
  end

  assign cmd_valid = pattern[3];
  assign led       = {^signature[31:24], ^signature[23:16], ^signature[15:8], ^signature[7:0] ^ running};

  sdram_ctrl controller (
    .clk, .rst, .bridge_rst(rst), .power_on(rst), .ready(),
    .cmd_valid, .cmd_ready, .cmd_write(pattern[5]), .cmd_address(pattern[23:0]),
    .cmd_words(pattern[31:24]),
    .wdata_valid(pattern[7]), .wdata_ready, .wdata(pattern), .wmask(pattern[11:8]),
    .rdata_valid, .rdata,
    .sdram_cke(sdram_a_cke), .sdram_cs_n(sdram_a_cs_n), .sdram_ras_n(sdram_a_ras_n),
    .sdram_cas_n(sdram_a_cas_n), .sdram_we_n(sdram_a_we_n), .sdram_ba(sdram_a_ba),
    .sdram_addr(sdram_a_addr), .sdram_dqm(sdram_a_dqm),
    .sdram_dq_out(dq_out), .sdram_dq_oe_n(dq_oe_n), .sdram_dq_in(dq_in)
  );

  for (genvar i = 0; i < 32; i++) begin : g_dq
    BB pad (.I(dq_out[i]), .T(dq_oe_n[i]), .O(dq_in[i]), .B(sdram_a_dq[i]));
  end

endmodule
