// Clocks, unit and pulse counts of one prim_pulse_sync bench lane, included in the lane module

  localparam real SOURCE_PERIOD      = 2.0 * SOURCE_HALF;
  localparam real DESTINATION_PERIOD = 2.0 * DESTINATION_HALF;
  localparam real STEP               = 0.01;

  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;
  logic src_rst = 1'b1;
  logic dst_rst = 1'b1;
  logic src_pulse = 1'b0;
  logic dst_pulse;

  // Half periods in force. A lane may change them while both sides are in reset, and a new value
  // applies from the half cycle that starts at the next edge.
  real source_half      = SOURCE_HALF;
  real destination_half = DESTINATION_HALF;

  initial forever #(source_half) src_clk = ~src_clk;
  initial begin
    #(OFFSET);
    forever #(destination_half) dst_clk = ~dst_clk;
  end

  prim_pulse_sync dut (.src_clk, .src_rst, .src_pulse, .dst_clk, .dst_rst, .dst_pulse);

  int errors = 0;
  bit done = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s %t: %s", NAME, $realtime, message);
  endtask

  // Every flop of the unit, by name, must be 0 or 1 in a four-state run. The check reduces them
  // with XOR because Icarus gives $isunknown of a concatenation as 1 even when every bit is known.
  task automatic registers_known(input string label);
    if (^{dut.toggle, dut.pulse_toggle_sync.chain, dut.dst_toggle_seen, dut.dst_rst_delayed} === 1'bx)
      fail({label, ": unknown register"});
  endtask

  // waits for the given number of edges of each clock
  task automatic both_edges(input int cycles);
    fork
      repeat (cycles) @(posedge src_clk);
      repeat (cycles) @(posedge dst_clk);
    join
  endtask

  // pulse counts on both sides
  int      sent = 0;
  int      seen = 0;
  int      excess = 0;
  bit      checking = 1'b0;
  realtime source_edge_time = 0.0;
  realtime destination_edge_time = 0.0;

  always @(posedge src_clk) begin
    source_edge_time = $realtime;
    if (src_pulse && !src_rst) sent++;
  end

  always @(posedge dst_clk) begin
    destination_edge_time = $realtime;
    if (checking) begin
      if (dst_pulse !== 1'b0 && dst_pulse !== 1'b1) fail("dst_pulse unknown");
      if (dst_pulse === 1'b1) begin
        seen++;
        if (dst_rst) fail("dst_pulse during dst_rst");
        if (seen - sent > excess) begin
          excess = seen - sent;
          fail($sformatf("%0d destination pulses after %0d source pulses", seen, sent));
        end
      end
    end
  end
