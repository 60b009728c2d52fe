// Four-state run of rdma_top on the board models of the top-level testbench
module tb_fourstate;
  timeunit 1ps;
  timeprecision 1ps;

  tb_top board ();

  localparam longint LIMIT_PS   = 1_200_000_000;
  localparam int     SAMPLE_PS  = 1_000;
  localparam int     REPORT_MAX = 40;

  bit stop_on_error;

  initial stop_on_error = $test$plusargs("fourstate_stop_on_error");

  int problems = 0;

  // Icarus buffers its output, which is flushed here so that a long run can be followed.
  task automatic note(input string text);
    $display("fourstate: %0t ps: %s", $time, text);
    $fflush();
  endtask

  task automatic problem(input string text);
    problems++;
    if (problems <= REPORT_MAX) $display("fourstate: ERROR at %0t ps: %s", $time, text);
    $fflush();
    if (stop_on_error) begin
      $display("FAIL: stopped at the first problem");
      $finish;
    end
  endtask

  //------------------------------------------------------------------------------------------------
  // Pins

  wire [3:0]  led          = board.led;
  wire [3:0]  mdc          = board.mdc;
  wire [3:0]  phy_reset_n  = board.phy_reset_n;
  wire [3:0]  rgmii_txc    = board.rgmii_txc;
  wire [3:0]  rgmii_tx_ctl = board.rgmii_tx_ctl;
  wire [15:0] rgmii_txd    = board.rgmii_txd;
  wire [7:0]  sdram_a_control = {board.sdram_a_clk, board.sdram_a_cke, board.sdram_a_cs_n,
                                 board.sdram_a_ras_n, board.sdram_a_cas_n, board.sdram_a_we_n,
                                 board.sdram_a_ba};
  wire [7:0]  sdram_b_control = {board.sdram_b_clk, board.sdram_b_cke, board.sdram_b_cs_n,
                                 board.sdram_b_ras_n, board.sdram_b_cas_n, board.sdram_b_we_n,
                                 board.sdram_b_ba};
  wire [3:0]  usb_control  = {board.usb_rd_n, board.usb_wr_n, board.usb_oe_n, board.usb_siwu_n};

  wire        sdram_a_command = !board.sdram_a_cs_n &&
                                !(board.sdram_a_ras_n && board.sdram_a_cas_n && board.sdram_a_we_n);
  wire        sdram_b_command = !board.sdram_b_cs_n &&
                                !(board.sdram_b_ras_n && board.sdram_b_cas_n && board.sdram_b_we_n);

  wire [31:0] sdram_a_dq_oe_n = board.dut.sdram_dq_oe_n[0];
  wire [31:0] sdram_b_dq_oe_n = board.dut.sdram_dq_oe_n[1];
  wire        usb_data_oe     = board.dut.usb_data_oe;

  localparam int GROUPS = 24;

  int     samples  = 0;
  bit     checking = 1'b0;
  int     groups   = 0;
  string  group_name    [GROUPS];
  int     unknown_count [GROUPS];
  longint unknown_first [GROUPS];
  longint unknown_last  [GROUPS];

  // Each named group counts its samples with an unknown bit, and its first one is reported.
  task automatic note_unknown(input string name, input int bit_index, input logic value);
    int group;
    group = 0;
    while (group < groups && group_name[group] != name) group++;
    if (group == groups) begin
      if (groups == GROUPS) $fatal(1, "fourstate: more than %0d signal groups", GROUPS);
      groups++;
      group_name[group] = name;
      unknown_count[group] = 0;
      unknown_first[group] = $time;
      problem($sformatf("%s[%0d] is %b", name, bit_index, value));
    end
    unknown_count[group]++;
    unknown_last[group] = $time;
  endtask

  task automatic expect_known(input string name, input logic [31:0] value, input int width);
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i])) begin
        note_unknown(name, i, value[i]);
        return;
      end
  endtask

  // Driven inout bits must be 0 or 1, and an undriven one is Z by design. MDIO is released
  // between frames, where the board pull-up makes it read as 1.
  task automatic expect_driven(input string name, input logic [31:0] pins, input logic [31:0] drive,
                               input int width);
    for (int i = 0; i < width; i++)
      if (drive[i] && $isunknown(pins[i])) begin
        note_unknown(name, i, pins[i]);
        return;
      end
  endtask

  always begin
    #(SAMPLE_PS);
    if (checking) begin
      samples++;
      expect_known("led", 32'(led), 4);
      expect_known("mdc", 32'(mdc), 4);
      expect_known("phy_reset_n", 32'(phy_reset_n), 4);
      expect_known("rgmii_txc", 32'(rgmii_txc), 4);
      expect_known("rgmii_tx_ctl", 32'(rgmii_tx_ctl), 4);
      expect_known("rgmii_txd", 32'(rgmii_txd), 16);
      expect_known("sdram_a_control", 32'(sdram_a_control), 8);
      expect_known("sdram_a_addr", 32'(board.sdram_a_addr), 13);
      expect_known("sdram_a_dqm", 32'(board.sdram_a_dqm), 4);
      expect_known("sdram_b_control", 32'(sdram_b_control), 8);
      expect_known("sdram_b_addr", 32'(board.sdram_b_addr), 13);
      expect_known("sdram_b_dqm", 32'(board.sdram_b_dqm), 4);
      if (sdram_a_command) expect_known("sdram_a_addr during a command", 32'(board.sdram_a_addr), 13);
      if (sdram_b_command) expect_known("sdram_b_addr during a command", 32'(board.sdram_b_addr), 13);
      expect_known("usb control", 32'(usb_control), 4);
      expect_known("sdram_a_dq enable", sdram_a_dq_oe_n, 32);
      expect_known("sdram_b_dq enable", sdram_b_dq_oe_n, 32);
      expect_known("usb_data enable", 32'(usb_data_oe), 1);
      expect_known("mdio", 32'(board.mdio), 4);
      expect_driven("sdram_a_dq", board.sdram_a_dq, ~sdram_a_dq_oe_n, 32);
      expect_driven("sdram_b_dq", board.sdram_b_dq, ~sdram_b_dq_oe_n, 32);
      expect_driven("usb_data", 32'(board.usb_data), {32{usb_data_oe}}, 8);
    end
  end

  //------------------------------------------------------------------------------------------------
  // Probes between units
  //
  // Each clock domain counts its cycles from the release of its own reset and samples its probes
  // on the falling edge of its clock in every cycle out of reset, from cycle 1 on. A domain is
  // sampled only once its reset has been seen asserted, which excludes the time before the
  // board reset.

  localparam int CORE    = 0;
  localparam int TX      = 1;
  localparam int CHANNEL = 5;
  localparam int USB     = 7;
  localparam int RXC     = 8;
  localparam int DOMAINS = 12;

  string  domain_name [DOMAINS];
  bit     domain_seen_reset [DOMAINS];
  bit     domain_counted    [DOMAINS];
  int     domain_cycle      [DOMAINS];
  int     domain_releases   [DOMAINS];
  longint domain_checked    [DOMAINS];

  initial begin
    domain_name[CORE] = "core";
    for (int n = 0; n < 4; n++) domain_name[TX + n] = $sformatf("clk125 port %0d", n);
    domain_name[CHANNEL]     = "clk125 channel A";
    domain_name[CHANNEL + 1] = "clk125 channel B";
    domain_name[USB] = "usb_clk";
    for (int n = 0; n < 4; n++) domain_name[RXC + n] = $sformatf("rxc%0d", n);
    for (int d = 0; d < DOMAINS; d++) begin
      domain_seen_reset[d] = 1'b0;
      domain_counted[d]    = 1'b0;
      domain_cycle[d]      = 0;
      domain_releases[d]   = 0;
      domain_checked[d]    = 0;
    end
  end

  int probes = 0;
  bit probe_counting = 1'b0;

  function automatic bit domain_running(input int domain, input logic reset);
    if (reset !== 1'b0) begin
      if (reset === 1'b1) domain_seen_reset[domain] = 1'b1;
      domain_cycle[domain] = 0;
      return 1'b0;
    end
    if (!domain_seen_reset[domain]) return 1'b0;
    if (domain_cycle[domain] == 0) domain_releases[domain]++;
    domain_cycle[domain]++;
    domain_checked[domain]++;
    probe_counting = !domain_counted[domain];
    domain_counted[domain] = 1'b1;
    return 1'b1;
  endfunction

  localparam int FAILED_MAX = 64;

  int     failed_probes = 0;
  string  failed_name   [FAILED_MAX];
  int     failed_count  [FAILED_MAX];
  longint failed_first  [FAILED_MAX];

  task automatic unknown_probe(input int domain, input string name, input string value);
    int index;
    index = 0;
    while (index < failed_probes && failed_name[index] != name) index++;
    if (index == failed_probes) begin
      if (failed_probes == FAILED_MAX) $fatal(1, "fourstate: more than %0d failing probes", FAILED_MAX);
      failed_probes++;
      failed_name[index]  = name;
      failed_count[index] = 0;
      failed_first[index] = $time;
      problem($sformatf("%s is %s in %s cycle %0d after reset release %0d", name, value,
                        domain_name[domain], domain_cycle[domain], domain_releases[domain]));
    end
    failed_count[index]++;
  endtask

`define PROBE(domain, signal) \
  begin \
    if (probe_counting) probes++; \
    if ($isunknown(signal)) unknown_probe(domain, `"signal`", $sformatf("%b", signal)); \
  end

`define PROBE_WHEN(domain, valid, signal) \
  begin \
    if (probe_counting) probes++; \
    if (valid === 1'b1 && $isunknown(signal)) \
      unknown_probe(domain, `"signal when valid`", $sformatf("%b", signal)); \
  end

  // core_clk: parser events, engine descriptors and host reads, completions, trace entries,
  // register bus and the core sides of the FIFOs

  // A host read leaves the write data and byte enables of a request undefined, so they are
  // probed only with a write.
  localparam int HEADER_W     = $bits(rdma_pkg::host_req_t);
  localparam int WRITE_DATA_W = 72;
  localparam int WRITE_BIT    = WRITE_DATA_W + 10 + rdma_pkg::HADDR_W;

`define CORE_PORT_PROBES(n) \
  `PROBE(CORE, board.dut.core.rx_valid[n]) \
  `PROBE(CORE, board.dut.core.rx_ready[n]) \
  `PROBE_WHEN(CORE, board.dut.core.rx_valid[n], board.dut.core.rx_data[n]) \
  `PROBE(CORE, board.dut.gen_port[n].rx_fifo.rd_level) \
  `PROBE(CORE, board.dut.core.gen_port[n].event_valid) \
  `PROBE(CORE, board.dut.core.gen_port[n].event_ready) \
  `PROBE_WHEN(CORE, board.dut.core.gen_port[n].event_valid, board.dut.core.gen_port[n].event_data) \
  `PROBE(CORE, board.dut.core.gen_port[n].desc_valid) \
  `PROBE(CORE, board.dut.core.gen_port[n].desc_ready) \
  `PROBE_WHEN(CORE, board.dut.core.gen_port[n].desc_valid, board.dut.core.gen_port[n].desc) \
  `PROBE(CORE, board.dut.core.gen_port[n].done_valid) \
  `PROBE(CORE, board.dut.core.gen_port[n].rob_read_enable) \
  `PROBE(CORE, board.dut.core.gen_port[n].packetizer.out_fifo.in_ready) \
  `PROBE(CORE, board.dut.core.gen_port[n].packetizer.out_fifo.level) \
  `PROBE(CORE, board.dut.core.tx_valid[n]) \
  `PROBE(CORE, board.dut.core.tx_ready[n]) \
  `PROBE(CORE, board.dut.core.tx_frame_toggle[n]) \
  `PROBE_WHEN(CORE, board.dut.core.tx_valid[n], board.dut.core.tx_data[n]) \
  `PROBE(CORE, board.dut.gen_port[n].tx_fifo.wr_free) \
  `PROBE(CORE, board.dut.core.request_valid[n]) \
  `PROBE(CORE, board.dut.core.request_ready[n]) \
  `PROBE_WHEN(CORE, board.dut.core.request_valid[n], board.dut.core.request[n][HEADER_W-1:WRITE_DATA_W]) \
  `PROBE(CORE, board.dut.core.completion_a_valid[n]) \
  `PROBE(CORE, board.dut.core.completion_a_ready[n]) \
  `PROBE(CORE, board.dut.core.completion_b_valid[n]) \
  `PROBE(CORE, board.dut.core.completion_b_ready[n]) \
  `PROBE(CORE, board.dut.core.trace_valid[n]) \
  `PROBE(CORE, board.dut.core.trace_ready[n]) \
  `PROBE(CORE, board.dut.core.trace_lost[n]) \
  `PROBE_WHEN(CORE, board.dut.core.trace_valid[n], board.dut.core.trace[n]) \
  `PROBE(CORE, board.dut.core.gen_port[n].engine.trace_queue.queue.level) \
  `PROBE(CORE, board.dut.core.parser_valid[n]) \
  `PROBE(CORE, board.dut.core.parser_ready[n]) \
  `PROBE(CORE, board.dut.core.parser_error[n]) \
  `PROBE(CORE, board.dut.core.packetizer_valid[n]) \
  `PROBE(CORE, board.dut.core.packetizer_ready[n]) \
  `PROBE(CORE, board.dut.core.packetizer_error[n]) \
  `PROBE(CORE, board.dut.core.engine_valid[n]) \
  `PROBE(CORE, board.dut.core.engine_ready[n]) \
  `PROBE(CORE, board.dut.core.engine_error[n])

`define CORE_CHANNEL_PROBES(c) \
  `PROBE(CORE, board.dut.core.channel_request_valid[c]) \
  `PROBE(CORE, board.dut.core.channel_request_ready[c]) \
  `PROBE_WHEN(CORE, board.dut.core.channel_request_valid[c], board.dut.core.channel_request[c][HEADER_W-1:WRITE_DATA_W]) \
  `PROBE_WHEN(CORE, board.dut.core.channel_request_valid[c] && board.dut.core.channel_request[c][WRITE_BIT], \
              board.dut.core.channel_request[c][WRITE_DATA_W-1:0]) \
  `PROBE(CORE, board.dut.core.channel_completion_valid[c]) \
  `PROBE(CORE, board.dut.core.channel_completion_ready[c]) \
  `PROBE_WHEN(CORE, board.dut.core.channel_completion_valid[c], board.dut.core.channel_completion[c]) \
  `PROBE(CORE, board.dut.core.bridge_reset[c]) \
  `PROBE(CORE, board.dut.gen_channel[c].bridge.request_fifo.in_ready) \
  `PROBE(CORE, board.dut.gen_channel[c].bridge.request_fifo.wr_free) \
  `PROBE(CORE, board.dut.gen_channel[c].bridge.completion_fifo.out_valid) \
  `PROBE(CORE, board.dut.gen_channel[c].bridge.completion_fifo.rd_level)

  always @(negedge board.dut.core_clk)
    if (domain_running(CORE, board.dut.core_rst)) begin
      `CORE_PORT_PROBES(0)
      `CORE_PORT_PROBES(1)
      `CORE_PORT_PROBES(2)
      `CORE_PORT_PROBES(3)
      `CORE_CHANNEL_PROBES(0)
      `CORE_CHANNEL_PROBES(1)

      `PROBE(CORE, board.dut.core.tick_us)
      `PROBE(CORE, board.dut.core.link_usable)
      `PROBE(CORE, board.dut.core.rx_clock_present)
      `PROBE(CORE, board.dut.core.inband_link_up)
      `PROBE_WHEN(CORE, |board.dut.core.completion_a_valid, board.dut.core.completion_a)
      `PROBE_WHEN(CORE, |board.dut.core.completion_b_valid, board.dut.core.completion_b)
      `PROBE(CORE, board.dut.core.host_gen)
      `PROBE(CORE, board.dut.core.outstanding_a)
      `PROBE(CORE, board.dut.core.outstanding_b)
      `PROBE(CORE, board.dut.core.load_valid)
      `PROBE(CORE, board.dut.core.load_ready)
      `PROBE(CORE, board.dut.core.load_pending)
      `PROBE_WHEN(CORE, board.dut.core.load_valid, board.dut.core.load_request)
      `PROBE(CORE, board.dut.core.host_port_beat_valid)
      `PROBE_WHEN(CORE, board.dut.core.host_port_beat_valid, board.dut.core.host_port_beat_last)
      `PROBE_WHEN(CORE, board.dut.core.host_port_beat_valid, board.dut.core.host_port_beat_failed)
      `PROBE(CORE, board.dut.core.host_port_byte_read)
      `PROBE(CORE, board.dut.core.tracer.queue_valid)
      `PROBE(CORE, board.dut.core.tracer.queue_in_ready)
      `PROBE(CORE, board.dut.core.tracer.queue_level)

      `PROBE(CORE, board.dut.core.bus_valid)
      `PROBE_WHEN(CORE, board.dut.core.bus_valid, board.dut.core.bus_write)
      `PROBE_WHEN(CORE, board.dut.core.bus_valid, board.dut.core.bus_address)
      `PROBE_WHEN(CORE, board.dut.core.bus_valid && board.dut.core.bus_write, board.dut.core.bus_write_data)
      `PROBE(CORE, board.dut.core.bus_ready)
      `PROBE(CORE, board.dut.core.bus_error)
      `PROBE_WHEN(CORE, board.dut.core.bus_ready, board.dut.core.bus_read_data)
      `PROBE(CORE, board.dut.core.global_valid)
      `PROBE(CORE, board.dut.core.global_ready)
      `PROBE(CORE, board.dut.core.global_error)
      `PROBE(CORE, board.dut.core.trace_valid_bus)
      `PROBE(CORE, board.dut.core.trace_ready_bus)
      `PROBE(CORE, board.dut.core.trace_error)

      `PROBE(CORE, board.dut.core.host_rx_valid)
      `PROBE(CORE, board.dut.core.host_rx_ready)
      `PROBE_WHEN(CORE, board.dut.core.host_rx_valid, board.dut.core.host_rx_data)
      `PROBE(CORE, board.dut.core.host_tx_valid)
      `PROBE(CORE, board.dut.core.host_tx_ready)
      `PROBE_WHEN(CORE, board.dut.core.host_tx_valid, board.dut.core.host_tx_data)
      `PROBE(CORE, board.dut.host_rx_fifo.rd_level)
      `PROBE(CORE, board.dut.host_tx_fifo.wr_free)
      `PROBE(CORE, board.dut.core.usb_reset_seen)
      probe_counting = 1'b0;
    end

  // clk125, transmit side of each port

`define TX_PORT_PROBES(n) \
  if (domain_running(TX + n, board.dut.tx_rst[n])) begin \
    `PROBE(TX + n, board.dut.gen_port[n].tx_out_valid) \
    `PROBE(TX + n, board.dut.gen_port[n].tx_out_ready) \
    `PROBE(TX + n, board.dut.gen_port[n].tx_level) \
    `PROBE(TX + n, board.dut.gen_port[n].tx_word_valid) \
    `PROBE(TX + n, board.dut.gen_port[n].tx_word_ready) \
    `PROBE_WHEN(TX + n, board.dut.gen_port[n].tx_word_valid, board.dut.gen_port[n].tx_word) \
    `PROBE(TX + n, board.dut.gen_port[n].tx_slice.level) \
    `PROBE(TX + n, board.dut.gen_port[n].tx_en) \
    `PROBE(TX + n, board.dut.gen_port[n].tx_er) \
    `PROBE_WHEN(TX + n, board.dut.gen_port[n].tx_en, board.dut.gen_port[n].tx_byte) \
    probe_counting = 1'b0; \
  end

  // clk125, host-memory channels

`define CHANNEL_PROBES(c) \
  if (domain_running(CHANNEL + c, board.dut.channel_rst[c])) begin \
    `PROBE(CHANNEL + c, board.dut.gen_channel[c].cmd_valid) \
    `PROBE(CHANNEL + c, board.dut.gen_channel[c].cmd_ready) \
    `PROBE_WHEN(CHANNEL + c, board.dut.gen_channel[c].cmd_valid, board.dut.gen_channel[c].cmd_write) \
    `PROBE_WHEN(CHANNEL + c, board.dut.gen_channel[c].cmd_valid, board.dut.gen_channel[c].cmd_address) \
    `PROBE_WHEN(CHANNEL + c, board.dut.gen_channel[c].cmd_valid, board.dut.gen_channel[c].cmd_words) \
    `PROBE(CHANNEL + c, board.dut.gen_channel[c].wdata_valid) \
    `PROBE(CHANNEL + c, board.dut.gen_channel[c].wdata_ready) \
    `PROBE(CHANNEL + c, board.dut.gen_channel[c].rdata_valid) \
    `PROBE_WHEN(CHANNEL + c, board.dut.gen_channel[c].rdata_valid, board.dut.gen_channel[c].rdata) \
    `PROBE(CHANNEL + c, board.dut.gen_channel[c].bridge.request_fifo.out_valid) \
    `PROBE(CHANNEL + c, board.dut.gen_channel[c].bridge.request_fifo.rd_level) \
    `PROBE(CHANNEL + c, board.dut.gen_channel[c].bridge.completion_fifo.in_ready) \
    `PROBE(CHANNEL + c, board.dut.gen_channel[c].bridge.completion_fifo.wr_free) \
    probe_counting = 1'b0; \
  end

  always @(negedge board.dut.clk125) begin
    `TX_PORT_PROBES(0)
    `TX_PORT_PROBES(1)
    `TX_PORT_PROBES(2)
    `TX_PORT_PROBES(3)
    `CHANNEL_PROBES(0)
    `CHANNEL_PROBES(1)
  end

  // usb_clk

  always @(negedge board.dut.usb_clk)
    if (domain_running(USB, board.dut.usb_rst)) begin
      `PROBE(USB, board.dut.usb_in_valid)
      `PROBE(USB, board.dut.usb_in_ready)
      `PROBE_WHEN(USB, board.dut.usb_in_valid, board.dut.usb_in_data)
      `PROBE(USB, board.dut.usb_out_valid)
      `PROBE(USB, board.dut.usb_out_ready)
      `PROBE_WHEN(USB, board.dut.usb_out_valid, board.dut.usb_out_data)
      `PROBE(USB, board.dut.usb.skid.level)
      `PROBE(USB, board.dut.host_rx_fifo.wr_free)
      `PROBE(USB, board.dut.host_tx_fifo.rd_level)
      probe_counting = 1'b0;
    end

  // rxc of each port

`define RXC_PROBES(n) \
  always @(negedge board.rgmii_rxc[n]) \
    if (domain_running(RXC + n, board.dut.rxc_rst[n])) begin \
      `PROBE(RXC + n, board.dut.gen_port[n].rx_dv) \
      `PROBE(RXC + n, board.dut.gen_port[n].rx_er) \
      `PROBE(RXC + n, board.dut.gen_port[n].rx_link_up) \
      `PROBE_WHEN(RXC + n, board.dut.gen_port[n].rx_dv, board.dut.gen_port[n].rx_byte) \
      `PROBE(RXC + n, board.dut.gen_port[n].mac_valid) \
      `PROBE(RXC + n, board.dut.gen_port[n].mac_ready) \
      `PROBE_WHEN(RXC + n, board.dut.gen_port[n].mac_valid, board.dut.gen_port[n].mac_data) \
      `PROBE(RXC + n, board.dut.gen_port[n].rx_free) \
      probe_counting = 1'b0; \
    end

  `RXC_PROBES(0)
  `RXC_PROBES(1)
  `RXC_PROBES(2)
  `RXC_PROBES(3)

  //------------------------------------------------------------------------------------------------
  // Stimulus files from stimulus.py, hex bytes one a line

  localparam int FILE_MAX = 4224;

  string      stimulus_directory;
  logic [7:0] file_bytes [FILE_MAX];
  int         file_length;

  initial
    if (!$value$plusargs("fourstate_dir=%s", stimulus_directory)) stimulus_directory = ".";

  task automatic read_bytes(input string name);
    int file;
    int value;
    file = $fopen($sformatf("%s/%s.hex", stimulus_directory, name), "r");
    if (file == 0) $fatal(1, "fourstate: no stimulus file %s.hex", name);
    file_length = 0;
    while ($fscanf(file, "%h", value) == 1) begin
      if (file_length == FILE_MAX) $fatal(1, "fourstate: %s.hex is too long", name);
      file_bytes[file_length] = 8'(value);
      file_length++;
    end
    $fclose(file);
  endtask

  // Host port commands through the USB model. The reply must appear among the bytes that arrive
  // after the command, wherever bytes of an earlier reply cut by a reset lie.
  function automatic logic [7:0] out_byte(input int index);
    return board.usb.out_ring[8*(index % 4096) +: 8];
  endfunction

  int reply_from;

  task automatic push_command(input string name);
    read_bytes(name);
    while (board.usb.in_taken != board.usb.in_push) #(SAMPLE_PS);
    reply_from = board.usb.out_total;
    for (int i = 0; i < file_length; i++) board.usb.in_block[8*i +: 8] = file_bytes[i];
    board.usb.in_length = file_length;
    board.usb.in_push = board.usb.in_push + 1;
  endtask

  task automatic expect_reply(input string name);
    longint start_ps;
    bit     found;
    read_bytes({name, "_reply"});
    start_ps = $time;
    found = 1'b0;
    while (!found && $time - start_ps < 200_000_000) begin
      for (int first = reply_from; !found && first + file_length <= board.usb.out_total; first++) begin
        found = 1'b1;
        for (int i = 0; i < file_length; i++)
          if (out_byte(first + i) !== file_bytes[i]) found = 1'b0;
      end
      if (!found) #(100 * SAMPLE_PS);
    end
    board.usb.out_read = board.usb.out_total;
    if (found) note({"reply to ", name});
    else problem($sformatf("no reply to %s, %0d bytes arrived", name,
                           board.usb.out_total - reply_from));
  endtask

  task automatic host_command(input string name);
    push_command(name);
    expect_reply(name);
  endtask

  // READ requests into port 0, responses out of it
  task automatic send_read(input string name);
    read_bytes(name);
    while (board.phy0.rx_taken != board.phy0.rx_push) #(SAMPLE_PS);
    for (int i = 0; i < file_length; i++) board.phy0.rx_frame[8*i +: 8] = file_bytes[i];
    board.phy0.rx_length = file_length;
    board.phy0.rx_error_at = -1;
    board.phy0.rx_push = board.phy0.rx_push + 1;
  endtask

  localparam int CAPTURED = 32;

  logic [8*FILE_MAX-1:0] captured        [CAPTURED];
  int                    captured_length [CAPTURED];
  int                    frames_seen = 0;

  always @(board.phy0.tx_count) begin
    captured[frames_seen % CAPTURED]        = board.phy0.tx_frame[8*FILE_MAX-1:0];
    captured_length[frames_seen % CAPTURED] = board.phy0.tx_length;
    frames_seen++;
    board.phy0.tx_taken = board.phy0.tx_count;
  end

  // The IP identification counts frames since the last core reset, and the IP checksum, iCRC and
  // FCS follow from it, so those bytes are left out of the compare. Every other byte must match.
  function automatic bit response_matches(input int index);
    if (captured_length[index] != file_length) return 1'b0;
    for (int i = 0; i < file_length - 8; i++)
      if (!(i == 18 || i == 19 || i == 24 || i == 25)
          && captured[index][8*i +: 8] !== file_bytes[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic expect_response(input string name, input int from_frame,
                                 input longint timeout_ps);
    longint start_ps;
    bit     found;
    read_bytes({name, "_response"});
    start_ps = $time;
    found = 1'b0;
    while (!found && $time - start_ps < timeout_ps) begin
      for (int frame = from_frame; !found && frame < frames_seen; frame++)
        if (frames_seen - frame <= CAPTURED && response_matches(frame % CAPTURED)) found = 1'b1;
      if (!found) #(100 * SAMPLE_PS);
    end
    if (found) note({"response to ", name});
    else problem($sformatf("no response to %s among %0d frames from port 0", name,
                           frames_seen - from_frame));
  endtask

  // A domain reset is forced at a rising edge of the domain clock, as in the top-level tests.
  // Bits: 0 core, 1 clk125, 2 usb_clk, 3 to 6 rxc0 to rxc3.
  task automatic assert_domain_reset(input int index);
    case (index)
      0:       @(posedge board.dut.core_clk);
      1:       @(posedge board.dut.clk125);
      2:       @(posedge board.usb_clkout);
      default: @(posedge board.rgmii_rxc[index - 3]);
    endcase
    board.reset_force = board.reset_force | (1 << index);
    note({reset_name(index), " reset asserted"});
  endtask

  task automatic wait_link();
    longint start_ps;
    start_ps = $time;
    while (board.dut.link_usable[0] !== 1'b1 && $time - start_ps < 50_000_000) #(SAMPLE_PS);
    if (board.dut.link_usable[0] === 1'b1) note("port 0 link usable");
    else problem("port 0 link not usable within 50 us");
  endtask

  task automatic release_domain_reset(input int index);
    board.reset_force = board.reset_force & ~(1 << index);
  endtask

  function automatic string reset_name(input int index);
    case (index)
      0:       return "core";
      1:       return "clk125";
      2:       return "usb_clk";
      default: return $sformatf("rxc%0d", index - 3);
    endcase
  endfunction

  //------------------------------------------------------------------------------------------------
  // Run

  // MDIO read of PHY 1 register 2 on port 0 (MDIO_COMMAND 0x0000_1022, tag 0x5B), then a read
  // of MDIO_STATUS (tag 0x5C), which must hold the PHY model's 0x00A5 with busy clear
  localparam int MDIO_WRITE_BYTES = 11;
  localparam logic [8*MDIO_WRITE_BYTES-1:0] MDIO_WRITE = {8'h22, 8'h10, 8'h00, 8'h00, 8'h00, 8'h03,
                                                          8'h00, 8'h00, 8'h5B, 8'h02, 8'h7E};
  localparam int READ_STATUS_BYTES = 7;
  localparam logic [8*READ_STATUS_BYTES-1:0] READ_MDIO_STATUS = {8'h04, 8'h03, 8'h00, 8'h00, 8'h5C,
                                                                 8'h01, 8'h7E};
  localparam logic [23:0] MDIO_WRITE_REPLY  = {8'h00, 8'h5B, 8'h7E};
  localparam logic [55:0] MDIO_STATUS_REPLY = {8'h00, 8'h00, 8'hA5, 8'h00, 8'h00, 8'h5C, 8'h7E};

  task automatic literal_command(input logic [8*MDIO_WRITE_BYTES-1:0] command, input int length,
                                 input logic [55:0] reply, input int reply_length);
    longint start_ps;
    while (board.usb.in_taken != board.usb.in_push) #(SAMPLE_PS);
    reply_from = board.usb.out_total;
    board.usb.in_block[8*MDIO_WRITE_BYTES-1:0] = command;
    board.usb.in_length = length;
    board.usb.in_push = board.usb.in_push + 1;
    start_ps = $time;
    while (board.usb.out_total < reply_from + reply_length && $time - start_ps < 200_000_000)
      #(SAMPLE_PS);
    for (int i = 0; i < reply_length; i++)
      if (board.usb.out_total < reply_from + reply_length
          || out_byte(reply_from + i) !== reply[8*i +: 8])
        problem($sformatf("reply byte %0d to command tag %h is %h, expected %h", i,
                          command[23:16], out_byte(reply_from + i), reply[8*i +: 8]));
    board.usb.out_read = board.usb.out_total;
  endtask

  longint start_ps;

  initial begin
    int first_frame;

    // watchdog
    fork
      begin
        #(LIMIT_PS);
        problem("run limit reached");
        $display("FAIL: %0d problems", problems);
        $finish;
      end
    join_none

    // board reset, then every domain out of its reset
    board.reset_button_n = 1'b0;
    #(2_000_000);
    board.reset_button_n = 1'b1;
    wait (board.dut.core_rst === 1'b0 && board.dut.tx_rst === 4'b0000 && board.dut.channel_rst === 2'b00 &&
          board.dut.usb_rst === 1'b0 && board.dut.rxc_rst === 4'b0000);
    repeat (4) @(posedge board.dut.core_clk);
    checking = 1'b1;
    start_ps = $time;
    note("board reset released, pins checked from here");

    // sync and ID read, configuration of port 0 and its QP 0, one MDIO frame
    host_command("id_power_on");
    host_command("configure");
    begin
      int     frames;
      longint frame_ps;
      frames = board.phy0.mdio_frames;
      literal_command(MDIO_WRITE, MDIO_WRITE_BYTES, 56'(MDIO_WRITE_REPLY), 3);
      frame_ps = $time;
      while (board.phy0.mdio_frames == frames && $time - frame_ps < 100_000_000) #(SAMPLE_PS);
      if (board.phy0.mdio_frames != frames + 1)
        problem($sformatf("%0d MDIO frames on port 0 for one command", board.phy0.mdio_frames - frames));
      #(2_000_000);
      literal_command(88'(READ_MDIO_STATUS), READ_STATUS_BYTES, MDIO_STATUS_REPLY, 7);
      if (board.phy0.mdio_errors || board.phy1.mdio_errors || board.phy2.mdio_errors ||
          board.phy3.mdio_errors)
        problem("a PHY model reported an MDIO violation");
      note("MDIO read of PHY 1 register 2 on port 0 done");
    end

    // host memory, once both SDRAMs have been initialized
    while ((board.sdram_a.inits == 0 || board.sdram_b.inits == 0) && $time < LIMIT_PS) #(SAMPLE_PS);
    board.sdram_a.load_request = board.sdram_a.load_request + 1;
    board.sdram_b.load_request = board.sdram_b.load_request + 1;
    #(SAMPLE_PS);
    if (board.sdram_a.load_done != board.sdram_a.load_request ||
        board.sdram_b.load_done != board.sdram_b.load_request)
      problem("SDRAM backdoor load did not complete");
    wait_link();

    // a READ on port 0
    first_frame = frames_seen;
    send_read("read_power_on");
    expect_response("read_power_on", first_frame, 50_000_000);

    // core reset alone while a response leaves, ID reads and a sync waiting at its release,
    // then the configuration again, since a core reset disables every QP
    first_frame = frames_seen;
    send_read("read_core_cut");
    while (frames_seen == first_frame && board.rgmii_tx_ctl[0] !== 1'b1 && $time < LIMIT_PS)
      #(SAMPLE_PS);
    #(2_000_000);
    assert_domain_reset(0);
    push_command("id_core");
    #(200_000);
    release_domain_reset(0);
    wait (board.dut.core_rst === 1'b0);
    expect_reply("id_core");
    host_command("configure");
    wait_link();
    first_frame = frames_seen;
    send_read("read_after_core");
    expect_response("read_after_core", first_frame, 50_000_000);

    // clk125 reset alone while host reads are in flight
    first_frame = frames_seen;
    send_read("read_clk125_cut");
    while (board.dut.channel_request_valid === 2'b00 && $time < LIMIT_PS) #(SAMPLE_PS);
    #(100_000);
    assert_domain_reset(1);
    #(200_000);
    release_domain_reset(1);
    wait (board.dut.channel_rst === 2'b00 && board.dut.tx_rst === 4'b0000);
    host_command("id_clk125");
    expect_response("read_clk125_cut", first_frame, 100_000_000);

    // usb_clk reset alone while replies leave, ID reads and a sync waiting at its release
    push_command("usb_burst");
    while (board.usb.out_total == reply_from && $time < LIMIT_PS) #(SAMPLE_PS);
    assert_domain_reset(2);
    push_command("id_usb");
    #(200_000);
    release_domain_reset(2);
    wait (board.dut.usb_rst === 1'b0);
    expect_reply("id_usb");

    // rxc0 reset alone while a READ arrives, which loses that READ, so it is sent again once
    // the link is back
    send_read("read_rxc_cut");
    while (!(board.phy0.rx_state != 0 && board.phy0.rx_index > 40) && $time < LIMIT_PS) #(SAMPLE_PS);
    assert_domain_reset(3);
    #(200_000);
    release_domain_reset(3);
    wait (board.dut.rxc_rst[0] === 1'b0);
    host_command("id_rxc");
    wait_link();
    #(2_000_000);
    first_frame = frames_seen;
    send_read("read_rxc_cut");
    expect_response("read_rxc_cut", first_frame, 50_000_000);

    repeat (2000) @(posedge board.dut.clk125);

    // summary
    if (board.sdram_a.violations || board.sdram_b.violations || board.usb.violations)
      problem("a board model reported a violation");
    if (board.phy0.tx_overruns) problem("frames from port 0 were overrun in the PHY model");
    $display("fourstate: %0d pin samples over %0d us after reset", samples,
             ($time - start_ps) / 1_000_000);
    for (int group = 0; group < groups; group++)
      $display("fourstate: %s unknown in %0d samples, from %0t to %0t ps", group_name[group],
               unknown_count[group], unknown_first[group], unknown_last[group]);
    $display("fourstate: %0d probes between units", probes);
    for (int d = 0; d < DOMAINS; d++)
      $display("fourstate: %s probed in %0d cycles after %0d reset releases", domain_name[d],
               domain_checked[d], domain_releases[d]);
    for (int index = 0; index < failed_probes; index++)
      $display("fourstate: %s unknown in %0d cycles, first at %0t ps", failed_name[index],
               failed_count[index], failed_first[index]);
    $display("fourstate: %0d frames from port 0", frames_seen);
    if (problems == 0) $display("PASS");
    else $display("FAIL: %0d problems", problems);
    $finish;
  end

endmodule
