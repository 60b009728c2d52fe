// FPGA top level of the read-response prototype.
// It holds everything that is not ASIC logic: the PLL, resets and clock monitor, the RGMII MACs
// with their receive and transmit FIFOs, the host-memory bridges with their SDRAM controllers and
// the USB FIFO interface. Each of these meets rdma_core, which runs on core_clk alone, through a
// clock-crossing FIFO or a synchronizer.
module rdma_top
  import rdma_pkg::*;
#(
  // placeholder content of the build identity ROM, which the flow replaces after routing
  parameter IDENTITY_FILE = ""
) (
  input  logic        osc_25m,
  input  logic        reset_button_n,
  output logic [3:0]  led,

  // RGMII PHYs, port n on bits [n] and [4n+3:4n]
  output logic [3:0]  mdc,
  inout  wire  [3:0]  mdio,
  output logic [3:0]  phy_reset_n,
  input  logic [3:0]  rgmii_rxc,
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [15:0] rgmii_rxd,
  output logic [3:0]  rgmii_txc,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [15:0] rgmii_txd,

  // SDRAM channel A
  output logic        sdram_a_clk,
  output logic        sdram_a_cke,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [12:0] sdram_a_addr,
  output logic [3:0]  sdram_a_dqm,
  inout  wire  [31:0] sdram_a_dq,

  // SDRAM channel B
  output logic        sdram_b_clk,
  output logic        sdram_b_cke,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [12:0] sdram_b_addr,
  output logic [3:0]  sdram_b_dqm,
  inout  wire  [31:0] sdram_b_dq,

  // USB FIFO chip
  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  // clocks
  logic core_clk;
  logic clk125;
  logic clk125_90;
  logic pll_locked;
  logic usb_clk;

  ecp5_pll pll (
    .osc_25m   (osc_25m),
    .clk125    (clk125),
    .core_clk  (core_clk),
    .clk125_90 (clk125_90),
    .locked    (pll_locked)
  );

  assign usb_clk = usb_clkout;

  // resets
  logic                 core_power_on_rst;
  logic                 core_rst;
  logic                 clk125_request;
  logic                 sdram_request;
  logic [NUM_PORTS-1:0] tx_rst;
  logic [1:0]           channel_rst;
  // The usb_clk reset is also sampled as data by the core's synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  logic                 usb_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic [NUM_PORTS-1:0] rxc_rst;
  logic [NUM_PORTS-1:0] rxc_monitor_rst;
  logic [NUM_PORTS-1:0] rx_clock_present;

  reset_control #(.PORTS(NUM_PORTS)) resets (
    .reset_button_n    (reset_button_n),
    .pll_locked        (pll_locked),
    .core_clk          (core_clk),
    .usb_clk           (usb_clk),
    .rxc               (rgmii_rxc),
    .rxc_lost          (~rx_clock_present),
    .core_power_on_rst (core_power_on_rst),
    .core_rst          (core_rst),
    .clk125_request    (clk125_request),
    .sdram_request     (sdram_request),
    .usb_rst           (usb_rst),
    .rxc_rst           (rxc_rst),
    .rxc_monitor_rst   (rxc_monitor_rst)
  );

  clock_monitor #(.PORTS(NUM_PORTS), .LOST_CYCLES(64)) rx_clock_monitor (
    .rxc           (rgmii_rxc),
    .rxc_rst       (rxc_monitor_rst),
    .clk           (core_clk),
    .rst           (core_rst),
    .clock_present (rx_clock_present)
  );

  // core
  logic [NUM_PORTS-1:0]    rx_valid;
  logic [NUM_PORTS-1:0]    rx_ready;
  frame_word_t [NUM_PORTS-1:0] rx_data;
  logic [NUM_PORTS-1:0]    tx_valid;
  logic [NUM_PORTS-1:0]    tx_ready;
  frame_word_t [NUM_PORTS-1:0] tx_data;
  logic [NUM_PORTS-1:0]    tx_frame_toggle;
  logic [NUM_PORTS-1:0]    inband_link_up;
  logic [NUM_PORTS-1:0]    link_usable;

  logic [1:0]              channel_request_valid;
  logic [1:0]              channel_request_ready;
  host_req_t [1:0]         channel_request;
  logic [1:0]              channel_completion_valid;
  logic [1:0]              channel_completion_ready;
  logic [1:0][107:0]       channel_completion;
  logic [1:0]              bridge_reset;
  logic [1:0][15:0]        completion_refused;
  logic [1:0][1:0]         bridge_split;
  logic [1:0][15:0]        bridge_latency;
  logic [1:0]              bridge_order;
  logic [1:0][15:0]        bridge_seed;
  logic                    bridge_apply_toggle;

  logic                    host_rx_valid;
  logic                    host_rx_ready;
  logic [7:0]              host_rx_data;
  logic                    host_tx_valid;
  logic                    host_tx_ready;
  logic [7:0]              host_tx_data;
  logic                    usb_reset_seen;
  logic [NUM_PORTS-1:0]    mdio_out;
  logic [NUM_PORTS-1:0]    mdio_oe_n;
  logic [NUM_PORTS-1:0]    mdio_in;

  rdma_core #(.IDENTITY_FILE(IDENTITY_FILE)) core (
    .clk                      (core_clk),
    .rst                      (core_rst),
    .power_on_rst             (core_power_on_rst),
    .rx_valid                 (rx_valid),
    .rx_ready                 (rx_ready),
    .rx_data                  (rx_data),
    .tx_valid                 (tx_valid),
    .tx_ready                 (tx_ready),
    .tx_data                  (tx_data),
    .tx_frame_toggle          (tx_frame_toggle),
    .rx_clock_present         (rx_clock_present),
    .inband_link_up           (inband_link_up),
    .link_usable              (link_usable),
    .pll_locked               (pll_locked),
    .channel_request_valid    (channel_request_valid),
    .channel_request_ready    (channel_request_ready),
    .channel_request          (channel_request),
    .channel_completion_valid (channel_completion_valid),
    .channel_completion_ready (channel_completion_ready),
    .channel_completion       (channel_completion),
    .bridge_reset             (bridge_reset),
    .completion_refused       (completion_refused),
    .bridge_split             (bridge_split),
    .bridge_latency           (bridge_latency),
    .bridge_order             (bridge_order),
    .bridge_seed              (bridge_seed),
    .bridge_apply_toggle      (bridge_apply_toggle),
    .host_rx_valid            (host_rx_valid),
    .host_rx_ready            (host_rx_ready),
    .host_rx_data             (host_rx_data),
    .host_tx_valid            (host_tx_valid),
    .host_tx_ready            (host_tx_ready),
    .host_tx_data             (host_tx_data),
    .usb_reset_seen           (usb_reset_seen),
    .mdc                      (mdc),
    .mdio_out                 (mdio_out),
    .mdio_oe_n                (mdio_oe_n),
    .mdio_in                  (mdio_in)
  );

  // Ethernet ports
  for (genvar n = 0; n < NUM_PORTS; n++) begin : gen_port
    logic        rxc;
    logic [7:0]  rx_byte;
    logic        rx_dv;
    logic        rx_er;
    logic        rx_link_up;
    logic        mac_valid;
    logic        mac_ready;
    frame_word_t mac_data;
    logic [9:0]  rx_free;
    logic        tx_out_valid;
    logic        tx_out_ready;
    frame_word_t tx_out_data;
    logic        tx_word_valid;
    logic        tx_word_ready;
    frame_word_t tx_word;
    logic [9:0]  tx_level;
    logic [7:0]  tx_byte;
    logic        tx_en;
    logic        tx_er;

    assign rxc = rgmii_rxc[n];

    // receive, rxc[n] domain
    rgmii_rx receive_phy (
      .clk              (rxc),
      .rst              (rxc_rst[n]),
      .rgmii_rxd        (rgmii_rxd[4*n +: 4]),
      .rgmii_rx_ctl     (rgmii_rx_ctl[n]),
      .rx_data          (rx_byte),
      .rx_dv            (rx_dv),
      .rx_er            (rx_er),
      .link_up          (rx_link_up),
      .link_speed       (),
      .link_full_duplex ()
    );

    // The MAC's own clock toggle is reset with rxc[n], which is held while the clock is lost,
    // so the clock monitor keeps a divider of its own on the power-on reset.
    mac_rx receive_mac (
      .clk          (rxc),
      .rst          (rxc_rst[n]),
      .rx_data      (rx_byte),
      .rx_dv        (rx_dv),
      .rx_er        (rx_er),
      .out_valid    (mac_valid),
      .out_ready    (mac_ready),
      .out_data     (mac_data),
      .fifo_free    (rx_free),
      .clock_toggle ()
    );

    frame_fifo_async #(.DEPTH(512)) rx_fifo (
      .wr_clk    (rxc),
      .wr_rst    (rxc_rst[n]),
      .in_valid  (mac_valid),
      .in_ready  (mac_ready),
      .in_data   (mac_data),
      .wr_free   (rx_free),
      .rd_clk    (core_clk),
      .rd_rst    (core_rst),
      .out_valid (rx_valid[n]),
      .out_ready (rx_ready[n]),
      .out_data  (rx_data[n]),
      .rd_level  ()
    );

    prim_sync link_sync (
      .clk (core_clk),
      .rst (core_rst),
      .d   (rx_link_up),
      .q   (inband_link_up[n])
    );

    // transmit, clk125 domain
    // Each port and each channel releases its clk125 reset from a synchronizer of its own, so
    // that no reset release has to cross the device within one clk125 cycle.
    prim_reset_sync clk125_reset_sync (.clk(clk125), .rst_in(clk125_request), .rst_out(tx_rst[n]));

    frame_fifo_async #(.DEPTH(512)) tx_fifo (
      .wr_clk    (core_clk),
      .wr_rst    (core_rst),
      .in_valid  (tx_valid[n]),
      .in_ready  (tx_ready[n]),
      .in_data   (tx_data[n]),
      .wr_free   (),
      .rd_clk    (clk125),
      .rd_rst    (tx_rst[n]),
      .out_valid (tx_out_valid),
      .out_ready (tx_out_ready),
      .out_data  (tx_out_data),
      .rd_level  (tx_level)
    );

    // A small FIFO between the TX FIFO and the MAC registers both the block RAM's read data and
    // the MAC's pop, the two clk125 paths that missed at full size (eleventh run). The MAC still
    // judges its start by the TX FIFO's level, which the words held here only make cautious.
    /* verilator lint_off PINCONNECTEMPTY */
    prim_fifo_sync #(.WIDTH($bits(frame_word_t)), .DEPTH(4)) tx_slice (
      .clk       (clk125),
      .rst       (tx_rst[n]),
      .in_valid  (tx_out_valid),
      .in_ready  (tx_out_ready),
      .in_data   (tx_out_data),
      .out_valid (tx_word_valid),
      .out_ready (tx_word_ready),
      .out_data  (tx_word),
      .level     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    mac_tx transmit_mac (
      .clk          (clk125),
      .rst          (tx_rst[n]),
      .in_valid     (tx_word_valid),
      .in_ready     (tx_word_ready),
      .in_data      (tx_word),
      .fifo_level   (tx_level),
      .frame_toggle (tx_frame_toggle[n]),
      .link_up      (link_usable[n]),
      .tx_data      (tx_byte),
      .tx_en        (tx_en),
      .tx_er        (tx_er)
    );

    rgmii_tx transmit_phy (
      .clk          (clk125),
      .clk_90       (clk125_90),
      .rst          (tx_rst[n]),
      .tx_data      (tx_byte),
      .tx_en        (tx_en),
      .tx_er        (tx_er),
      .rgmii_txd    (rgmii_txd[4*n +: 4]),
      .rgmii_tx_ctl (rgmii_tx_ctl[n]),
      .rgmii_txc    (rgmii_txc[n])
    );

    // The MDIO master in the core drives the buffer's T input straight from its flip-flop.
    BB mdio_buffer (.I(mdio_out[n]), .T(mdio_oe_n[n]), .O(mdio_in[n]), .B(mdio[n]));

    // Only the power-on reset reaches the PHYs, so that a reset of one clock domain does not
    // drop every link and wait out the PHYs' own start-up.
    always_ff @(posedge core_clk or posedge core_power_on_rst) begin
      if (core_power_on_rst) phy_reset_n[n] <= 1'b0;
      else                   phy_reset_n[n] <= 1'b1;
    end
  end

  // host-memory channels, A on index 0
  logic [1:0]        sdram_clk_pin;
  logic [1:0]        sdram_cke;
  logic [1:0]        sdram_cs_n;
  logic [1:0]        sdram_ras_n;
  logic [1:0]        sdram_cas_n;
  logic [1:0]        sdram_we_n;
  logic [1:0][1:0]   sdram_ba;
  logic [1:0][12:0]  sdram_addr;
  logic [1:0][3:0]   sdram_dqm;
  logic [1:0][31:0]  sdram_dq_out;
  logic [1:0][31:0]  sdram_dq_oe_n;
  logic [1:0][31:0]  sdram_dq_in;

  for (genvar c = 0; c < 2; c++) begin : gen_channel
    logic        cmd_valid;
    logic        cmd_ready;
    logic        cmd_write;
    logic [23:0] cmd_address;
    logic [7:0]  cmd_words;
    logic        wdata_valid;
    logic        wdata_ready;
    logic [31:0] wdata;
    logic [3:0]  wmask;
    logic        rdata_valid;
    logic [31:0] rdata;
    logic        sdram_rst;

    // Each controller has a reset of its own, which only a loss of lock raises, and sees its
    // bridge's reset as a halt. A shared reset would also let Yosys merge its constant-data I/O
    // flip-flops with look-alike flip-flops in the bridge, and nextpnr can only move a flip-flop
    // into an I/O cell when it drives the pad alone.
    prim_reset_sync sdram_reset_sync (
      .clk     (clk125),
      .rst_in  (sdram_request),
      .rst_out (sdram_rst)
    );

    prim_reset_sync clk125_reset_sync (.clk(clk125), .rst_in(clk125_request), .rst_out(channel_rst[c]));

    hm_bridge bridge (
      .core_clk         (core_clk),
      .core_rst         (core_rst),
      .request_valid    (channel_request_valid[c]),
      .request_ready    (channel_request_ready[c]),
      .request          (channel_request[c]),
      .completion_valid (channel_completion_valid[c]),
      .completion_ready (channel_completion_ready[c]),
      .completion       (channel_completion[c]),
      .config_split     (bridge_split[c]),
      .config_latency   (bridge_latency[c]),
      .config_order     (bridge_order[c]),
      .config_seed      (bridge_seed[c]),
      .config_toggle    (bridge_apply_toggle),
      .bridge_reset     (bridge_reset[c]),
      .completion_refused (completion_refused[c]),
      .clk              (clk125),
      .rst              (channel_rst[c]),
      .cmd_valid        (cmd_valid),
      .cmd_ready        (cmd_ready),
      .cmd_write        (cmd_write),
      .cmd_address      (cmd_address),
      .cmd_words        (cmd_words),
      .wdata_valid      (wdata_valid),
      .wdata_ready      (wdata_ready),
      .wdata            (wdata),
      .wmask            (wmask),
      .rdata_valid      (rdata_valid),
      .rdata            (rdata)
    );

    sdram_ctrl controller (
      .clk           (clk125),
      .rst           (sdram_rst),
      .bridge_rst    (channel_rst[c]),
      .power_on      (core_power_on_rst),
      .ready         (),
      .cmd_valid     (cmd_valid),
      .cmd_ready     (cmd_ready),
      .cmd_write     (cmd_write),
      .cmd_address   (cmd_address),
      .cmd_words     (cmd_words),
      .wdata_valid   (wdata_valid),
      .wdata_ready   (wdata_ready),
      .wdata         (wdata),
      .wmask         (wmask),
      .rdata_valid   (rdata_valid),
      .rdata         (rdata),
      .sdram_cke     (sdram_cke[c]),
      .sdram_cs_n    (sdram_cs_n[c]),
      .sdram_ras_n   (sdram_ras_n[c]),
      .sdram_cas_n   (sdram_cas_n[c]),
      .sdram_we_n    (sdram_we_n[c]),
      .sdram_ba      (sdram_ba[c]),
      .sdram_addr    (sdram_addr[c]),
      .sdram_dqm     (sdram_dqm[c]),
      .sdram_dq_out  (sdram_dq_out[c]),
      .sdram_dq_oe_n (sdram_dq_oe_n[c]),
      .sdram_dq_in   (sdram_dq_in[c])
    );

    // The SDRAM clock is clk125 inverted in an output DDR cell, low in the first half of each
    // cycle, so it lags the other pins by exactly half a period with the same output delay. A
    // PLL output of its own would take the last global network that core_clk needs.
    ODDRX1F sdram_clock_out (
      .D0   (1'b0),
      .D1   (1'b1),
      .SCLK (clk125),
      .RST  (1'b0),
      .Q    (sdram_clk_pin[c])
    );
  end

  // SDRAM pins
  assign sdram_a_clk   = sdram_clk_pin[0];
  assign sdram_a_cke   = sdram_cke[0];
  assign sdram_a_cs_n  = sdram_cs_n[0];
  assign sdram_a_ras_n = sdram_ras_n[0];
  assign sdram_a_cas_n = sdram_cas_n[0];
  assign sdram_a_we_n  = sdram_we_n[0];
  assign sdram_a_ba    = sdram_ba[0];
  assign sdram_a_addr  = sdram_addr[0];
  assign sdram_a_dqm   = sdram_dqm[0];
  assign sdram_b_clk   = sdram_clk_pin[1];
  assign sdram_b_cke   = sdram_cke[1];
  assign sdram_b_cs_n  = sdram_cs_n[1];
  assign sdram_b_ras_n = sdram_ras_n[1];
  assign sdram_b_cas_n = sdram_cas_n[1];
  assign sdram_b_we_n  = sdram_we_n[1];
  assign sdram_b_ba    = sdram_ba[1];
  assign sdram_b_addr  = sdram_addr[1];
  assign sdram_b_dqm   = sdram_dqm[1];

  // The output enables drive the buffers' T inputs directly, because an inverter in between
  // keeps nextpnr from moving the enable flip-flops into the I/O cells.
  for (genvar i = 0; i < 32; i++) begin : gen_dq
    BB dq_a_buffer (.I(sdram_dq_out[0][i]), .T(sdram_dq_oe_n[0][i]), .O(sdram_dq_in[0][i]), .B(sdram_a_dq[i]));
    BB dq_b_buffer (.I(sdram_dq_out[1][i]), .T(sdram_dq_oe_n[1][i]), .O(sdram_dq_in[1][i]), .B(sdram_b_dq[i]));
  end

  // USB FIFO chip and the host port's byte FIFOs
  logic       usb_in_valid;
  logic       usb_in_ready;
  logic [7:0] usb_in_data;
  logic       usb_out_valid;
  logic       usb_out_ready;
  logic [7:0] usb_out_data;
  logic [7:0] usb_data_in;
  logic [7:0] usb_data_out;
  logic [7:0] usb_data_oe_n;
  // The bus enable as one bit stays visible for simulation, and the pads take the per-pin copies.
  /* verilator lint_off UNUSEDSIGNAL */
  logic       usb_data_oe;
  /* verilator lint_on UNUSEDSIGNAL */

  usb_fifo_if usb (
    .clk          (usb_clk),
    .rst          (usb_rst),
    .usb_data_in  (usb_data_in),
    .usb_data_out (usb_data_out),
    .usb_data_oe_n(usb_data_oe_n),
    .usb_data_oe  (usb_data_oe),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_siwu_n   (usb_siwu_n),
    .rx_valid     (usb_in_valid),
    .rx_ready     (usb_in_ready),
    .rx_data      (usb_in_data),
    .tx_valid     (usb_out_valid),
    .tx_ready     (usb_out_ready),
    .tx_data      (usb_out_data)
  );

  for (genvar i = 0; i < 8; i++) begin : gen_usb_data
    BB usb_data_buffer (.I(usb_data_out[i]), .T(usb_data_oe_n[i]), .O(usb_data_in[i]), .B(usb_data[i]));
  end

  prim_fifo_async #(.WIDTH(8), .DEPTH(2048)) host_rx_fifo (
    .wr_clk    (usb_clk),
    .wr_rst    (usb_rst),
    .in_valid  (usb_in_valid),
    .in_ready  (usb_in_ready),
    .in_data   (usb_in_data),
    .wr_free   (),
    .rd_clk    (core_clk),
    .rd_rst    (core_rst),
    .out_valid (host_rx_valid),
    .out_ready (host_rx_ready),
    .out_data  (host_rx_data),
    .rd_level  ()
  );

  prim_fifo_async #(.WIDTH(8), .DEPTH(2048)) host_tx_fifo (
    .wr_clk    (core_clk),
    .wr_rst    (core_rst),
    .in_valid  (host_tx_valid),
    .in_ready  (host_tx_ready),
    .in_data   (host_tx_data),
    .wr_free   (),
    .rd_clk    (usb_clk),
    .rd_rst    (usb_rst),
    .out_valid (usb_out_valid),
    .out_ready (usb_out_ready),
    .out_data  (usb_out_data),
    .rd_level  ()
  );

  // A usb_clk reset alone reaches the host port as a level held through a synchronizer.
  prim_sync usb_reset_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (usb_rst),
    .q   (usb_reset_seen)
  );

  // LEDs
  // A port LED is lit while its link is usable and blinks at 1 Hz while it is not.
  logic blink_tick;
  logic blink;

  prim_clock_div #(.DIVIDE(25_000_000)) blink_divider (
    .clk  (core_clk),
    .rst  (core_rst),
    .tick (blink_tick)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      blink <= 1'b0;
      led   <= '0;
    end else begin
      blink <= blink ^ blink_tick;
      led   <= link_usable | {NUM_PORTS{blink}};
    end
  end

endmodule
