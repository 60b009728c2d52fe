// Read-response subsystem, the part that goes into the ASIC.
// Every register here is on core_clk. Frames arrive from the receive FIFOs into one parser per
// port, the engines fetch payload from host memory through the crossbar and hand finished slots
// to the packetizers, which write the transmit FIFOs. The host port masters the register bus.
module rdma_core
  import rdma_pkg::*;
#(
  // $readmemh file of the build identity ROM, none in the ASIC build
  parameter IDENTITY_FILE = ""
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        power_on_rst,

  // receive and transmit FIFOs
  input  logic [NUM_PORTS-1:0]        rx_valid,
  output logic [NUM_PORTS-1:0]        rx_ready,
  input  frame_word_t [NUM_PORTS-1:0] rx_data,
  output logic [NUM_PORTS-1:0]        tx_valid,
  input  logic [NUM_PORTS-1:0]        tx_ready,
  output frame_word_t [NUM_PORTS-1:0] tx_data,
  output logic [NUM_PORTS-1:0]        tx_frame_toggle,

  // port status, synchronized to clk
  input  logic [NUM_PORTS-1:0]        rx_clock_present,
  input  logic [NUM_PORTS-1:0]        inband_link_up,
  output logic [NUM_PORTS-1:0]        link_usable,

  // PLL lock of the clock generator, asynchronous
  input  logic                        pll_locked,

  // host-memory bridges, channel A on index 0
  output logic [1:0]                  channel_request_valid,
  input  logic [1:0]                  channel_request_ready,
  output host_req_t [1:0]             channel_request,
  input  logic [1:0]                  channel_completion_valid,
  output logic [1:0]                  channel_completion_ready,
  input  logic [1:0][107:0]           channel_completion,
  input  logic [1:0]                  bridge_reset,
  input  logic [1:0][15:0]            completion_refused,
  output logic [1:0][1:0]             bridge_split,
  output logic [1:0][15:0]            bridge_latency,
  output logic [1:0]                  bridge_order,
  output logic [1:0][15:0]            bridge_seed,
  output logic                        bridge_apply_toggle,

  // host port byte FIFOs
  input  logic                        host_rx_valid,
  output logic                        host_rx_ready,
  input  logic [7:0]                  host_rx_data,
  output logic                        host_tx_valid,
  input  logic                        host_tx_ready,
  output logic [7:0]                  host_tx_data,
  input  logic                        usb_reset_seen,

  // PHY management, mdio_in straight from the pins
  output logic [NUM_PORTS-1:0]        mdc,
  output logic [NUM_PORTS-1:0]        mdio_out,
  output logic [NUM_PORTS-1:0]        mdio_oe_n,
  input  logic [NUM_PORTS-1:0]        mdio_in
);

  // microsecond tick
  logic tick_us;

  prim_clock_div #(.DIVIDE(50)) tick_divider (
    .clk  (clk),
    .rst  (rst),
    .tick (tick_us)
  );

  // link state
  logic [NUM_PORTS-1:0] usable;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) usable <= '0;
    else     usable <= rx_clock_present & inband_link_up;
  end

  assign link_usable = usable;

  // register bus
  logic                        bus_valid;
  logic                        bus_write;
  logic [31:0]                 bus_address;
  logic [31:0]                 bus_write_data;
  logic                        bus_ready;
  logic [31:0]                 bus_read_data;
  logic                        bus_error;

  logic                        global_valid;
  logic                        global_ready;
  logic [31:0]                 global_read_data;
  logic                        global_error;
  logic [NUM_PORTS-1:0]        parser_valid;
  logic [NUM_PORTS-1:0]        parser_ready;
  logic [NUM_PORTS-1:0][31:0]  parser_read_data;
  logic [NUM_PORTS-1:0]        parser_error;
  logic [NUM_PORTS-1:0]        packetizer_valid;
  logic [NUM_PORTS-1:0]        packetizer_ready;
  logic [NUM_PORTS-1:0][31:0]  packetizer_read_data;
  logic [NUM_PORTS-1:0]        packetizer_error;
  logic [NUM_PORTS-1:0]        engine_valid;
  logic [NUM_PORTS-1:0]        engine_ready;
  logic [NUM_PORTS-1:0][31:0]  engine_read_data;
  logic [NUM_PORTS-1:0]        engine_error;
  logic                        trace_valid_bus;
  logic                        trace_ready_bus;
  logic [31:0]                 trace_read_data;
  logic                        trace_error;

  // host side
  logic [NUM_PORTS-1:0]        request_valid;
  logic [NUM_PORTS-1:0]        request_ready;
  host_req_t [NUM_PORTS-1:0]   request;
  logic                        load_valid;
  logic                        load_ready;
  host_req_t                   load_request;
  logic                        load_pending;
  logic [NUM_PORTS-1:0]        completion_a_valid;
  logic [NUM_PORTS-1:0]        completion_a_ready;
  host_cpl_t                   completion_a;
  logic [NUM_PORTS-1:0]        completion_b_valid;
  logic [NUM_PORTS-1:0]        completion_b_ready;
  host_cpl_t                   completion_b;
  logic [1:0]                  host_gen;
  logic                        host_port_beat_valid;
  logic                        host_port_beat_last;
  logic                        host_port_beat_failed;
  logic                        host_port_byte_read;
  logic [8:0]                  host_port_byte_address;
  logic [7:0]                  host_port_byte;
  logic [8:0]                  outstanding_a;
  logic [8:0]                  outstanding_b;
  logic [31:0]                 failed_count;
  logic                        failed_clear;
  logic [31:0]                 gen_dropped_count;
  logic                        gen_dropped_clear;

  // trace
  logic [NUM_PORTS-1:0]        trace_valid;
  logic [NUM_PORTS-1:0]        trace_ready;
  trace_event_t [NUM_PORTS-1:0] trace;
  logic [NUM_PORTS-1:0][3:0]   trace_lost;

  // ports
  for (genvar n = 0; n < NUM_PORTS; n++) begin : gen_port
    logic        event_valid;
    logic        event_ready;
    rx_event_t   event_data;
    logic [47:0] port_mac;
    logic [31:0] port_ip;
    logic        desc_valid;
    logic        desc_ready;
    tx_desc_t    desc;
    logic        rob_read_enable;
    logic [2:0]  rob_read_slot;
    logic [11:2] rob_read_address;
    logic [31:0] rob_read_data;
    logic        done_valid;
    logic [2:0]  done_slot;

    roce_parser parser (
      .clk            (clk),
      .rst            (rst),
      .in_valid       (rx_valid[n]),
      .in_ready       (rx_ready[n]),
      .in_data        (rx_data[n]),
      .event_valid    (event_valid),
      .event_ready    (event_ready),
      .event_data     (event_data),
      .port_mac       (port_mac),
      .port_ip        (port_ip),
      .qpn_base       (),
      .link_status    ({inband_link_up[n], rx_clock_present[n], usable[n]}),
      .reg_valid      (parser_valid[n]),
      .reg_write      (bus_write),
      .reg_address    (bus_address[15:0]),
      .reg_write_data (bus_write_data),
      .reg_ready      (parser_ready[n]),
      .reg_read_data  (parser_read_data[n]),
      .reg_error      (parser_error[n])
    );

    resp_engine #(.ENGINE(n)) engine (
      .clk                (clk),
      .rst                (rst),
      .tick_us            (tick_us),
      .link_up            (usable[n]),
      .event_valid        (event_valid),
      .event_ready        (event_ready),
      .event_data         (event_data),
      .desc_valid         (desc_valid),
      .desc_ready         (desc_ready),
      .desc               (desc),
      .done_valid         (done_valid),
      .done_slot          (done_slot),
      .rob_read_enable    (rob_read_enable),
      .rob_read_slot      (rob_read_slot),
      .rob_read_address   (rob_read_address),
      .rob_read_data      (rob_read_data),
      .request_valid      (request_valid[n]),
      .request_ready      (request_ready[n]),
      .request            (request[n]),
      .host_gen           (host_gen),
      .completion_a_valid (completion_a_valid[n]),
      .completion_a_ready (completion_a_ready[n]),
      .completion_a       (completion_a),
      .completion_b_valid (completion_b_valid[n]),
      .completion_b_ready (completion_b_ready[n]),
      .completion_b       (completion_b),
      .trace_valid        (trace_valid[n]),
      .trace_ready        (trace_ready[n]),
      .trace              (trace[n]),
      .trace_lost         (trace_lost[n]),
      .reg_valid          (engine_valid[n]),
      .reg_write          (bus_write),
      .reg_address        (bus_address[15:0]),
      .reg_write_data     (bus_write_data),
      .reg_ready          (engine_ready[n]),
      .reg_read_data      (engine_read_data[n]),
      .reg_error          (engine_error[n])
    );

    roce_packetizer packetizer (
      .clk              (clk),
      .rst              (rst),
      .desc_valid       (desc_valid),
      .desc_ready       (desc_ready),
      .desc             (desc),
      .rob_read_enable  (rob_read_enable),
      .rob_read_slot    (rob_read_slot),
      .rob_read_address (rob_read_address),
      .rob_read_data    (rob_read_data),
      .done_valid       (done_valid),
      .done_slot        (done_slot),
      .out_valid        (tx_valid[n]),
      .out_ready        (tx_ready[n]),
      .out_data         (tx_data[n]),
      .frame_toggle     (tx_frame_toggle[n]),
      .port_mac         (port_mac),
      .port_ip          (port_ip),
      .reg_valid        (packetizer_valid[n]),
      .reg_write        (bus_write),
      .reg_address      (bus_address[15:0]),
      .reg_write_data   (bus_write_data),
      .reg_ready        (packetizer_ready[n]),
      .reg_read_data    (packetizer_read_data[n]),
      .reg_error        (packetizer_error[n])
    );
  end

  // host crossbar
  host_xbar crossbar (
    .clk                        (clk),
    .rst                        (rst),
    .power_on_reset             (power_on_rst),
    .request_valid              (request_valid),
    .request_ready              (request_ready),
    .request                    (request),
    .load_valid                 (load_valid),
    .load_ready                 (load_ready),
    .load_request               (load_request),
    .load_pending               (load_pending),
    .channel_request_valid      (channel_request_valid),
    .channel_request_ready      (channel_request_ready),
    .channel_request            (channel_request),
    .channel_completion_valid   (channel_completion_valid),
    .channel_completion_ready   (channel_completion_ready),
    .channel_completion         (channel_completion),
    .bridge_reset               (bridge_reset),
    .completion_a_valid         (completion_a_valid),
    .completion_a_ready         (completion_a_ready),
    .completion_a               (completion_a),
    .completion_b_valid         (completion_b_valid),
    .completion_b_ready         (completion_b_ready),
    .completion_b               (completion_b),
    .host_gen                   (host_gen),
    .host_port_beat_valid       (host_port_beat_valid),
    .host_port_beat_last        (host_port_beat_last),
    .host_port_beat_failed      (host_port_beat_failed),
    .host_port_byte_read        (host_port_byte_read),
    .host_port_byte_address     (host_port_byte_address),
    .host_port_byte             (host_port_byte),
    .outstanding_a              (outstanding_a),
    .outstanding_b              (outstanding_b),
    .failed_count               (failed_count),
    .failed_clear               (failed_clear),
    .gen_dropped_count          (gen_dropped_count),
    .gen_dropped_clear          (gen_dropped_clear)
  );

  // trace capture
  trace_capture tracer (
    .clk            (clk),
    .rst            (rst),
    .trace_valid    (trace_valid),
    .trace_ready    (trace_ready),
    .trace          (trace),
    .trace_lost     (trace_lost),
    .reg_valid      (trace_valid_bus),
    .reg_write      (bus_write),
    .reg_address    (bus_address[15:0]),
    .reg_write_data (bus_write_data),
    .reg_ready      (trace_ready_bus),
    .reg_read_data  (trace_read_data),
    .reg_error      (trace_error)
  );

  // host port and register bus
  host_port command_engine (
    .clk              (clk),
    .rst              (rst),
    .usb_reset        (usb_reset_seen),
    .in_valid         (host_rx_valid),
    .in_ready         (host_rx_ready),
    .in_data          (host_rx_data),
    .out_valid        (host_tx_valid),
    .out_ready        (host_tx_ready),
    .out_data         (host_tx_data),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_address      (bus_address),
    .bus_write_data   (bus_write_data),
    .bus_ready        (bus_ready),
    .bus_read_data    (bus_read_data),
    .bus_error        (bus_error),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_request     (load_request),
    .load_pending     (load_pending),
    .beat_valid       (host_port_beat_valid),
    .beat_last        (host_port_beat_last),
    .beat_failed      (host_port_beat_failed),
    .byte_read        (host_port_byte_read),
    .byte_address     (host_port_byte_address),
    .byte_data        (host_port_byte)
  );

  reg_bus decoder (
    .clk                  (clk),
    .rst                  (rst),
    .bus_valid            (bus_valid),
    .bus_address          (bus_address),
    .bus_ready            (bus_ready),
    .bus_read_data        (bus_read_data),
    .bus_error            (bus_error),
    .global_valid         (global_valid),
    .global_ready         (global_ready),
    .global_read_data     (global_read_data),
    .global_error         (global_error),
    .parser_valid         (parser_valid),
    .parser_ready         (parser_ready),
    .parser_read_data     (parser_read_data),
    .parser_error         (parser_error),
    .packetizer_valid     (packetizer_valid),
    .packetizer_ready     (packetizer_ready),
    .packetizer_read_data (packetizer_read_data),
    .packetizer_error     (packetizer_error),
    .engine_valid         (engine_valid),
    .engine_ready         (engine_ready),
    .engine_read_data     (engine_read_data),
    .engine_error         (engine_error),
    .trace_valid          (trace_valid_bus),
    .trace_ready          (trace_ready_bus),
    .trace_read_data      (trace_read_data),
    .trace_error          (trace_error)
  );

  global_regs #(.IDENTITY_FILE(IDENTITY_FILE)) globals (
    .clk                 (clk),
    .rst                 (rst),
    .reg_valid           (global_valid),
    .reg_write           (bus_write),
    .reg_address         (bus_address[15:0]),
    .reg_write_data      (bus_write_data),
    .reg_ready           (global_ready),
    .reg_read_data       (global_read_data),
    .reg_error           (global_error),
    .bridge_split        (bridge_split),
    .bridge_latency      (bridge_latency),
    .bridge_order        (bridge_order),
    .bridge_seed         (bridge_seed),
    .bridge_apply_toggle (bridge_apply_toggle),
    .bridge_reset        (bridge_reset),
    .completion_refused  (completion_refused),
    .usb_reset           (usb_reset_seen),
    .pll_locked          (pll_locked),
    .rx_clock_present    (rx_clock_present),
    .outstanding_a       (outstanding_a),
    .outstanding_b       (outstanding_b),
    .failed_count        (failed_count),
    .failed_clear        (failed_clear),
    .gen_dropped_count   (gen_dropped_count),
    .gen_dropped_clear   (gen_dropped_clear),
    .mdc                 (mdc),
    .mdio_out            (mdio_out),
    .mdio_oe_n           (mdio_oe_n),
    .mdio_in             (mdio_in)
  );

endmodule
