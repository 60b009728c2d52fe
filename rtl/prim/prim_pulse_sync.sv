// Toggle pulse synchronizer. Each source pulse flips the toggle, and the destination gives one
// pulse for each change of its synchronized copy, so source pulses need only be three destination
// cycles apart. The toggle is cleared only while both sides are in reset, as at power-on, so a
// reset of one side alone can lose a pulse in flight but never adds one.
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
  logic       dst_toggle_seen;
  logic [1:0] dst_rst_delayed;
  logic [1:0] joint_hold;

  // named for the crossing check
  (* keep *) logic toggle;
  (* keep *) logic source_reset_seen;

  // source toggle
  // The joint reset can end on either side's release. The toggle's input then equals its
  // cleared value, so a release out of step with src_clk is harmless.
  assign joint_rst = src_rst && dst_rst;

  // The source reset only gates pulses here. It is an asynchronous set on the destination side.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge src_clk or posedge joint_rst) begin
    if (joint_rst)                  toggle <= 1'b0;
    else if (src_pulse && !src_rst) toggle <= !toggle;
  end
  /* verilator lint_on SYNCASYNCNET */

  // destination edge detect
  // The synchronizer and the edge register have no reset, so they follow the toggle through
  // a reset of either side.
  prim_sync #(.WIDTH(1), .STAGES(2)) pulse_toggle_sync (
    .clk(dst_clk), .rst(1'b0), .d(toggle), .q(dst_toggle)
  );

  always_ff @(posedge dst_clk) dst_toggle_seen <= dst_toggle;

  // hold-off after a destination reset
  // A change that reaches the edge register in the first two cycles after the reset was sent
  // before the reset ended, so it is dropped. A joint reset can clear the toggle up to the
  // release itself, so when the source reset was asserted during the destination reset, or in
  // the cycle after it, the third cycle is dropped as well.
  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) dst_rst_delayed <= 2'b11;
    else         dst_rst_delayed <= {dst_rst_delayed[0], 1'b0};
  end

  always_ff @(posedge dst_clk or posedge src_rst) begin
    if (src_rst)                  source_reset_seen <= 1'b1;
    else if (!dst_rst_delayed[0]) source_reset_seen <= 1'b0;
  end

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) joint_hold <= 2'b00;
    else         joint_hold <= {joint_hold[0], dst_rst_delayed[0] && source_reset_seen};
  end

  assign dst_pulse = (dst_toggle != dst_toggle_seen) && !dst_rst_delayed[1] && !joint_hold[1];

endmodule
