// Pulse synchronizer with a four-phase request and acknowledge.
// A source pulse raises the request, and the request falls once the acknowledge, the
// destination's synchronized copy of it, has come back. Only a rising request makes a destination
// pulse, so a reset of either side alone can lose a pulse in flight but never adds one.
module prim_pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic src_request;
  logic src_acknowledge;
  logic dst_request;
  logic dst_request_seen;

  // source side
  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst)                                            src_request <= 1'b0;
    else if (src_request && src_acknowledge)                src_request <= 1'b0;
    else if (src_pulse && !src_request && !src_acknowledge) src_request <= 1'b1;
  end

  // The synchronizers and the edge register have no reset, so they always hold the true state
  // of the handshake. Reset to zero, a destination reset under a raised request would let the
  // request rise again afterwards, and a source reset would stop the acknowledge of a request
  // that the destination still holds from being seen.
  prim_sync #(.WIDTH(1), .STAGES(2)) pulse_request_sync (
    .clk(dst_clk), .rst(1'b0), .d(src_request), .q(dst_request)
  );

  prim_sync #(.WIDTH(1), .STAGES(2)) pulse_acknowledge_sync (
    .clk(src_clk), .rst(1'b0), .d(dst_request), .q(src_acknowledge)
  );

  always_ff @(posedge dst_clk) dst_request_seen <= dst_request;

  assign dst_pulse = dst_request && !dst_request_seen && !dst_rst;

`ifndef SYNTHESIS
  // A pulse during a handshake would be lost, so users keep pulses a handshake apart.
  always @(posedge src_clk or posedge src_rst)
    if (!src_rst && src_pulse && (src_request || src_acknowledge))
      $error("prim_pulse_sync: source pulse during a handshake is lost");
`endif

endmodule
