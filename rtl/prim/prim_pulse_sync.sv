// Toggle pulse synchronizer. Each source pulse flips the toggle, and the destination gives one
// pulse for each change of its synchronized copy, so source pulses need only be three destination
// cycles apart. A reset of both sides clears the toggle and its destination copies together, so
// the clear never shows as a change. A reset of one side alone leaves all of them, so it can lose
// a pulse in flight but never adds one.
module prim_pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic       joint_rst;
  logic       dst_toggle;
  logic [1:0] dst_rst_delayed;

  // named for the crossing check
  (* keep *) logic toggle;
  (* keep *) logic dst_toggle_seen;

  // The joint reset ends with whichever side is released first, out of step with the other
  // side's clock. The other side's registers then already hold their inputs: the source reset
  // still blocks pulses, or the toggle is still clear.
  assign joint_rst = src_rst && dst_rst;

  // source toggle
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge src_clk or posedge joint_rst) begin
    if (joint_rst)                  toggle <= 1'b0;
    else if (src_pulse && !src_rst) toggle <= !toggle;
  end
  /* verilator lint_on SYNCASYNCNET */

  // destination edge detect
  prim_sync #(.WIDTH(1), .STAGES(2)) pulse_toggle_sync (
    .clk(dst_clk), .rst(joint_rst), .d(toggle), .q(dst_toggle)
  );

  always_ff @(posedge dst_clk or posedge joint_rst) begin
    if (joint_rst) dst_toggle_seen <= 1'b0;
    else           dst_toggle_seen <= dst_toggle;
  end

  // hold-off after a destination reset
  // A change that reaches the edge register in the first two cycles after the reset was sent
  // before the reset ended, so it is dropped.
  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) dst_rst_delayed <= 2'b11;
    else         dst_rst_delayed <= {dst_rst_delayed[0], 1'b0};
  end

  assign dst_pulse = (dst_toggle != dst_toggle_seen) && !dst_rst_delayed[1];

endmodule
