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
          || request.wbe !== 8'hFF || request.tag !== HOST_PORT_TAG)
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
  // the old reply stops at the reset; drop its front part
  while (chip.from_fpga.size() > 0 && !(chip.from_fpga[0] == 8'h7E && chip.from_fpga.size() > 1
         && chip.from_fpga[1] == 8'h62))
    void'(chip.from_fpga.pop_front());
  receive(2, reply);
  if (reply.size() == 2 && (reply[0] != 8'h62 || reply[1] != 8'h03))
    fail("first command after the usb reset");
  repeat (200) @(posedge usb_clk);
  if (chip.from_fpga.size() != 0) fail("bytes after the reply that followed the usb reset");
  synchronize(8'h66);

  // reset while a command waits on a silent slave
  send({8'h01, 8'h63, 8'h00, 8'h13, 8'h00, 8'h00});
  repeat (60) @(posedge core_clk);
  usb_rst_raw = 1'b1;
  repeat (20) @(posedge core_clk);
  usb_rst_raw = 1'b0;
  synchronize(8'h67);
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
  synchronize(8'h73);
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

task automatic run_tests;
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
endtask
