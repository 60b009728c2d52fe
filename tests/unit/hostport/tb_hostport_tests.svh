// Directed tests of tb_hostport, run in order

task automatic test_registers;
  byte unsigned status;
  logic [31:0]  value;

  // identity and scratch, with start and escape codes in tag and data
  expect_read(8'h11, 32'h0000_0000, 32'h5244_4D41);
  expect_read(8'h12, 32'h0000_0004, 32'h0000_0005);
  expect_write(8'h7E, 32'h0000_0008, 32'h7E7D_207E);
  expect_read(8'h7D, 32'h0000_0008, 32'h7E7D_207E);

  // unmapped addresses and a slave error
  expect_read(8'h13, 32'h0030_0000, 32'h0, 8'h01);
  expect_read(8'h14, 32'h0000_0FFC, 32'h0, 8'h01);
  expect_write(8'h15, 32'h0001_4000, 32'h1, 8'h01);
  expect_read(8'h16, 32'h0001_0FFC, 32'h0, 8'h01);

  // every port, packetizer and engine window reaches its own slave
  for (int unit = 0; unit < 4; unit++) begin
    expect_write(8'h20, 32'h0001_0010 + 32'h1000 * unit, 32'hA000_0000 + unit);
    expect_write(8'h21, 32'h0001_0810 + 32'h1000 * unit, 32'hB000_0000 + unit);
    if (unit < 3) expect_write(8'h22, 32'h0010_0010 + 32'h1_0000 * unit, 32'hC000_0000 + unit);
  end
  for (int unit = 0; unit < 4; unit++) begin
    if (slave_memory[unit][4] !== 32'hA000_0000 + unit) fail($sformatf("parser %0d not written", unit));
    if (slave_memory[4 + unit][12'h810 >> 2] !== 32'hB000_0000 + unit)
      fail($sformatf("packetizer %0d not written", unit));
    expect_read(8'h23, 32'h0001_0010 + 32'h1000 * unit, 32'hA000_0000 + unit);
  end
  expect_read(8'h24, 32'h0012_0010, 32'hC000_0002);

  // a slave that never answers times out
  expect_read(8'h25, 32'h0013_0000, 32'h0, 8'h01);
  expect_read(8'h26, 32'h0000_0008, 32'h7E7D_207E);

  // cycle counter: a read of CYCLE_LO latches the high bits
  register_read(8'h27, 32'h0000_000C, status, value);
  if (status != 0 || value == 0) fail("CYCLE_LO not counting");
  expect_read(8'h28, 32'h0000_0010, 32'h0);

  // crossbar status and counters
  expect_read(8'h29, 32'h0000_0200, {7'h0, 9'd300, 7'h0, 9'd37});
  expect_read(8'h2A, 32'h0000_0204, 32'h1234_5678);
  fork
    expect_write(8'h2B, 32'h0000_0204, 32'h0);
    begin
      @(posedge failed_clear);
    end
  join

  // bridge settings reach the outputs only on apply
  if (bridge_split !== {2'd2, 2'd2} || bridge_seed !== {16'd1, 16'd1})
    fail("bridge reset values");
  expect_write(8'h30, 32'h0000_0100, 32'h1);
  expect_write(8'h31, 32'h0000_0104, 32'd1234);
  expect_write(8'h32, 32'h0000_0108, 32'h1);
  expect_write(8'h33, 32'h0000_010C, 32'h0);
  expect_write(8'h34, 32'h0000_011C, 32'hBEEF);
  expect_read(8'h35, 32'h0000_010C, 32'h1);
  if (bridge_split[0] !== 2'd2) fail("bridge setting moved before apply");
  value[0] = bridge_apply_toggle;
  expect_write(8'h36, 32'h0000_0120, 32'h0);
  if (bridge_apply_toggle === value[0]) fail("apply did not toggle");
  if (bridge_split[0] !== 2'd1 || bridge_latency[0] !== 16'd1234 || bridge_order[0] !== 1'b1
      || bridge_seed[0] !== 16'd1 || bridge_seed[1] !== 16'hBEEF || bridge_split[1] !== 2'd2)
    fail("bridge settings after apply");
endtask

task automatic test_load;
  byte unsigned data [$];
  byte unsigned frame [$];
  byte unsigned reply [$];
  int           first;

  first = load_seen.size();
  for (int i = 0; i < 64; i++) data.push_back((i % 5 == 0) ? 8'h7E : (i % 7 == 0) ? 8'h7D : 8'(i * 3));
  frame = {8'h03, 8'h40, 8'h00, 8'h00, 8'h12, 8'h00, 8'h00, 8'd64};
  frame = {frame, data};
  send(frame);
  receive(2, reply);
  if (reply.size() == 2 && (reply[0] != 8'h40 || reply[1] != 8'h00)) fail("load reply");
  if (load_seen.size() - first != 8) begin
    fail($sformatf("load gave %0d writes", load_seen.size() - first));
  end else begin
    for (int beat = 0; beat < 8; beat++) begin
      host_req_t request;
      request = load_seen[first + beat];
      if (request.addr !== 32'h1200 + 8 * beat || !request.write || request.len != 10'd8
          || request.wbe !== 8'hFF)
        fail($sformatf("load beat %0d: address %h", beat, request.addr));
      for (int lane = 0; lane < 8; lane++)
        if (request.wdata[8 * lane +: 8] !== data[8 * beat + lane])
          fail($sformatf("load beat %0d lane %0d", beat, lane));
    end
  end

  // malformed commands, with their trailing bytes discarded
  send({8'h03, 8'h41, 8'h00, 8'h00, 8'h12, 8'h00, 8'h00, 8'd12, 8'h01, 8'h02, 8'h03});
  receive(2, reply);
  if (reply.size() == 2 && (reply[0] != 8'h41 || reply[1] != 8'h02)) fail("short load not malformed");
  send({8'h03, 8'h42, 8'h00, 8'h00, 8'h12, 8'h04, 8'h00, 8'd8, 8'h7E, 8'h7E});
  receive(2, reply);
  if (reply.size() == 2 && (reply[0] != 8'h42 || reply[1] != 8'h02)) fail("unaligned load not malformed");
  send({8'h09, 8'h43, 8'h01, 8'h02});
  receive(2, reply);
  if (reply.size() == 2 && (reply[0] != 8'h43 || reply[1] != 8'h02)) fail("bad opcode not malformed");
  send({8'h04, 8'h44, 8'h00, 8'h00, 8'h00, 8'h00});
  receive(2, reply);
  if (reply.size() == 2 && (reply[0] != 8'h44 || reply[1] != 8'h02)) fail("empty trace not malformed");
  if (load_seen.size() - first != 8) fail("a malformed load wrote");

  // a frame cut short by a new start code gets no reply
  send({8'h01, 8'h45, 8'h00});
  expect_read(8'h46, 32'h0000_0004, 32'h5);
endtask

task automatic test_trace;
  byte unsigned status;
  logic [31:0]  value;
  byte unsigned reply [$];
  logic [71:0]  entry [4];
  int           kept;
  int           first;

  // trigger on code 5 from engine 2, keep 16 entries before it
  expect_write(8'h50, 32'h0020_0004, 32'h5 | (32'h2 << 4) | (32'h1 << 12) | (32'h1 << 13));
  expect_write(8'h51, 32'h0020_0008, 32'd16);
  expect_write(8'h52, 32'h0020_0000, 32'h1);

  // readout is refused while the capture runs, and the refused trace command carries no entries
  send({8'h04, 8'h5A, 8'h00, 8'h00, 8'h00, 8'd2});
  receive(2, reply);
  if (reply.size() == 2 && (reply[0] != 8'h5A || reply[1] != 8'h01))
    fail($sformatf("trace command during capture replied status %h", reply[1]));
  repeat (200) @(posedge usb_clk);
  if (chip.from_fpga.size() != 0)
    fail($sformatf("%0d bytes after the refused trace command", chip.from_fpga.size()));
  chip.from_fpga.delete();
  expect_read(8'h5B, 32'h0020_0014, 32'h0, 8'h01);

  trace_traffic = 1'b1;
  do begin
    register_read(8'h53, 32'h0020_000C, status, value);
  end while (status == 0 && !value[2]);
  trace_traffic = 1'b0;

  // Up to 16 entries are kept before the trigger, fewer when it comes early, and 4,080 from it.
  kept = int'(value[15:3]) - 4080;
  if (value[1:0] != 2'b11 || kept < 0 || kept > 16) begin
    fail($sformatf("trace status %h", value));
    kept = 16;
  end
  first = (kept >= 2) ? kept - 2 : 0;

  // readout by the trace command and by register reads must agree
  send({8'h04, 8'h54, 8'h00, 8'(first), 8'h00, 8'd4});
  receive(2 + 36, reply);
  if (reply.size() == 38) begin
    if (reply[0] != 8'h54 || reply[1] != 8'h00) fail("trace reply header");
    for (int k = 0; k < 4; k++)
      for (int b = 0; b < 9; b++) entry[k][71 - 8 * b -: 8] = reply[2 + 9 * k + b];
    if (entry[kept - first][21:18] != 4'd5 || entry[kept - first][23:22] != 2'd2)
      fail($sformatf("entry %0d is not the trigger: %h", kept, entry[kept - first]));
    for (int k = 0; k < 3; k++)
      if (entry[k + 1][71:24] < entry[k][71:24]) fail("cycle stamps out of order");
  end
  expect_write(8'h55, 32'h0020_0010, first + 1);
  expect_read(8'h56, 32'h0020_0014, entry[1][31:0]);
  expect_read(8'h57, 32'h0020_0018, entry[1][63:32]);
  expect_read(8'h58, 32'h0020_001C, {24'h0, entry[1][71:64]});
  expect_read(8'h59, 32'h0020_0010, first + 2);
endtask

task automatic test_usb_reset;
  byte unsigned reply [$];

  // reset in the middle of a long reply
  send({8'h04, 8'h60, 8'h00, 8'h00, 8'h02, 8'h00});
  wait (chip.from_fpga.size() > 40);
  usb_rst_raw = 1'b1;
  repeat (20) @(posedge core_clk);
  usb_rst_raw = 1'b0;
  // a partial command, then a full one sent as the reset ends
  chip.to_fpga.push_back(8'h01);
  chip.to_fpga.push_back(8'h61);
  send({8'h01, 8'h62, 8'h00, 8'h00, 8'h00, 8'h08});
  repeat (30) @(posedge core_clk);
  // The old reply stops at the reset, so its front part is dropped once the short refusal has
  // had time to arrive whole.
  repeat (200) @(posedge usb_clk);
  while (chip.from_fpga.size() > 0 && !(chip.from_fpga[0] == 8'h7E && chip.from_fpga.size() > 1
         && chip.from_fpga[1] == 8'h62))
    void'(chip.from_fpga.pop_front());
  expect_short_reply(8'h62, 8'h03, "first command after the usb reset");
  repeat (200) @(posedge usb_clk);
  if (chip.from_fpga.size() != 0) fail("bytes after the reply that followed the usb reset");
  sync(8'h65);
  expect_read(8'h66, 32'h0000_0008, 32'h7E7D_207E);

  // reset while a command waits on a silent slave
  send({8'h01, 8'h63, 8'h00, 8'h13, 8'h00, 8'h00});
  repeat (60) @(posedge core_clk);
  usb_rst_raw = 1'b1;
  repeat (20) @(posedge core_clk);
  usb_rst_raw = 1'b0;
  sync(8'h67);
  expect_read(8'h64, 32'h0000_0004, 32'h5);
  repeat (400) @(posedge core_clk);
  if (chip.from_fpga.size() != 0) fail("reply for a command from before the usb reset");
endtask

task automatic test_core_reset;
  byte unsigned frame [$];
  int           first;

  // core reset during a load: the load stops and registers return to their reset values
  first = load_seen.size();
  frame = {8'h03, 8'h70, 8'h00, 8'h00, 8'h20, 8'h00, 8'h04, 8'h00};
  for (int i = 0; i < 1024; i++) frame.push_back(8'(i));
  send(frame);
  wait (load_seen.size() > first + 4);
  core_rst_raw = 1'b1;
  repeat (20) @(posedge usb_clk);
  core_rst_raw = 1'b0;
  repeat (30) @(posedge core_clk);
  chip.to_fpga.delete();
  repeat (30) @(posedge core_clk);
  chip.from_fpga.delete();
  first = load_seen.size();
  sync(8'h73);
  expect_read(8'h71, 32'h0000_0008, 32'h0);
  expect_read(8'h72, 32'h0000_0100, 32'h2);
  if (load_seen.size() != first) fail("load went on after the core reset");
endtask

task automatic expect_bus_cycles(input int low, input int high, input string what);
  if (bus_cycles < low || bus_cycles > high)
    fail($sformatf("%s took %0d cycles on the bus, expected %0d to %0d", what, bus_cycles, low,
                   high));
endtask

// Parser 1 is slowed past the bus timeout, parser 2 stands by.
task automatic test_late_answer;
  localparam logic [31:0] SLOW  = 32'h0001_1000;
  localparam logic [31:0] OTHER = 32'h0001_2000;
  int     valids;
  longint late_cycle;

  slave_memory[1][8]  = 32'hA000_0020;
  slave_memory[1][9]  = 32'hA000_0024;
  slave_memory[1][10] = 32'h0;
  slave_memory[2][9]  = 32'hB000_0024;

  // slow but within the timeout
  slave_delay[1] = 480;
  expect_read(8'h80, SLOW + 32'h24, 32'hA000_0024);
  expect_bus_cycles(480, 511, "an answer after 480 cycles");
  slave_delay[1] = -1;

  // the late answer comes while the next access to the unit waits, and is discarded
  slave_hold[1] = 1'b1;
  expect_read(8'h81, SLOW + 32'h20, 32'h0, 8'h01);
  expect_bus_cycles(512, 518, "a timed-out read");
  valids = slave_valids[1];
  late_cycle = 0;
  fork
    expect_read(8'h82, SLOW + 32'h24, 32'hA000_0024);
    begin
      @(posedge core_clk iff bus_valid);
      repeat (100) @(posedge core_clk);
      if (slave_valids[1] != valids) fail("an access was sent before the late answer came");
      slave_hold[1] = 1'b0;
      @(posedge core_clk iff g_slave[1].ready_out);
      late_cycle = core_cycle;
    end
  join
  if (slave_valids[1] != valids + 1)
    fail($sformatf("the waiting access reached the slave %0d times", slave_valids[1] - valids));
  else if (slave_valid_cycle[1] < late_cycle)
    fail("the waiting access was sent before the late answer");
  expect_bus_cycles(100, 511, "an access that waited for a late answer");

  // the late answer never comes, so the next accesses to the unit fail unsent, and other units
  // work as usual
  slave_hold[1] = 1'b1;
  expect_read(8'h83, SLOW + 32'h20, 32'h0, 8'h01);
  valids = slave_valids[1];
  expect_read(8'h84, SLOW + 32'h24, 32'h0, 8'h01);
  expect_bus_cycles(512, 518, "a read of a unit that owes an answer");
  expect_write(8'h85, SLOW + 32'h28, 32'hDEAD_0028, 8'h01);
  expect_bus_cycles(512, 518, "a write to a unit that owes an answer");
  if (slave_valids[1] != valids)
    fail($sformatf("%0d accesses sent to a unit that owes an answer", slave_valids[1] - valids));
  expect_read(8'h86, OTHER + 32'h24, 32'hB000_0024);
  expect_bus_cycles(1, 12, "a read of another unit");
  expect_read(8'h87, 32'h0000_0000, 32'h5244_4D41);
  slave_hold[1] = 1'b0;
  repeat (10) @(posedge core_clk);
  expect_read(8'h88, SLOW + 32'h24, 32'hA000_0024);
  if (slave_valids[1] != valids + 1) fail("the unit did not get exactly one access after its answer");
  if (slave_memory[1][10] !== 32'h0) fail("a write that was never sent took effect");

  // a late answer during an access to another unit does not complete it
  slave_hold[1] = 1'b1;
  expect_read(8'h89, SLOW + 32'h20, 32'h0, 8'h01);
  slave_delay[2] = 60;
  fork
    expect_read(8'h8A, OTHER + 32'h24, 32'hB000_0024);
    begin
      @(posedge core_clk iff bus_valid);
      repeat (20) @(posedge core_clk);
      slave_hold[1] = 1'b0;
    end
  join
  expect_bus_cycles(60, 70, "a read of another unit across a late answer");
  slave_delay[2] = -1;
  expect_read(8'h8B, SLOW + 32'h24, 32'hA000_0024);

  // a write that timed out takes effect when the unit answers late, as a read back shows
  slave_hold[1] = 1'b1;
  expect_write(8'h8C, SLOW + 32'h2C, 32'h5A5A_002C, 8'h01);
  slave_hold[1] = 1'b0;
  expect_read(8'h8D, SLOW + 32'h2C, 32'h5A5A_002C);
endtask

// Nothing a command could do may have happened since the counts were taken.
task automatic expect_nothing_done(input int accesses, input int loads, input int reads,
                                   input string what);
  if (bus_accesses != accesses)
    fail($sformatf("%s: %0d register accesses", what, bus_accesses - accesses));
  if (load_seen.size() != loads)
    fail($sformatf("%s: %0d load beats", what, load_seen.size() - loads));
  if (read_seen.size() != reads)
    fail($sformatf("%s: %0d host reads", what, read_seen.size() - reads));
endtask

// The port starts not synchronized, refuses every opcode with 0x03 and executes nothing.
task automatic test_sync_power_on;
  byte unsigned frame [$];
  byte unsigned unknown [5] = '{8'h00, 8'h07, 8'h09, 8'h7E, 8'hFF};
  int           accesses;
  int           loads;
  int           reads;

  accesses = bus_accesses;
  loads    = load_seen.size();
  reads    = read_seen.size();

  send({8'h01, 8'h90, 8'h00, 8'h00, 8'h00, 8'h08});
  expect_short_reply(8'h90, 8'h03, "read before sync");
  send({8'h02, 8'h91, 8'h00, 8'h00, 8'h00, 8'h08, 8'h12, 8'h34, 8'h56, 8'h78});
  expect_short_reply(8'h91, 8'h03, "write before sync");
  frame = {8'h03, 8'h92, 8'h00, 8'h00, 8'h30, 8'h00, 8'h00, 8'd64};
  for (int i = 0; i < 64; i++) frame.push_back(8'(i));
  send(frame);
  expect_short_reply(8'h92, 8'h03, "load before sync");
  send({8'h04, 8'h93, 8'h00, 8'h05, 8'h00, 8'h01});
  expect_short_reply(8'h93, 8'h03, "trace before sync");
  send_memory_read(8'h94, 32'h0000_1000, 16'd64);
  expect_short_reply(8'h94, 8'h03, "memory read before sync");
  foreach (unknown[i]) begin
    send({unknown[i], 8'(8'h95 + i), 8'h01, 8'h02, 8'h03});
    expect_short_reply(8'(8'h95 + i), 8'h03,
                       $sformatf("unknown opcode %h before sync", unknown[i]));
  end

  // The refusal leaves once the opcode and tag are in, before the rest of the frame is sent,
  // and the rest is then discarded.
  chip.to_fpga.push_back(8'h7E);
  chip.to_fpga.push_back(8'h03);
  chip.to_fpga.push_back(8'h9A);
  expect_short_reply(8'h9A, 8'h03, "load refused after its opcode and tag");
  frame = {8'h00, 8'h00, 8'h30, 8'h00, 8'h00, 8'd64};
  for (int i = 0; i < 64; i++) frame.push_back(8'(8'h03 + i));
  foreach (frame[i]) push_escaped(frame[i]);
  repeat (300) @(posedge usb_clk);
  if (chip.from_fpga.size() != 0)
    fail($sformatf("%0d bytes sent for the rest of a refused load", chip.from_fpga.size()));
  expect_nothing_done(accesses, loads, reads, "commands before sync");

  // sync, and a second sync that changes nothing
  sync(8'hA0);
  sync(8'hA1);
  expect_read(8'hA2, 32'h0000_0008, 32'h0);
  expect_read(8'hA3, 32'h0020_0010, 32'h0);
  expect_nothing_done(accesses + 2, loads, reads, "commands before sync");
endtask

task automatic test_memory_read;
  int          splits [3] = '{64, 128, 256};
  beat_order_t orders [3] = '{IN_ORDER, CHUNKS_SHUFFLED, BEATS_SHUFFLED};
  logic [31:0] block;
  int          offset;
  int          count;
  byte unsigned tag;

  read_outcome = READ_OK;
  tag = 8'hB0;
  foreach (splits[s]) begin
    foreach (orders[o]) begin
      read_split = splits[s];
      read_order = orders[o];
      block = 32'h0040_0000 + 32'h1_0000 * s + 32'h1000 * o;
      expect_memory_read(tag++, block, 512,
                         $sformatf("512 bytes, channel A, split %0d, order %0d", splits[s], o));
      expect_memory_read(tag++, block + 32'h200, 512,
                         $sformatf("512 bytes, channel B, split %0d, order %0d", splits[s], o));
      expect_memory_read(tag++, block + 32'h1F8, 8,
                         $sformatf("last 8 bytes of a block, split %0d", splits[s]));
      offset = 8 * $urandom_range(0, 62);
      count  = 8 * $urandom_range(1, (512 - offset) / 8);
      expect_memory_read(tag++, block + 32'h400 + 32'(offset), count,
                         $sformatf("%0d bytes at offset %0d, split %0d, order %0d", count,
                                   offset, splits[s], o));
    end
  end

  // start and escape codes in the tag, and a last beat that comes late
  read_split   = 64;
  read_order   = CHUNKS_SHUFFLED;
  beat_gap_max = 60;
  expect_memory_read(8'h7E, 32'h0050_0000, 512, "tag 7E, slow completion");
  expect_memory_read(8'h7D, 32'h0050_0208, 504, "tag 7D, slow completion");
  beat_gap_max = 3;
  read_order   = IN_ORDER;
endtask

// Any beat other than CPL_OK makes the reply 0x04 with no data, and the next read works.
task automatic test_memory_read_failed;
  read_outcome_t outcomes [4] = '{READ_FAILED, READ_ERROR, READ_FAILED_LATE, READ_ERROR_MIDDLE};
  string         names [4] = '{"failed beat", "error beat", "failed beat after good beats",
                               "error beat in the middle"};
  int            reads;

  foreach (outcomes[k]) begin
    read_split   = 64;
    read_order   = k == 3 ? BEATS_SHUFFLED : IN_ORDER;
    read_outcome = outcomes[k];
    reads = read_seen.size();
    send_memory_read(8'(8'hC0 + 2 * k), 32'h0060_0000 + 32'h200 * k, 16'd256);
    expect_short_reply(8'(8'hC0 + 2 * k), 8'h04, names[k]);
    if (read_seen.size() != reads + 1)
      fail($sformatf("%s: %0d host reads issued", names[k], read_seen.size() - reads));
    read_outcome = READ_OK;
    expect_memory_read(8'(8'hC1 + 2 * k), 32'h0060_0000 + 32'h200 * k, 256,
                       {"memory read after a ", names[k]});
  end
  read_order = IN_ORDER;
endtask

// Outside the limits: 0x02, nothing issued, rest of the frame discarded.
task automatic test_memory_read_limits;
  logic [31:0] addresses [10] = '{32'h0070_0004, 32'h0070_0001, 32'h0070_0000, 32'h0070_0000,
                                  32'h0070_0000, 32'h0070_0000, 32'h0070_0000, 32'h0070_01F8,
                                  32'h0070_0008, 32'h0070_0100};
  logic [15:0] counts [10] = '{16'd8, 16'd8, 16'd0, 16'd520, 16'd12, 16'd7, 16'hFFF8, 16'd16,
                               16'd512, 16'd264};
  string       names [10] = '{"address 4 bytes off", "address 1 byte off", "count 0",
                              "count 520", "count 12", "count 7", "count 65528",
                              "16 bytes crossing 512", "512 bytes crossing 512",
                              "264 bytes crossing 512"};
  int          accesses;
  int          reads;

  foreach (addresses[k]) begin
    accesses = bus_accesses;
    reads    = read_seen.size();
    send_memory_read(8'(8'hD0 + k), addresses[k], counts[k]);
    chip.to_fpga.push_back(8'h06);
    chip.to_fpga.push_back(8'h01);
    chip.to_fpga.push_back(8'h02);
    expect_short_reply(8'(8'hD0 + k), 8'h02, names[k]);
    expect_nothing_done(accesses, load_seen.size(), reads, names[k]);
  end

  // the largest reads that stay in one block
  expect_memory_read(8'hDA, 32'h0070_0100, 256, "256 bytes ending at a block end");
  expect_memory_read(8'hDB, 32'h0070_0200, 512, "512 bytes of one block");
endtask

task automatic wait_injected(input string what);
  for (int cycle = 0; cycle < 20000 && inject_bytes.size() != 0; cycle++) @(posedge core_clk);
  if (inject_bytes.size() != 0)
    fail($sformatf("%0d bytes not taken after the %s", inject_bytes.size(), what));
  inject_bytes = {};
  @(posedge core_clk);
  inject = 1'b0;
endtask

// A frame presented in the first cycle after a core reset, straight into the port.
task automatic inject_after_core_reset(input byte unsigned frame [$]);
  chip.to_fpga.delete();
  inject_bytes = {};
  foreach (frame[i]) inject_bytes.push_back(frame[i]);
  inject_after_usb = 1'b0;
  core_rst_raw = 1'b1;
  wait (core_rst);
  inject = 1'b1;
  repeat (20) @(posedge usb_clk);
  core_rst_raw = 1'b0;
  wait_injected("core reset");
  if (first_take_cycle - core_release_cycle != 0)
    $display("first byte after the core reset taken %0d cycles after the release",
             first_take_cycle - core_release_cycle);
endtask

task automatic inject_after_usb_reset(input byte unsigned frame [$]);
  chip.to_fpga.delete();
  inject_bytes = {};
  foreach (frame[i]) inject_bytes.push_back(frame[i]);
  inject_after_usb = 1'b1;
  usb_rst_raw = 1'b1;
  wait (usb_reset_seen);
  inject = 1'b1;
  repeat (20) @(posedge core_clk);
  usb_rst_raw = 1'b0;
  wait_injected("usb reset");
  inject_after_usb = 1'b0;
  if (first_take_cycle - usb_release_cycle != 0)
    $display("first byte after the usb reset taken %0d cycles after the release",
             first_take_cycle - usb_release_cycle);
endtask

function automatic byte_queue_t framed(input byte unsigned fields [$]);
  byte_queue_t out;
  out = {8'h7E};
  foreach (fields[i]) begin
    if (fields[i] == 8'h7E || fields[i] == 8'h7D) out = {out, 8'h7D, fields[i] ^ 8'h20};
    else out.push_back(fields[i]);
  end
  return out;
endfunction

task automatic test_first_cycle_after_core_reset;
  byte unsigned load [$];
  int           loads;
  int           reads;

  // a write is refused and not executed
  inject_after_core_reset(framed({8'h02, 8'hE0, 8'h00, 8'h00, 8'h00, 8'h08,
                                  8'h12, 8'h34, 8'h56, 8'h78}));
  expect_short_reply(8'hE0, 8'h03, "write in the first cycle after a core reset");
  sync(8'hE1);
  expect_read(8'hE2, 32'h0000_0008, 32'h0);

  // a sync is taken, so the write behind it runs
  inject_after_core_reset({framed({8'h05, 8'hE3}),
                           framed({8'h02, 8'hE4, 8'h00, 8'h00, 8'h00, 8'h08,
                                   8'hC0, 8'hFF, 8'hEE, 8'h11})});
  expect_short_reply(8'hE3, 8'h00, "sync in the first cycle after a core reset");
  expect_short_reply(8'hE4, 8'h00, "write behind that sync");
  expect_read(8'hE5, 32'h0000_0008, 32'hC0FF_EE11);

  // a load and a memory read are refused with nothing issued
  loads = load_seen.size();
  reads = read_seen.size();
  load = {8'h03, 8'hE6, 8'h00, 8'h00, 8'h40, 8'h00, 8'h00, 8'd16};
  for (int i = 0; i < 16; i++) load.push_back(8'(i));
  inject_after_core_reset(framed(load));
  expect_short_reply(8'hE6, 8'h03, "load in the first cycle after a core reset");
  inject_after_core_reset(framed({8'h06, 8'hE7, 8'h00, 8'h00, 8'h40, 8'h00, 8'h00, 8'd64}));
  expect_short_reply(8'hE7, 8'h03, "memory read in the first cycle after a core reset");
  if (load_seen.size() != loads || read_seen.size() != reads)
    fail("a refused command after a core reset issued host requests");
  sync(8'hE8);
endtask

task automatic test_first_cycle_after_usb_reset;
  int reads;

  expect_write(8'hF0, 32'h0000_0008, 32'h0BAD_F00D);

  // a write is refused and not executed
  inject_after_usb_reset(framed({8'h02, 8'hF1, 8'h00, 8'h00, 8'h00, 8'h08,
                                 8'h12, 8'h34, 8'h56, 8'h78}));
  expect_short_reply(8'hF1, 8'h03, "write in the first cycle after a usb reset");
  sync(8'hF2);
  expect_read(8'hF3, 32'h0000_0008, 32'h0BAD_F00D);

  // a sync is taken
  inject_after_usb_reset({framed({8'h05, 8'hF4}),
                          framed({8'h01, 8'hF5, 8'h00, 8'h00, 8'h00, 8'h00})});
  expect_short_reply(8'hF4, 8'h00, "sync in the first cycle after a usb reset");
  expect_read_reply(8'hF5, 32'h5244_4D41, "read behind that sync");

  // a memory read is refused
  reads = read_seen.size();
  inject_after_usb_reset(framed({8'h06, 8'hF6, 8'h00, 8'h00, 8'h40, 8'h00, 8'h00, 8'd64}));
  expect_short_reply(8'hF6, 8'h03, "memory read in the first cycle after a usb reset");
  if (read_seen.size() != reads) fail("a refused memory read after a usb reset was issued");
  sync(8'hF7);
endtask

// The open read gets no reply, and its beats still come after the usb_clk reset, which leaves
// the crossbar running. The port may wait for them before it takes the next command, but it may
// not reuse tag 0x100 before the old read's last beat, and the next read must return its own
// bytes.
task automatic test_memory_read_meets_usb_reset;
  int reads;

  read_split = 64;
  read_order = IN_ORDER;
  hold_completions = 1'b1;
  reads = read_seen.size();
  send_memory_read(8'h40, 32'h0080_0000, 16'd256);
  wait (read_seen.size() == reads + 1);
  repeat (10) @(posedge core_clk);
  check_reply_after_last = 1'b0;
  usb_rst_raw = 1'b1;
  repeat (20) @(posedge core_clk);
  usb_rst_raw = 1'b0;
  repeat (30) @(posedge core_clk);
  fork
    begin
      send({8'h01, 8'h41, 8'h00, 8'h00, 8'h00, 8'h00});
      expect_short_reply(8'h41, 8'h03, "read after a usb reset during a memory read");
      if (read_seen.size() != reads + 1) fail("a host read was issued for a refused command");
      sync(8'h42);
      expect_memory_read(8'h43, 32'h0080_1000, 128, "memory read after a usb reset cut one");
    end
    begin
      repeat (3000) @(posedge core_clk);
      hold_completions = 1'b0;
    end
  join
  check_reply_after_last = 1'b1;
  repeat (300) @(posedge usb_clk);
  if (chip.from_fpga.size() != 0) fail("bytes after the memory read that followed a usb reset");
endtask

task automatic test_memory_read_meets_core_reset;
  int reads;

  hold_completions = 1'b1;
  reads = read_seen.size();
  send_memory_read(8'h48, 32'h0080_2000, 16'd256);
  wait (read_seen.size() == reads + 1);
  repeat (10) @(posedge core_clk);
  core_rst_raw = 1'b1;
  repeat (20) @(posedge usb_clk);
  core_rst_raw = 1'b0;
  hold_completions = 1'b0;
  repeat (30) @(posedge core_clk);
  send({8'h01, 8'h49, 8'h00, 8'h00, 8'h00, 8'h00});
  expect_short_reply(8'h49, 8'h03, "read after a core reset during a memory read");
  sync(8'h4A);
  expect_memory_read(8'h4B, 32'h0080_3000, 64, "memory read after a core reset cut one");
endtask

// VERSION, the build identity words and CLOCK_STATUS
task automatic test_identity;
  logic [3:0] present [5] = '{4'hF, 4'hF, 4'h0, 4'h5, 4'hA};
  logic       locked  [5] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
  byte unsigned status;

  expect_read(8'h30, 32'h0000_0004, 32'h0000_0005);
  for (int k = 0; k < 7; k++)
    expect_read(8'(8'h31 + k), 32'h0000_0040 + 32'(4 * k), identity_word(k));

  // read-only: writes leave them as they were
  register_write(8'h38, 32'h0000_0040, 32'hFFFF_FFFF, status);
  register_write(8'h39, 32'h0000_0058, 32'hFFFF_FFFF, status);
  register_write(8'h3A, 32'h0000_0014, 32'hFFFF_FFFF, status);
  expect_read(8'h3B, 32'h0000_0040, identity_word(0));
  expect_read(8'h3C, 32'h0000_0058, identity_word(6));

  foreach (present[k]) begin
    clock_present = present[k];
    clock_locked  = locked[k];
    repeat (10) @(posedge core_clk);
    expect_read(8'(8'h3D + k), 32'h0000_0014, {24'h0, present[k], 3'b000, locked[k]});
  end
  clock_present = 4'hF;
  clock_locked  = 1'b1;
endtask

task automatic run_tests;
  test_sync_power_on();
  $display("sync after power-on done at %t", $realtime);

  // The build with a ROM content file runs the register checks alone.
  if (IDENTITY_FILE != "") begin
    if (!identity_expected[5][0]) fail("the content file does not set BUILD_FLAGS[0]");
    test_identity();
    $display("identity from %s done at %t", IDENTITY_FILE, $realtime);
    return;
  end

  test_registers();
  $display("registers done at %t", $realtime);
  test_late_answer();
  $display("late answers done at %t", $realtime);
  test_load();
  $display("loads done at %t", $realtime);
  test_trace();
  $display("trace done at %t", $realtime);
  test_usb_reset();
  $display("usb reset done at %t", $realtime);
  test_core_reset();
  $display("core reset done at %t", $realtime);
  test_memory_read();
  $display("memory reads done at %t", $realtime);
  test_memory_read_failed();
  $display("failed memory reads done at %t", $realtime);
  test_memory_read_limits();
  $display("memory read limits done at %t", $realtime);
  test_first_cycle_after_core_reset();
  $display("first cycle after core reset done at %t", $realtime);
  test_first_cycle_after_usb_reset();
  $display("first cycle after usb reset done at %t", $realtime);
  test_memory_read_meets_usb_reset();
  $display("memory read across a usb reset done at %t", $realtime);
  test_memory_read_meets_core_reset();
  $display("memory read across a core reset done at %t", $realtime);
  test_identity();
  $display("identity and clock status done at %t", $realtime);
  test_queued_commands();
  $display("queued commands done at %t", $realtime);
endtask

// The PC queues more commands than the port can buffer and reads every reply byte at once, so
// RXF# stays low until the last command byte is taken and TXE# never rises.
task automatic test_queued_commands;
  localparam int COMMANDS = 600;
  byte unsigned reply [$];
  realtime      start;
  int           answered;

  chip.stall_percent = 0;
  start = $realtime;
  for (int n = 0; n < COMMANDS; n++) send({8'h01, 8'(n), 8'h00, 8'h00, 8'h00, 8'h00});
  answered = 0;
  for (int n = 0; n < COMMANDS; n++) begin
    receive_frame(reply, n == 0 ? 2000000 : 200000);
    if (reply.size() != 6 || reply[0] != 8'(n) || reply[1] != 8'h00
        || {reply[2], reply[3], reply[4], reply[5]} !== 32'h5244_4D41) begin
      fail($sformatf("queued command %0d of %0d: reply %s, %0d command bytes still in the chip",
                     n, COMMANDS, bytes_text(reply), chip.to_fpga.size()));
      break;
    end
    answered++;
  end
  $display("queued commands: %0d of %0d answered in %0.1f us", answered, COMMANDS,
           ($realtime - start) / 1000.0);
  chip.stall_percent = 20;
endtask
