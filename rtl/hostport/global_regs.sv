// Global register window: identity, build identity, clock status, cycle counter, bridge settings,
// crossbar status and the MDIO master
module global_regs #(
  // $readmemh file of the build identity ROM, none in the ASIC build and in simulation
  parameter IDENTITY_FILE = ""
) (
  input  logic             clk,
  input  logic             rst,

  // register slave
  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [15:0]      reg_address,
  input  logic [31:0]      reg_write_data,
  output logic             reg_ready,
  output logic [31:0]      reg_read_data,
  output logic             reg_error,

  // bridge settings per channel (A on index 0), stable between apply toggles
  output logic [1:0][1:0]  bridge_split,
  output logic [1:0][15:0] bridge_latency,
  output logic [1:0]       bridge_order,
  output logic [1:0][15:0] bridge_seed,
  output logic             bridge_apply_toggle,

  // reset indications: bridge resets as released into the core domain, usb_clk reset as a
  // synchronized level
  input  logic [1:0]       bridge_reset,
  input  logic             usb_reset,

  // clock status: the PLL lock straight from the clock generator, receive clock presence
  // already on clk
  input  logic             pll_locked,
  input  logic [3:0]       rx_clock_present,

  // completion beats that each bridge's completion FIFO refused during a flush
  input  logic [1:0][15:0] completion_refused,

  // crossbar status
  input  logic [8:0]       outstanding_a,
  input  logic [8:0]       outstanding_b,
  input  logic [31:0]      failed_count,
  output logic             failed_clear,
  input  logic [31:0]      gen_dropped_count,
  output logic             gen_dropped_clear,

  // PHY management pins, port n on bit n
  output logic [3:0]       mdc,
  output logic [3:0]       mdio_out,
  output logic [3:0]       mdio_oe_n,
  input  logic [3:0]       mdio_in
);

  localparam logic [31:0] ID_VALUE      = 32'h5244_4D41;
  localparam logic [15:0] VERSION_VALUE = 16'h0005;

  // cycle counter
  logic [47:0] cycle_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) cycle_count <= '0;
    else     cycle_count <= cycle_count + 1'b1;
  end

  // settings as written, copied to the outputs on apply
  logic [1:0]  split_a, split_b;
  logic [15:0] latency_a, latency_b;
  logic        order_a, order_b;
  logic [15:0] seed_a, seed_b;

  logic [15:0] cycle_high;
  logic [31:0] scratch;
  logic [7:0]  clk125_resets;
  logic [7:0]  usb_resets;

  logic        write_access;
  logic        read_access;
  logic        decoded;
  logic [31:0] read_value;

  assign write_access = reg_valid && reg_write;
  assign read_access  = reg_valid && !reg_write;

  function automatic logic [15:0] seed_value(input logic [15:0] value);
    return (value == '0) ? 16'h0001 : value;
  endfunction

  // reset events: the bridge reset is asserted asynchronously, so it is synchronized first
  logic [1:0] bridge_reset_synced;
  logic       clk125_reset_seen;
  logic       usb_reset_seen;
  logic       clk125_reset_event;
  logic       usb_reset_event;

  prim_sync #(.WIDTH(2)) bridge_reset_sync (
    .clk(clk), .rst(rst), .d(bridge_reset), .q(bridge_reset_synced)
  );

  assign clk125_reset_event = |bridge_reset_synced && !clk125_reset_seen;
  assign usb_reset_event    = usb_reset && !usb_reset_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clk125_reset_seen <= 1'b1;
      usb_reset_seen    <= 1'b1;
    end else begin
      clk125_reset_seen <= |bridge_reset_synced;
      usb_reset_seen    <= usb_reset;
    end
  end

  // PLL lock
  logic pll_locked_synced;

  prim_sync #(.WIDTH(1)) pll_lock_sync (
    .clk(clk), .rst(rst), .d(pll_locked), .q(pll_locked_synced)
  );

  // build identity ROM
  // Word n answers at 0x040 + 4n. The ROM is a whole block deep, because ecpbram finds the block
  // by 512-word columns of its placeholder content. Its registered read makes these reads answer
  // a cycle later than the other registers, from the read mux again, which relies on the bus
  // holding the address until the answer.
  logic        identity_selected;
  logic        identity_read;
  logic [8:0]  identity_address;
  logic [31:0] identity_word;

  assign identity_selected = reg_address[15:5] == 11'h002 && reg_address[4:2] != 3'd7 &&
                             reg_address[1:0] == 2'b00;
  assign identity_address  = reg_address[10:2] ^ 9'h010;

  prim_rom #(.WIDTH(32), .DEPTH(512), .CONTENT(IDENTITY_FILE)) identity_rom (
    .clk(clk), .address(identity_address), .read_data(identity_word)
  );

  // MDIO master, which refuses a new command while a frame runs
  logic [28:0] mdio_command;
  logic        mdio_start;
  logic        mdio_busy;
  logic        mdio_refused;
  logic        mdio_turnaround_error;
  logic [15:0] mdio_read_data;

  assign mdio_refused = write_access && reg_address == 16'h300 && (mdio_busy || mdio_start);

  mdio_master #(.PORTS(4), .HALF_PERIOD(12)) mdio (
    .clk              (clk),
    .rst              (rst),
    .start            (mdio_start),
    .port             (mdio_command[11:10]),
    .phy_address      (mdio_command[9:5]),
    .register_address (mdio_command[4:0]),
    .read             (mdio_command[12]),
    .write_data       (mdio_command[28:13]),
    .busy             (mdio_busy),
    .turnaround_error (mdio_turnaround_error),
    .read_data        (mdio_read_data),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe_n        (mdio_oe_n),
    .mdio_in          (mdio_in)
  );

  // The MDIO registers are muxed apart from the table below, which saves about 40 LUTs.
  logic        mdio_decoded;
  logic [31:0] mdio_value;

  assign mdio_decoded = {reg_address[15:3], reg_address[1:0]} == {13'h0060, 2'b00};
  assign mdio_value   = reg_address[2]
                      ? {mdio_read_data, 14'h0, mdio_turnaround_error, mdio_busy}
                      : {mdio_command[28:13], 3'h0, mdio_command[12:0]};

  // read mux
  always_comb begin
    decoded    = 1'b1;
    read_value = '0;
    case (reg_address)
      16'h000: read_value = ID_VALUE;
      16'h004: read_value = {16'h0, VERSION_VALUE};
      16'h008: read_value = scratch;
      16'h00C: read_value = cycle_count[31:0];
      16'h010: read_value = {16'h0, cycle_high};
      16'h014: read_value = {24'h0, rx_clock_present, 3'h0, pll_locked_synced};
      16'h100: read_value = {30'h0, split_a};
      16'h104: read_value = {16'h0, latency_a};
      16'h108: read_value = {31'h0, order_a};
      16'h10C: read_value = {16'h0, seed_a};
      16'h110: read_value = {30'h0, split_b};
      16'h114: read_value = {16'h0, latency_b};
      16'h118: read_value = {31'h0, order_b};
      16'h11C: read_value = {16'h0, seed_b};
      16'h120: read_value = '0;
      16'h200: read_value = {7'h0, outstanding_b, 7'h0, outstanding_a};
      16'h204: read_value = failed_count;
      16'h208: read_value = gen_dropped_count;
      16'h20C: read_value = {16'h0, usb_resets, clk125_resets};
      16'h210: read_value = {completion_refused[1], completion_refused[0]};
      default: begin
        decoded    = identity_selected;
        read_value = identity_word;
      end
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ready           <= 1'b0;
      identity_read       <= 1'b0;
      reg_error           <= 1'b0;
      reg_read_data       <= '0;
      cycle_high          <= '0;
      scratch             <= '0;
      split_a             <= 2'd2;
      split_b             <= 2'd2;
      latency_a           <= '0;
      latency_b           <= '0;
      order_a             <= 1'b0;
      order_b             <= 1'b0;
      seed_a              <= 16'h0001;
      seed_b              <= 16'h0001;
      bridge_split        <= {2'd2, 2'd2};
      bridge_latency      <= '0;
      bridge_order        <= '0;
      bridge_seed         <= {16'h0001, 16'h0001};
      bridge_apply_toggle <= 1'b0;
      failed_clear        <= 1'b0;
      gen_dropped_clear   <= 1'b0;
      clk125_resets       <= '0;
      usb_resets          <= '0;
      mdio_command        <= '0;
      mdio_start          <= 1'b0;
    end else begin
      identity_read <= read_access && identity_selected;
      reg_ready     <= (reg_valid && !(read_access && identity_selected)) || identity_read;
      reg_error     <= (reg_valid && !decoded && !mdio_decoded) || mdio_refused;
      mdio_start    <= write_access && reg_address == 16'h300 && !mdio_refused;
      reg_read_data <= !(read_access || identity_read) ? '0 : mdio_decoded ? mdio_value :
                       decoded ? read_value : '0;

      // crossbar counters live in the crossbar, a write clears them
      failed_clear      <= write_access && reg_address == 16'h204;
      gen_dropped_clear <= write_access && reg_address == 16'h208;

      if (clk125_reset_event && clk125_resets != 8'hFF) clk125_resets <= clk125_resets + 1'b1;
      if (usb_reset_event && usb_resets != 8'hFF)       usb_resets    <= usb_resets + 1'b1;

      if (read_access && reg_address == 16'h00C) cycle_high <= cycle_count[47:32];

      if (write_access) begin
        case (reg_address)
          16'h008: scratch   <= reg_write_data;
          16'h100: split_a   <= reg_write_data[1:0];
          16'h104: latency_a <= reg_write_data[15:0];
          16'h108: order_a   <= reg_write_data[0];
          16'h10C: seed_a    <= seed_value(reg_write_data[15:0]);
          16'h110: split_b   <= reg_write_data[1:0];
          16'h114: latency_b <= reg_write_data[15:0];
          16'h118: order_b   <= reg_write_data[0];
          16'h11C: seed_b    <= seed_value(reg_write_data[15:0]);
          16'h120: begin
            bridge_split        <= {split_b, split_a};
            bridge_latency      <= {latency_b, latency_a};
            bridge_order        <= {order_b, order_a};
            bridge_seed         <= {seed_b, seed_a};
            bridge_apply_toggle <= ~bridge_apply_toggle;
          end
          16'h300:
            if (!mdio_refused) mdio_command <= {reg_write_data[31:16], reg_write_data[12:0]};
          default: ;
        endcase
      end
    end
  end

endmodule
