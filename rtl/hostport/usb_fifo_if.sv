// USB FIFO chip interface in synchronous 245 FIFO mode, on the chip's 60 MHz clock. Reads from
// the chip take priority, and writes run when nothing is to be read or the receive side has no
// room for it. Every pin has a register of its own that nextpnr places in the I/O cell, and the
// bus turns around through idle cycles each way, with OE_N asserted one cycle ahead of RD_N. A
// four-byte skid buffer takes the bytes still arriving after RD_N is released.
module usb_fifo_if (
  input  logic       clk,
  input  logic       rst,

  // chip pins
  input  logic [7:0] usb_data_in,
  output logic [7:0] usb_data_out,
  output logic [7:0] usb_data_oe_n,
  output logic       usb_data_oe,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,

  // bytes from the chip
  output logic       rx_valid,
  input  logic       rx_ready,
  output logic [7:0] rx_data,

  // bytes to the chip
  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [7:0] tx_data
);

  // The chip's outputs change shortly after the rising edge, and CLKOUT reaches the fabric
  // through the clock tree, so a rising-edge capture has no hold margin. We sample them on the
  // falling edge instead, half a cycle after launch, which the logic sees at the same rising
  // edge as before.
  (* syn_useioff *) logic [7:0] data_sampled;
  (* syn_useioff *) logic       rxf_sampled_n;
  (* syn_useioff *) logic       txe_sampled_n;

  // The data registers are reset as well, although nothing reads them before a read burst,
  // because nextpnr refuses an I/O cell whose input register lacks the reset of the output
  // registers beside it.
  always_ff @(negedge clk or posedge rst) begin
    if (rst) begin
      data_sampled  <= '0;
      rxf_sampled_n <= 1'b1;
      txe_sampled_n <= 1'b1;
    end else begin
      data_sampled  <= usb_data_in;
      rxf_sampled_n <= usb_rxf_n;
      txe_sampled_n <= usb_txe_n;
    end
  end

  // skid buffer for received bytes
  logic       rx_push;
  logic       skid_in_ready;
  logic [2:0] skid_level;
  logic       rx_room;

  prim_fifo_sync #(.WIDTH(8), .DEPTH(4)) skid (
    .clk, .rst,
    .in_valid (rx_push),
    .in_ready (skid_in_ready),
    .in_data  (data_sampled),
    .out_valid(rx_valid),
    .out_ready(rx_ready),
    .out_data (rx_data),
    .level    (skid_level)
  );

  // A burst goes on only while the skid buffer is nearly empty: RD_N is registered, so up to
  // two more bytes arrive after the decision to stop.
  assign rx_room = skid_level <= 3'd1;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_READ_ENABLE,
    BUS_READ,
    BUS_READ_END,
    BUS_WRITE
  } bus_state_t;

  // A pin register must drive its pad alone to be placed in the I/O cell, so the bus sequencer
  // keeps fabric copies of the pin registers and both load the same next value.
  bus_state_t state;
  bus_state_t state_next;
  logic       rd_n, rd_n_next;
  logic       wr_n, wr_n_next;
  logic       oe_n, oe_n_next;
  logic       data_oe_next;
  logic [7:0] data_out, data_out_next;

  logic write_free;
  logic tx_take;

  assign rx_push    = (state == BUS_READ) && !rd_n && !rxf_sampled_n;
  assign write_free = wr_n || !txe_sampled_n;
  // Writes go on while the receive side is full, so that a reply the command engine waits to
  // send can always leave, even with the chip still holding command bytes.
  assign tx_ready   = (state == BUS_WRITE) && write_free && (rxf_sampled_n || !rx_room)
                      && !txe_sampled_n;
  assign tx_take    = tx_ready && tx_valid;
  assign usb_siwu_n = 1'b1;

  always_comb begin
    state_next   = state;
    rd_n_next    = rd_n;
    wr_n_next    = wr_n;
    oe_n_next    = oe_n;
    data_oe_next = usb_data_oe;

    case (state)
      BUS_IDLE: begin
        if (!rxf_sampled_n && rx_room) begin
          oe_n_next  = 1'b0;
          state_next = BUS_READ_ENABLE;
        end else if (!txe_sampled_n && tx_valid) begin
          data_oe_next = 1'b1;
          state_next   = BUS_WRITE;
        end
      end

      BUS_READ_ENABLE: begin
        rd_n_next  = 1'b0;
        state_next = BUS_READ;
      end

      BUS_READ: begin
        if (rxf_sampled_n || !rx_room) begin
          rd_n_next  = 1'b1;
          oe_n_next  = 1'b1;
          state_next = BUS_READ_END;
        end
      end

      BUS_READ_END: state_next = BUS_IDLE;

      // a byte stays on the bus with WR_N low until the chip takes it
      BUS_WRITE: begin
        if (tx_take) begin
          wr_n_next = 1'b0;
        end else if (write_free) begin
          wr_n_next    = 1'b1;
          data_oe_next = 1'b0;
          state_next   = BUS_IDLE;
        end
      end

      default: state_next = BUS_IDLE;
    endcase
  end

  assign data_out_next = tx_take ? tx_data : data_out;

  // fabric copies
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= BUS_IDLE;
      rd_n        <= 1'b1;
      wr_n        <= 1'b1;
      oe_n        <= 1'b1;
      usb_data_oe <= 1'b0;
      data_out    <= '0;
    end else begin
      state       <= state_next;
      rd_n        <= rd_n_next;
      wr_n        <= wr_n_next;
      oe_n        <= oe_n_next;
      usb_data_oe <= data_oe_next;
      data_out    <= data_out_next;
    end
  end

  // Output registers
  // These load on every edge, with no clock enable, because the output and tristate registers
  // of one I/O cell share a single enable input. Keep, here and on the fabric copies, stops Yosys
  // from merging the two copies and the eight tristate registers. The output byte is reset so
  // that the bus never carries an unknown byte ahead of the first write.
  (* syn_useioff *) logic       io_rd_n;
  (* syn_useioff *) logic       io_wr_n;
  (* syn_useioff *) logic       io_oe_n;
  (* syn_useioff *) logic [7:0] io_data_out;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      io_rd_n     <= 1'b1;
      io_wr_n     <= 1'b1;
      io_oe_n     <= 1'b1;
      io_data_out <= '0;
    end else begin
      io_rd_n     <= rd_n_next;
      io_wr_n     <= wr_n_next;
      io_oe_n     <= oe_n_next;
      io_data_out <= data_out_next;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_data_enable
    (* syn_useioff *) logic io_data_oe_n;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) io_data_oe_n <= 1'b1;
      else     io_data_oe_n <= !data_oe_next;
    end

    assign usb_data_oe_n[i] = io_data_oe_n;
  end

  assign usb_rd_n     = io_rd_n;
  assign usb_wr_n     = io_wr_n;
  assign usb_oe_n     = io_oe_n;
  assign usb_data_out = io_data_out;

  // the skid buffer never overflows while rx_room holds
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_skid_ready;
  assign unused_skid_ready = skid_in_ready;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
