// Power-on reset and the reset of every clock domain.
// A power-on count on core_clk restarts whenever the PLL loses lock, and the button adds to it.
// Each domain asserts its reset asynchronously and releases it on its own clock, and a receive
// domain also stays in reset while the clock monitor reports its clock lost. The clk125 units
// synchronize clk125_request themselves, each beside its own logic. The SDRAM controllers take
// sdram_request, which covers only the first eight counts after lock, so that they keep
// refreshing through a press and close a row left open by a lock loss soon after relock.
module reset_control #(
  parameter int PORTS          = 4,
  parameter int POWER_ON_WIDTH = 11
) (
  input  logic             reset_button_n,
  input  logic             pll_locked,

  input  logic             core_clk,
  input  logic             usb_clk,
  input  logic [PORTS-1:0] rxc,
  input  logic [PORTS-1:0] rxc_lost,

  output logic             core_power_on_rst,
  output logic             core_rst,
  output logic             clk125_request,
  output logic             sdram_request,
  output logic             usb_rst,
  output logic [PORTS-1:0] rxc_rst,
  output logic [PORTS-1:0] rxc_monitor_rst
);

  // board inputs
  // The count runs on core_clk rather than on the oscillator, so that the oscillator clocks no
  // register and takes no global network. Loss of lock clears it asynchronously, which also
  // covers a core_clk that stops or glitches while the PLL is unlocked.
  logic unlocked_rst;
  logic button_sync;

  prim_reset_sync lock_reset_sync (.clk(core_clk), .rst_in(!pll_locked), .rst_out(unlocked_rst));

  prim_sync #(.WIDTH(1)) button_sync_chain (
    .clk (core_clk),
    .rst (unlocked_rst),
    .d   (~reset_button_n),
    .q   (button_sync)
  );

  // power-on count and button stretch
  // A button press, however short, holds the request for 64 core cycles, which covers eight
  // cycles of every other clock, the least that a clock-crossing FIFO side needs to see a reset.
  logic [POWER_ON_WIDTH-1:0] power_on_count;
  logic [5:0]                button_hold;
  logic                      power_on_request;
  logic                      system_request;

  always_ff @(posedge core_clk or posedge unlocked_rst) begin
    if (unlocked_rst) begin
      power_on_count   <= '0;
      button_hold      <= '0;
      power_on_request <= 1'b1;
      system_request   <= 1'b1;
      sdram_request    <= 1'b1;
    end else begin
      if (!(&power_on_count)) power_on_count <= power_on_count + 1'b1;
      if (button_sync)                button_hold <= '1;
      else if (button_hold != '0)     button_hold <= button_hold - 1'b1;
      power_on_request <= !(&power_on_count);
      system_request   <= !(&power_on_count) || button_sync || button_hold != '0;
      sdram_request    <= power_on_count < POWER_ON_WIDTH'(8);
    end
  end

  // domain resets
  logic             core_request;
  logic             usb_request;
  logic [PORTS-1:0] rxc_request;

  assign core_request   = system_request;
  assign clk125_request = system_request;
  assign usb_request    = system_request;
  assign rxc_request    = {PORTS{system_request}} | rxc_lost;

  prim_reset_sync core_power_on_sync (.clk(core_clk), .rst_in(power_on_request), .rst_out(core_power_on_rst));
  prim_reset_sync core_reset_sync    (.clk(core_clk), .rst_in(core_request),     .rst_out(core_rst));
  prim_reset_sync usb_reset_sync     (.clk(usb_clk),  .rst_in(usb_request),      .rst_out(usb_rst));

  for (genvar n = 0; n < PORTS; n++) begin : gen_rxc
    prim_reset_sync rxc_reset_sync (.clk(rxc[n]), .rst_in(rxc_request[n]), .rst_out(rxc_rst[n]));
    prim_reset_sync monitor_reset_sync (.clk(rxc[n]), .rst_in(power_on_request), .rst_out(rxc_monitor_rst[n]));
  end

endmodule
