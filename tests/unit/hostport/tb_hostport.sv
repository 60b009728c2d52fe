// Self-checking testbench of the host port path: USB chip model, USB FIFO interface, byte FIFOs,
// command engine, register bus, global registers and trace capture, with slave and crossbar models
`timescale 1ns / 1ps
module tb_hostport #(
  parameter IDENTITY_FILE = ""
);
  import rdma_pkg::*;

  // clocks and resets
  logic usb_clk;
  logic core_clk = 1'b0;
  always #10 core_clk = ~core_clk;

  logic usb_rst_raw  = 1'b1;
  logic core_rst_raw = 1'b1;
  logic usb_rst;
  logic core_rst;

  prim_reset_sync usb_reset_sync (.clk(usb_clk), .rst_in(usb_rst_raw), .rst_out(usb_rst));
  prim_reset_sync core_reset_sync (.clk(core_clk), .rst_in(core_rst_raw), .rst_out(core_rst));

  // chip and USB FIFO interface
  logic       rxf_n, txe_n, rd_n, wr_n, oe_n, siwu_n;
  logic [7:0] chip_data, fpga_data;
  logic       chip_drives, fpga_drives;

  usb_chip_model chip (
    .clkout(usb_clk), .rxf_n, .txe_n, .rd_n, .wr_n, .oe_n,
    .data_to_fpga(chip_data), .data_driven(chip_drives),
    .data_from_fpga(fpga_data), .data_from_fpga_oe(fpga_drives)
  );

  logic       usb_in_valid, usb_in_ready, usb_out_valid, usb_out_ready;
  logic [7:0] usb_in_data, usb_out_data;

  usb_fifo_if usb (
    .clk(usb_clk), .rst(usb_rst),
    .usb_data_in(chip_drives ? chip_data : 8'hxx), .usb_data_out(fpga_data),
    .usb_data_oe(fpga_drives), .usb_rxf_n(rxf_n), .usb_txe_n(txe_n), .usb_rd_n(rd_n),
    .usb_wr_n(wr_n), .usb_oe_n(oe_n), .usb_siwu_n(siwu_n),
    .rx_valid(usb_in_valid), .rx_ready(usb_in_ready), .rx_data(usb_in_data),
    .tx_valid(usb_out_valid), .tx_ready(usb_out_ready), .tx_data(usb_out_data)
  );

  logic       host_rx_valid, host_rx_ready, host_tx_valid, host_tx_ready;
  logic [7:0] host_rx_data, host_tx_data;
  logic [11:0] unused_level_a, unused_level_b;
  logic [11:0] unused_free_a, unused_free_b;

  prim_fifo_async #(.WIDTH(8), .DEPTH(2048)) host_rx_fifo (
    .wr_clk(usb_clk), .wr_rst(usb_rst), .in_valid(usb_in_valid), .in_ready(usb_in_ready),
    .in_data(usb_in_data), .wr_free(unused_free_a),
    .rd_clk(core_clk), .rd_rst(core_rst), .out_valid(host_rx_valid), .out_ready(host_rx_ready),
    .out_data(host_rx_data), .rd_level(unused_level_a)
  );

  prim_fifo_async #(.WIDTH(8), .DEPTH(2048)) host_tx_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .in_valid(host_tx_valid), .in_ready(host_tx_ready),
    .in_data(host_tx_data), .wr_free(unused_free_b),
    .rd_clk(usb_clk), .rd_rst(usb_rst), .out_valid(usb_out_valid), .out_ready(usb_out_ready),
    .out_data(usb_out_data), .rd_level(unused_level_b)
  );

  logic usb_reset_seen;
  prim_sync usb_reset_level (.clk(core_clk), .rst(core_rst), .d(usb_rst), .q(usb_reset_seen));

  // core units
  logic        bus_valid, bus_write, bus_ready, bus_error;
  logic [31:0] bus_address, bus_write_data, bus_read_data;
  logic        load_valid, load_ready, load_pending;
  host_req_t   load_request;

  // Bytes reach the port from the receive FIFO, or from the injector, which can present a frame
  // in the first cycle after a reset.
  logic       port_in_valid, port_in_ready;
  logic [7:0] port_in_data;
  logic       inject = 1'b0;
  logic       inject_valid = 1'b0;
  logic [7:0] inject_data = '0;
  logic       inject_gate;

  assign port_in_valid = inject ? inject_valid && inject_gate : host_rx_valid;
  assign port_in_data  = inject ? inject_data : host_rx_data;
  assign host_rx_ready = !inject && port_in_ready;

  logic             completion_valid = 1'b0;
  logic             completion_ready;
  host_cpl_t        completion = '0;

  // the crossbar's read buffer: beats written at their offsets, a byte read back a cycle later
  logic [63:0]      read_buffer [64];
  logic             byte_read;
  logic [8:0]       byte_address;
  logic [7:0]       byte_data;

  assign completion_ready = !core_rst;

  always @(posedge core_clk) begin
    if (completion_valid && completion_ready && completion.status == CPL_OK)
      read_buffer[completion.offset] <= completion.data;
    if (byte_read) byte_data <= read_buffer[byte_address[8:3]][8 * byte_address[2:0] +: 8];
  end

  host_port command_engine (
    .clk(core_clk), .rst(core_rst), .usb_reset(usb_reset_seen),
    .in_valid(port_in_valid), .in_ready(port_in_ready), .in_data(port_in_data),
    .out_valid(host_tx_valid), .out_ready(host_tx_ready), .out_data(host_tx_data),
    .bus_valid, .bus_write, .bus_address, .bus_write_data, .bus_ready, .bus_read_data,
    .bus_error, .load_valid, .load_ready, .load_request, .load_pending,
    .beat_valid(completion_valid && completion_ready), .beat_last(completion.last),
    .beat_failed(completion.status != CPL_OK), .byte_read, .byte_address, .byte_data
  );

  logic             global_valid, global_ready, global_error;
  logic [31:0]      global_read_data;
  logic [3:0]       parser_valid, parser_ready, parser_error;
  logic [3:0][31:0] parser_read_data;
  logic [3:0]       packetizer_valid, packetizer_ready, packetizer_error;
  logic [3:0][31:0] packetizer_read_data;
  logic [3:0]       engine_valid, engine_ready, engine_error;
  logic [3:0][31:0] engine_read_data;
  logic             trace_bus_valid, trace_bus_ready, trace_bus_error;
  logic [31:0]      trace_bus_read_data;

  reg_bus decoder (
    .clk(core_clk), .rst(core_rst), .bus_valid, .bus_address, .bus_ready, .bus_read_data,
    .bus_error, .global_valid, .global_ready, .global_read_data, .global_error,
    .parser_valid, .parser_ready, .parser_read_data, .parser_error,
    .packetizer_valid, .packetizer_ready, .packetizer_read_data, .packetizer_error,
    .engine_valid, .engine_ready, .engine_read_data, .engine_error,
    .trace_valid(trace_bus_valid), .trace_ready(trace_bus_ready),
    .trace_read_data(trace_bus_read_data), .trace_error(trace_bus_error)
  );

  logic [1:0][1:0]  bridge_split;
  logic [1:0][15:0] bridge_latency;
  logic [1:0]       bridge_order;
  logic [1:0][15:0] bridge_seed;
  logic             bridge_apply_toggle;
  logic [1:0]       bridge_reset = 2'b00;
  logic [8:0]       outstanding_a = 9'd37, outstanding_b = 9'd300;
  logic [31:0]      failed_count = 32'h1234_5678, gen_dropped_count = 32'h0000_0042;
  logic             failed_clear, gen_dropped_clear;
  logic [3:0]       mdc, mdio_out, mdio_oe_n;
  logic             clock_locked = 1'b1;
  logic [3:0]       clock_present = 4'hF;

  global_regs #(.IDENTITY_FILE(IDENTITY_FILE)) globals (
    .clk(core_clk), .rst(core_rst), .reg_valid(global_valid), .reg_write(bus_write),
    .reg_address(bus_address[15:0]), .reg_write_data(bus_write_data), .reg_ready(global_ready),
    .reg_read_data(global_read_data), .reg_error(global_error),
    .bridge_split, .bridge_latency, .bridge_order, .bridge_seed, .bridge_apply_toggle,
    .bridge_reset, .usb_reset(usb_reset_seen), .outstanding_a, .outstanding_b,
    .failed_count, .failed_clear, .gen_dropped_count, .gen_dropped_clear,
    .mdc, .mdio_out, .mdio_oe_n, .mdio_in(4'hF),
    .pll_locked(clock_locked), .rx_clock_present(clock_present)
  );

  logic [3:0]         event_valid, event_ready;
  trace_event_t [3:0] trace_event;

  trace_capture tracer (
    .clk(core_clk), .rst(core_rst), .trace_valid(event_valid), .trace_ready(event_ready),
    .trace(trace_event), .trace_lost('0), .reg_valid(trace_bus_valid), .reg_write(bus_write),
    .reg_address(bus_address[15:0]), .reg_write_data(bus_write_data),
    .reg_ready(trace_bus_ready), .reg_read_data(trace_bus_read_data),
    .reg_error(trace_bus_error)
  );

  // Slave models: word memories that take the access in the cycle of their valid and answer
  // after a random delay of 0 to 5 cycles, a fixed delay or once released. Offset 0xFFC answers
  // with an error and engine 3 never answers. A valid to a slave that still owes an answer is a
  // bus error, because the slave would take that answer for the new access.
  logic [31:0] slave_memory [12][1024];
  int          slave_delay [12];
  bit          slave_hold [12];
  int          slave_valids [12];
  longint      slave_valid_cycle [12];
  longint      core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  initial begin
    for (int unit = 0; unit < 12; unit++) begin
      slave_delay[unit]  = -1;
      slave_hold[unit]   = unit == 11;
      slave_valids[unit] = 0;
    end
  end

  for (genvar unit = 0; unit < 12; unit++) begin : g_slave
    logic        valid_in;
    logic        ready_out;
    logic [31:0] data_out;
    logic        error_out;
    int          delay;
    logic        pending;
    logic        access_write;
    logic [11:0] access_offset;
    logic [31:0] access_data;

    if (unit < 4) begin : g_parser
      assign valid_in = parser_valid[unit];
      assign parser_ready[unit] = ready_out;
      assign parser_read_data[unit] = data_out;
      assign parser_error[unit] = error_out;
    end else if (unit < 8) begin : g_packetizer
      assign valid_in = packetizer_valid[unit - 4];
      assign packetizer_ready[unit - 4] = ready_out;
      assign packetizer_read_data[unit - 4] = data_out;
      assign packetizer_error[unit - 4] = error_out;
    end else begin : g_engine
      assign valid_in = engine_valid[unit - 8];
      assign engine_ready[unit - 8] = ready_out;
      assign engine_read_data[unit - 8] = data_out;
      assign engine_error[unit - 8] = error_out;
    end

    always @(posedge core_clk) begin
      ready_out <= 1'b0;
      if (core_rst) begin
        pending <= 1'b0;
      end else if (valid_in && pending) begin
        fail($sformatf("slave %0d got a valid while it owes an answer", unit));
      end else if (valid_in) begin
        pending       <= 1'b1;
        delay         <= slave_delay[unit] < 0 ? $urandom_range(0, 5) : slave_delay[unit];
        access_write  <= bus_write;
        access_offset <= bus_address[11:0];
        access_data   <= bus_write_data;
        slave_valids[unit]++;
        slave_valid_cycle[unit] = core_cycle;
      end else if (pending && delay > 0) begin
        delay <= delay - 1;
      end else if (pending && !slave_hold[unit]) begin
        pending   <= 1'b0;
        ready_out <= 1'b1;
        error_out <= access_offset == 12'hFFC;
        data_out  <= access_write ? 32'h0 : slave_memory[unit][access_offset[11:2]];
        if (access_write) slave_memory[unit][access_offset[11:2]] <= access_data;
      end
    end

    initial pending = 1'b0;
  end

  // register bus transactions as the host port sees them
  longint bus_start_cycle = 0;
  longint bus_cycles = 0;
  always @(posedge core_clk) begin
    if (bus_valid) bus_start_cycle = core_cycle;
    if (bus_ready) bus_cycles = core_cycle - bus_start_cycle;
  end

  // crossbar model
  // Load beats are taken at random and each stays pending for up to 40 cycles, as if it waited
  // for a full request FIFO. A memory read is answered with completion beats made from
  // host_byte(), split, ordered and failed as the test sets up below.
  host_req_t load_seen [$];
  realtime   load_time [$];
  host_req_t read_seen [$];
  int        pending_cycles = 0;

  assign load_pending = pending_cycles != 0;

  always @(posedge core_clk) begin
    if (load_valid && load_ready) begin
      if (load_request.write) begin
        load_seen.push_back(load_request);
        load_time.push_back($realtime);
      end else begin
        read_seen.push_back(load_request);
        issue_read(load_request);
      end
    end
    load_ready <= $urandom_range(0, 3) == 0;

    if (core_rst)                      pending_cycles <= 0;
    else if (load_valid && load_ready) pending_cycles <= $urandom_range(1, 40);
    else if (pending_cycles != 0)      pending_cycles <= pending_cycles - 1;

    if (host_tx_valid && load_pending && command_engine.opcode == 8'h03)
      fail("load reply sent while a beat was still pending in the crossbar");
  end

  // host memory seen through the crossbar, rich in start and escape codes
  function automatic byte unsigned host_byte(input logic [31:0] address);
    logic [31:0] mixed;
    mixed = (address ^ 32'h5A5A_1234) * 32'h9E37_79B1;
    case (mixed[31:29])
      3'd0:    return 8'h7E;
      3'd1:    return 8'h7D;
      default: return mixed[23:16] ^ mixed[7:0];
    endcase
  endfunction

  // completion settings of the next reads
  typedef enum int {
    IN_ORDER,         // beats in offset order, as the bridge sends one tag
    CHUNKS_SHUFFLED,  // split pieces in random order, beats in order within a piece
    BEATS_SHUFFLED    // every beat in random order
  } beat_order_t;

  typedef enum int {
    READ_OK,
    READ_FAILED,        // one CPL_FAILED beat, as a bridge reset sweep makes it
    READ_ERROR,         // one CPL_ERROR beat, as the bridge answers outside memory
    READ_FAILED_LATE,   // good beats, then the sweep's CPL_FAILED beat with last
    READ_ERROR_MIDDLE   // an error status on one beat in the middle, last on a good beat
  } read_outcome_t;

  int            read_split = 256;
  beat_order_t   read_order = IN_ORDER;
  read_outcome_t read_outcome = READ_OK;
  int            beat_gap_max = 3;
  bit            hold_completions = 1'b0;
  bit            check_reply_after_last = 1'b1;

  host_cpl_t completion_queue [$];
  bit        read_open = 1'b0;

  task automatic issue_read(input host_req_t request);
    host_cpl_t ordered [$];
    host_cpl_t beats [$];
    int        piece_of [$];
    int        pieces [$];
    int        count;
    int        first_beat;
    int        middle;

    if (read_open) fail("tag 0x100 issued again while its read was still open");
    if (request.tag !== 9'h100)
      fail($sformatf("memory read issued with tag %h, expected 100", request.tag));
    read_open = 1'b1;

    // beats in offset order, each marked with the bridge's split piece it falls in
    count      = int'(request.len);
    first_beat = int'(request.addr[8:3]);
    for (int beat = 0; beat < (count + 7) / 8; beat++) begin
      host_cpl_t   value;
      logic [31:0] address;
      value        = '0;
      value.tag    = request.tag;
      value.gen    = request.gen;
      value.offset = 6'(beat);
      value.status = CPL_OK;
      value.be     = 8'hFF;
      address      = {request.addr[31:3], 3'b000} + 32'(8 * beat);
      for (int lane = 0; lane < 8; lane++) value.data[8 * lane +: 8] = host_byte(address + lane);
      if (beat == 0 || ((first_beat + beat) * 8) % read_split == 0) pieces.push_back(pieces.size());
      ordered.push_back(value);
      piece_of.push_back(pieces.size() - 1);
    end

    case (read_order)
      IN_ORDER: beats = ordered;
      CHUNKS_SHUFFLED: begin
        pieces.shuffle();
        foreach (pieces[p])
          foreach (ordered[b])
            if (piece_of[b] == pieces[p]) beats.push_back(ordered[b]);
      end
      default: begin
        beats = ordered;
        beats.shuffle();
      end
    endcase

    case (read_outcome)
      READ_OK: ;
      READ_FAILED, READ_ERROR: begin
        host_cpl_t value;
        value        = beats[0];
        value.offset = '0;
        value.status = read_outcome == READ_FAILED ? CPL_FAILED : CPL_ERROR;
        value.be     = '0;
        value.data   = '0;
        beats        = {value};
      end
      READ_FAILED_LATE: begin
        host_cpl_t value;
        middle       = beats.size() / 2;
        value        = beats[middle];
        value.status = CPL_FAILED;
        value.be     = '0;
        value.data   = '0;
        while (beats.size() > middle) void'(beats.pop_back());
        beats.push_back(value);
      end
      READ_ERROR_MIDDLE: begin
        middle = beats.size() / 2;
        beats[middle].status = CPL_ERROR;
      end
    endcase

    // the beat that arrives last carries last
    foreach (beats[b]) beats[b].last = b == beats.size() - 1;
    foreach (beats[b]) completion_queue.push_back(beats[b]);
  endtask

  // completion port: one beat at a time with random gaps, dropped by a core reset like the
  // crossbar's own queues
  int beat_gap = 0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      completion_valid <= 1'b0;
      completion_queue.delete();
      read_open = 1'b0;
      beat_gap  = 0;
    end else begin
      if (completion_valid && completion_ready && completion.last) read_open = 1'b0;
      if (!completion_valid || completion_ready) begin
        if (beat_gap > 0) begin
          beat_gap--;
          completion_valid <= 1'b0;
        end else if (completion_queue.size() != 0 && !hold_completions) begin
          completion       <= completion_queue.pop_front();
          completion_valid <= 1'b1;
          beat_gap = $urandom_range(0, beat_gap_max);
        end else begin
          completion_valid <= 1'b0;
        end
      end
    end

    if (host_tx_valid && host_tx_ready && read_open && check_reply_after_last)
      fail("reply byte sent before the memory read's last completion beat");
  end

  // byte injector
  // It presents its queue straight to the port, one byte per taken byte, and holds valid back
  // during a core reset, and with inject_after_usb set also while the port sees the usb_clk
  // reset, so that the first byte comes in the first cycle after the reset. The first cycle in
  // which the port takes a byte after the last reset release is kept in first_take_cycle.
  byte unsigned inject_bytes [$];
  bit           inject_after_usb = 1'b0;
  longint       core_release_cycle = 0;
  longint       usb_release_cycle = 0;
  longint       first_take_cycle = -1;
  logic         core_rst_previous = 1'b1;
  logic         usb_reset_previous = 1'b1;

  assign inject_gate = !core_rst && !(inject_after_usb && usb_reset_seen);

  always @(posedge core_clk) begin
    if (inject_valid && inject_gate && port_in_ready) void'(inject_bytes.pop_front());
    inject_valid <= inject && inject_bytes.size() != 0;
    inject_data  <= inject_bytes.size() != 0 ? inject_bytes[0] : 8'h00;

    core_rst_previous  <= core_rst;
    usb_reset_previous <= usb_reset_seen;
    if (core_rst_previous && !core_rst) begin
      core_release_cycle = core_cycle;
      first_take_cycle   = -1;
    end
    if (usb_reset_previous && !usb_reset_seen) begin
      usb_release_cycle = core_cycle;
      first_take_cycle  = -1;
    end
    if (!core_rst && port_in_valid && port_in_ready && first_take_cycle < 0)
      first_take_cycle = core_cycle;
  end

  // register bus accesses of every kind, to show that a command was not executed
  int bus_accesses = 0;
  always @(posedge core_clk) if (bus_valid) bus_accesses++;

  // engine trace events
  logic trace_traffic = 1'b0;
  int   events_sent [4];
  always @(posedge core_clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (!event_valid[engine] || event_ready[engine] || 1'b1) begin
        event_valid[engine]      <= trace_traffic && $urandom_range(0, 7) == 0;
        trace_event[engine].code <= 4'($urandom_range(1, 13));
        trace_event[engine].qp   <= 4'($urandom);
        trace_event[engine].info <= 14'($urandom);
      end
    end
  end

  // build identity words that the ROM must return, zero without a content file
  logic [31:0] identity_expected [7];

  initial begin
    foreach (identity_expected[k]) identity_expected[k] = '0;
    if (IDENTITY_FILE != "") $readmemh(IDENTITY_FILE, identity_expected);
  end

  function automatic logic [31:0] identity_word(input int index);
    return identity_expected[index];
  endfunction

  // host side helpers
  typedef byte unsigned byte_queue_t [$];

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    $display("ERROR %t: %s", $realtime, message);
  endtask

  task automatic push_escaped(input byte unsigned value);
    if (value == 8'h7E || value == 8'h7D) begin
      chip.to_fpga.push_back(8'h7D);
      chip.to_fpga.push_back(value ^ 8'h20);
    end else begin
      chip.to_fpga.push_back(value);
    end
  endtask

  task automatic send(input byte unsigned frame [$]);
    chip.to_fpga.push_back(8'h7E);
    foreach (frame[i]) push_escaped(frame[i]);
  endtask

  // waits for one reply frame of the given length after the start code
  task automatic receive(input int length, output byte unsigned reply [$], input int wait_ns = 200000);
    realtime limit;
    logic    escape;
    reply  = {};
    escape = 1'b0;
    limit  = $realtime + wait_ns;
    while (chip.from_fpga.size() == 0 || chip.from_fpga[0] != 8'h7E) begin
      if (chip.from_fpga.size() > 0) begin
        fail($sformatf("byte %h before a start code", chip.from_fpga[0]));
        void'(chip.from_fpga.pop_front());
      end
      if ($realtime > limit) begin
        fail("no reply");
        return;
      end
      @(posedge usb_clk);
    end
    void'(chip.from_fpga.pop_front());
    while (reply.size() < length) begin
      if ($realtime > limit) begin
        fail($sformatf("reply cut short after %0d bytes", reply.size()));
        return;
      end
      if (chip.from_fpga.size() == 0) begin
        @(posedge usb_clk);
      end else if (chip.from_fpga[0] == 8'h7E) begin
        fail("start code inside a reply");
        return;
      end else if (escape) begin
        reply.push_back(chip.from_fpga.pop_front() ^ 8'h20);
        escape = 1'b0;
      end else if (chip.from_fpga[0] == 8'h7D) begin
        void'(chip.from_fpga.pop_front());
        escape = 1'b1;
      end else begin
        reply.push_back(chip.from_fpga.pop_front());
      end
    end
  endtask

  task automatic register_read(input byte unsigned tag, input logic [31:0] address,
                               output byte unsigned status, output logic [31:0] value);
    byte unsigned reply [$];
    send({8'h01, tag, address[31:24], address[23:16], address[15:8], address[7:0]});
    receive(6, reply);
    status = 8'hFF;
    value  = 'x;
    if (reply.size() != 6) return;
    if (reply[0] != tag) fail($sformatf("reply tag %h, expected %h", reply[0], tag));
    status = reply[1];
    value  = {reply[2], reply[3], reply[4], reply[5]};
  endtask

  task automatic register_write(input byte unsigned tag, input logic [31:0] address,
                                input logic [31:0] value, output byte unsigned status);
    byte unsigned reply [$];
    send({8'h02, tag, address[31:24], address[23:16], address[15:8], address[7:0],
          value[31:24], value[23:16], value[15:8], value[7:0]});
    receive(2, reply);
    status = 8'hFF;
    if (reply.size() != 2) return;
    if (reply[0] != tag) fail($sformatf("reply tag %h, expected %h", reply[0], tag));
    status = reply[1];
  endtask

  task automatic expect_read(input byte unsigned tag, input logic [31:0] address,
                             input logic [31:0] expected, input byte unsigned expected_status = 0);
    byte unsigned status;
    logic [31:0]  value;
    register_read(tag, address, status, value);
    if (status != expected_status)
      fail($sformatf("read %h status %0d, expected %0d", address, status, expected_status));
    else if (status == 0 && value !== expected)
      fail($sformatf("read %h gave %h, expected %h", address, value, expected));
  endtask

  task automatic expect_write(input byte unsigned tag, input logic [31:0] address,
                              input logic [31:0] value, input byte unsigned expected_status = 0);
    byte unsigned status;
    register_write(tag, address, value, status);
    if (status != expected_status)
      fail($sformatf("write %h status %0d, expected %0d", address, status, expected_status));
  endtask

  // Collects one reply frame: the bytes after its start code up to the next start code, or up
  // to a pause of 150 usb_clk cycles, which no reply of a single command contains.
  task automatic receive_frame(output byte unsigned reply [$], input int wait_ns = 200000);
    realtime limit;
    logic    escape;
    int      quiet;
    reply  = {};
    escape = 1'b0;
    limit  = $realtime + wait_ns;
    while (chip.from_fpga.size() == 0 || chip.from_fpga[0] != 8'h7E) begin
      if (chip.from_fpga.size() > 0) begin
        fail($sformatf("byte %h before a start code", chip.from_fpga[0]));
        void'(chip.from_fpga.pop_front());
      end
      if ($realtime > limit) begin
        fail("no reply");
        return;
      end
      @(posedge usb_clk);
    end
    void'(chip.from_fpga.pop_front());
    quiet = 0;
    while (quiet < 150) begin
      if (chip.from_fpga.size() == 0) begin
        quiet++;
        @(posedge usb_clk);
      end else if (chip.from_fpga[0] == 8'h7E) begin
        break;
      end else begin
        quiet = 0;
        if (escape) begin
          reply.push_back(chip.from_fpga.pop_front() ^ 8'h20);
          escape = 1'b0;
        end else if (chip.from_fpga[0] == 8'h7D) begin
          void'(chip.from_fpga.pop_front());
          escape = 1'b1;
        end else begin
          reply.push_back(chip.from_fpga.pop_front());
        end
      end
    end
  endtask

  function automatic string bytes_text(input byte unsigned values [$], input int most = 12);
    string text;
    text = values.size() == 0 ? "(none)" : "";
    foreach (values[i])
      if (i < most) text = {text, i == 0 ? "" : " ", $sformatf("%h", values[i])};
    if (values.size() > most) text = {text, $sformatf(" and %0d more", values.size() - most)};
    return text;
  endfunction

  task automatic expect_read_reply(input byte unsigned tag, input logic [31:0] expected,
                                   input string what);
    byte unsigned reply [$];
    receive_frame(reply);
    if (reply.size() != 6 || reply[0] != tag || reply[1] != 8'h00
        || {reply[2], reply[3], reply[4], reply[5]} !== expected)
      fail($sformatf("%s: reply %s, expected %h 00 %h", what, bytes_text(reply), tag, expected));
  endtask

  // A reply of only a tag and a status, the form of sync, write, load and every refusal.
  task automatic expect_short_reply(input byte unsigned tag, input byte unsigned status,
                                    input string what);
    byte unsigned reply [$];
    receive_frame(reply);
    if (reply.size() != 2 || reply[0] != tag || reply[1] != status)
      fail($sformatf("%s: reply %s, expected %h %h", what, bytes_text(reply), tag, status));
  endtask

  task automatic sync(input byte unsigned tag = 8'hA5);
    send({8'h05, tag});
    expect_short_reply(tag, 8'h00, "sync");
  endtask

  task automatic send_memory_read(input byte unsigned tag, input logic [31:0] address,
                                  input logic [15:0] count);
    send({8'h06, tag, address[31:24], address[23:16], address[15:8], address[7:0], count[15:8],
          count[7:0]});
  endtask

  // a memory read that must succeed with the bytes of host_byte()
  task automatic expect_memory_read(input byte unsigned tag, input logic [31:0] address,
                                    input int count, input string what);
    byte unsigned reply [$];
    int           requests;
    int           wrong;
    requests = read_seen.size();
    send_memory_read(tag, address, 16'(count));
    receive_frame(reply);
    if (read_seen.size() != requests + 1) begin
      fail($sformatf("%s: %0d host reads issued, expected 1", what, read_seen.size() - requests));
    end else begin
      host_req_t request;
      request = read_seen[requests];
      if (request.write || request.addr !== address || int'(request.len) != count)
        fail($sformatf({"%s: host read write %b address %h length %0d, ",
                        "expected a read at %h of %0d"}, what, request.write, request.addr,
                       request.len, address, count));
    end
    if (reply.size() < 2 || reply[0] != tag || reply[1] != 8'h00) begin
      fail($sformatf("%s: reply %s, expected %h 00 and data", what, bytes_text(reply, 4), tag));
      return;
    end
    if (reply.size() != count + 2) begin
      fail($sformatf("%s: %0d data bytes, expected %0d", what, reply.size() - 2, count));
      return;
    end
    wrong = 0;
    for (int i = 0; i < count; i++) begin
      if (reply[2 + i] != host_byte(address + 32'(i))) begin
        if (wrong == 0)
          fail($sformatf("%s: byte %0d is %h, expected %h", what, i, reply[2 + i],
                         host_byte(address + 32'(i))));
        wrong++;
      end
    end
    if (wrong > 1) fail($sformatf("%s: %0d bytes wrong in all", what, wrong));
  endtask

  task automatic release_resets;
    #100 usb_rst_raw = 1'b0;
    #37 core_rst_raw = 1'b0;
    repeat (10) @(posedge core_clk);
  endtask

  `include "tb_hostport_tests.svh"

  initial begin
    event_valid = '0;
    release_resets();
    run_tests();
    if (chip.errors != 0) fail($sformatf("%0d chip protocol errors", chip.errors));
    if (errors == 0) $display("PASS");
    else $fatal(1, "FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL time limit");
  end

endmodule
