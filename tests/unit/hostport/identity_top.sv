// Reduced design of the build identity check: global_regs reading its own window, on the PLL
module identity_top #(
  parameter IDENTITY_FILE = ""
) (
  input  logic       osc_25m,
  output logic [3:0] led
);

  logic core_clk;
  logic pll_locked;
  logic rst;

  ecp5_pll pll (.osc_25m, .clk125(), .core_clk, .clk125_90(), .locked(pll_locked));

  prim_reset_sync lock_reset_sync (.clk(core_clk), .rst_in(!pll_locked), .rst_out(rst));

  // one read at a time over the first 2 KB of the window
  logic        reg_valid;
  logic        reg_ready;
  logic        waiting;
  logic [8:0]  word;
  logic [31:0] reg_read_data;
  logic [31:0] folded;

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      reg_valid <= 1'b0;
      waiting   <= 1'b0;
      word      <= '0;
      folded    <= '0;
    end else begin
      reg_valid <= !waiting && !reg_valid;
      if (reg_valid) waiting <= 1'b1;
      if (reg_ready) begin
        waiting <= 1'b0;
        word    <= word + 1'b1;
        folded  <= folded ^ reg_read_data;
      end
    end
  end

  // Every data bit reaches a pin, so synthesis keeps every column of the ROM.
  assign led = {^folded[31:24], ^folded[23:16], ^folded[15:8], ^folded[7:0]};

  global_regs #(.IDENTITY_FILE(IDENTITY_FILE)) globals (
    .clk                 (core_clk),
    .rst                 (rst),
    .reg_valid           (reg_valid),
    .reg_write           (1'b0),
    .reg_address         ({5'h0, word, 2'b00}),
    .reg_write_data      ('0),
    .reg_ready           (reg_ready),
    .reg_read_data       (reg_read_data),
    .reg_error           (),
    .bridge_split        (),
    .bridge_latency      (),
    .bridge_order        (),
    .bridge_seed         (),
    .bridge_apply_toggle (),
    .bridge_reset        (2'b00),
    .usb_reset           (1'b0),
    .pll_locked          (pll_locked),
    .rx_clock_present    (4'hF),
    .completion_refused  ('0),
    .outstanding_a       ('0),
    .outstanding_b       ('0),
    .failed_count        ('0),
    .failed_clear        (),
    .gen_dropped_count   ('0),
    .gen_dropped_clear   (),
    .mdc                 (),
    .mdio_out            (),
    .mdio_oe_n           (),
    .mdio_in             (4'hF)
  );

endmodule
