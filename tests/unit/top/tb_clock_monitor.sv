// Receive clock loss and return through the clock monitor and the reset control
module tb_clock_monitor;
  timeunit 1ps;
  timeprecision 1ps;

  logic       core_clk = 1'b0;
  logic       clk125 = 1'b0;
  logic [3:0] rxc = '0;
  logic [3:0] running = '1;
  logic       button_n = 1'b1;
  logic       locked = 1'b0;

  logic       core_power_on_rst;
  logic       core_rst;
  logic       clk125_request;
  logic       clk125_rst;
  logic       usb_rst;
  logic [3:0] rxc_rst;
  logic [3:0] monitor_rst;
  logic [3:0] present;
  int         errors = 0;

  always #10000 core_clk = ~core_clk;
  always #4000 clk125 = ~clk125;

  // port 3 runs 100 ppm slow, the others nominal
  for (genvar n = 0; n < 4; n++) begin : gen_rxc
    localparam int HALF = n == 3 ? 4000 + 1 : 4000;
    always #(HALF) if (running[n]) rxc[n] = ~rxc[n];
  end

  prim_reset_sync clk125_reset_sync (.clk(clk125), .rst_in(clk125_request), .rst_out(clk125_rst));

  reset_control #(.PORTS(4), .POWER_ON_WIDTH(4)) resets (
    .reset_button_n    (button_n),
    .pll_locked        (locked),
    .core_clk          (core_clk),
    .usb_clk           (clk125),
    .rxc               (rxc),
    .rxc_lost          (~present),
    .core_power_on_rst (core_power_on_rst),
    .core_rst          (core_rst),
    .clk125_request    (clk125_request),
    .sdram_request     (),
    .usb_rst           (usb_rst),
    .rxc_rst           (rxc_rst),
    .rxc_monitor_rst   (monitor_rst)
  );

  clock_monitor #(.PORTS(4), .LOST_CYCLES(64)) monitor (
    .rxc           (rxc),
    .rxc_rst       (monitor_rst),
    .clk           (core_clk),
    .rst           (core_rst),
    .clock_present (present)
  );

  task automatic expect_state(string what, logic [3:0] want_present, logic [3:0] want_rst);
    if (present !== want_present || rxc_rst !== want_rst) begin
      $display("FAIL %s: present %b rxc_rst %b, expected %b and %b", what, present, rxc_rst,
               want_present, want_rst);
      errors++;
    end
  endtask

  int cycles;

  initial begin
    repeat (8) @(posedge core_clk);
    locked = 1'b1;
    wait (!core_rst);
    repeat (20) @(posedge core_clk);
    expect_state("after power-on", 4'b1111, 4'b0000);

    // stop port 1 and count core cycles until it is reported lost
    @(negedge rxc[1]);
    running[1] = 1'b0;
    cycles = 0;
    while (present[1] && cycles < 200) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles < 64 || cycles > 72) begin
      $display("FAIL loss took %0d core cycles, expected 64 to 72", cycles);
      errors++;
    end
    repeat (3) @(posedge core_clk);
    expect_state("port 1 stopped", 4'b1101, 4'b0010);

    // the others never dropped, and port 1 comes back
    repeat (500) @(posedge core_clk);
    expect_state("port 1 held", 4'b1101, 4'b0010);
    running[1] = 1'b1;
    repeat (20) @(posedge core_clk);
    expect_state("port 1 back", 4'b1111, 4'b0000);

    // the button resets every domain, and the receive domains leave reset again
    button_n = 1'b0;
    repeat (8) @(posedge core_clk);
    if (!(core_rst && clk125_rst && usb_rst && (&rxc_rst))) begin
      $display("FAIL button did not reset every domain");
      errors++;
    end
    button_n = 1'b1;
    wait (!core_rst);
    repeat (20) @(posedge core_clk);
    expect_state("after the button", 4'b1111, 4'b0000);

    $display("%s (%0d errors)", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
