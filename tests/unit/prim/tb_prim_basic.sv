// Self-checking testbench of the synchronizers, clock wrappers, RAMs, ROMs and the single-clock FIFO
`timescale 1ns / 1ps
module tb_prim_basic #(
  parameter int DESTINATION_SPACING = 6,
  parameter int SOURCE_SPACING      = 7
);

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    $display("ERROR %t: %s", $realtime, message);
  endtask

  // synchronizer
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;
  prim_sync #(.WIDTH(4), .STAGES(2)) sync_dut (.clk, .rst, .d(sync_d), .q(sync_q));

  // reset synchronizer
  logic reset_in = 1'b1;
  logic reset_out;
  prim_reset_sync reset_dut (.clk, .rst_in(reset_in), .rst_out(reset_out));

  // clock gate and divider
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gate_clk_enable;
  prim_clock_gate gate_dut (.clk, .enable(gate_enable), .test_enable(gate_test),
                            .clk_enable(gate_clk_enable));

  logic tick_50, tick_3, tick_1;
  prim_clock_div #(.DIVIDE(50)) divide_50 (.clk, .rst, .tick(tick_50));
  prim_clock_div #(.DIVIDE(3))  divide_3  (.clk, .rst, .tick(tick_3));
  prim_clock_div #(.DIVIDE(1))  divide_1  (.clk, .rst, .tick(tick_1));

  // pulse synchronizer from a slow clock and into a slow clock
  logic slow_clk = 1'b0;
  always #17 slow_clk = ~slow_clk;
  logic slow_rst = 1'b1;
  logic up_pulse = 1'b0;
  logic up_out;
  logic down_pulse = 1'b0;
  logic down_out;
  prim_pulse_sync pulse_up (.src_clk(slow_clk), .src_rst(slow_rst), .src_pulse(up_pulse),
                            .dst_clk(clk), .dst_rst(rst), .dst_pulse(up_out));
  prim_pulse_sync pulse_down (.src_clk(clk), .src_rst(rst), .src_pulse(down_pulse),
                              .dst_clk(slow_clk), .dst_rst(slow_rst), .dst_pulse(down_out));

  // RAMs, latency 1 with 9-bit lanes and latency 2 with 8-bit lanes
  logic        ram1_we, ram1_re;
  logic [3:0]  ram1_be;
  logic [5:0]  ram1_wa, ram1_ra;
  logic [35:0] ram1_wd, ram1_rd;
  prim_ram_sdp #(.WIDTH(36), .DEPTH(64), .BYTE_WIDTH(9), .READ_LATENCY(1)) ram1 (
    .clk, .write_enable(ram1_we), .write_byte_enable(ram1_be), .write_address(ram1_wa),
    .write_data(ram1_wd), .read_enable(ram1_re), .read_clear(1'b0), .read_address(ram1_ra), .read_data(ram1_rd));

  logic        ram2_we, ram2_re;
  logic [7:0]  ram2_be;
  logic [4:0]  ram2_wa, ram2_ra;
  logic [63:0] ram2_wd, ram2_rd;
  prim_ram_sdp #(.WIDTH(64), .DEPTH(32), .BYTE_WIDTH(8), .READ_LATENCY(2)) ram2 (
    .clk, .write_enable(ram2_we), .write_byte_enable(ram2_be), .write_address(ram2_wa),
    .write_data(ram2_wd), .read_enable(ram2_re), .read_clear(1'b0), .read_address(ram2_ra), .read_data(ram2_rd));

  logic        dc_we, dc_re;
  logic [3:0]  dc_wa, dc_ra;
  logic [19:0] dc_wd, dc_rd;
  prim_ram_dc #(.WIDTH(20), .DEPTH(16), .LUTRAM(1'b1)) ram_dc (
    .wr_clk(slow_clk), .write_enable(dc_we), .write_address(dc_wa), .write_data(dc_wd),
    .rd_clk(clk), .read_enable(dc_re), .read_address(dc_ra), .read_data(dc_rd));

  // ROMs without content and from a file
  logic [2:0]  rom_address;
  logic [15:0] rom_zero_data, rom_file_data;
  prim_rom #(.WIDTH(16), .DEPTH(8)) rom_zero (.clk, .address(rom_address), .read_data(rom_zero_data));
  prim_rom #(.WIDTH(16), .DEPTH(8), .CONTENT("tests/cases/prim/rom_words.hex")) rom_file (
    .clk, .address(rom_address), .read_data(rom_file_data));

  // single-clock FIFO
  logic        fifo_in_valid, fifo_in_ready, fifo_out_valid, fifo_out_ready;
  logic [15:0] fifo_in_data, fifo_out_data;
  logic [2:0]  fifo_level;
  prim_fifo_sync #(.WIDTH(16), .DEPTH(6)) fifo (
    .clk, .rst, .in_valid(fifo_in_valid), .in_ready(fifo_in_ready), .in_data(fifo_in_data),
    .out_valid(fifo_out_valid), .out_ready(fifo_out_ready), .out_data(fifo_out_data),
    .level(fifo_level));

  // reference models
  logic [35:0] model1 [64];
  logic [63:0] model2 [32];
  logic [35:0] expect1;
  logic [63:0] expect2 [2];
  logic        check1;
  logic [1:0]  check2;

  initial begin
    // reset release
    ram1_we = 0; ram1_re = 0; ram2_we = 0; ram2_re = 0; dc_we = 0; dc_re = 0;
    fifo_in_valid = 0; fifo_out_ready = 0;
    repeat (3) @(posedge clk);
    if (!reset_out) fail("reset_out low while rst_in high");
    #1 reset_in = 1'b0;
    @(posedge clk); #1;
    if (!reset_out) fail("reset_out released after one edge");
    @(posedge clk); #1;
    if (reset_out) fail("reset_out not released after two edges");
    #2 reset_in = 1'b1;
    #0.1;
    if (!reset_out) fail("reset_out not asserted asynchronously");
    #1 reset_in = 1'b0;
    rst = 1'b0;
    slow_rst = 1'b0;

    // synchronizer latency
    @(negedge clk) sync_d = 4'hA;
    @(posedge clk); #1;
    if (sync_q == 4'hA) fail("prim_sync passed a value after one edge");
    @(posedge clk); #1;
    if (sync_q != 4'hA) fail("prim_sync did not pass a value after two edges");

    // clock gate selects the same edges as the enable
    @(negedge clk) gate_enable = 1'b1;
    #1 if (!gate_clk_enable) fail("clk_enable low while enable high");
    @(negedge clk) begin gate_enable = 1'b0; gate_test = 1'b1; end
    #1 if (!gate_clk_enable) fail("clk_enable low while test_enable high");
    @(negedge clk) gate_test = 1'b0;
    #1 if (gate_clk_enable) fail("clk_enable high while both enables low");
  end

  // divider period
  int since_50 = 0, since_3 = 0, ticks_50 = 0, ticks_3 = 0, ticks_1 = 0;
  always @(posedge clk) begin
    if (!rst) begin
      since_50 <= since_50 + 1;
      since_3  <= since_3 + 1;
      if (tick_50) begin
        if (ticks_50 > 0 && since_50 != 49) fail($sformatf("DIVIDE 50 tick after %0d", since_50 + 1));
        since_50 <= 0;
        ticks_50 <= ticks_50 + 1;
      end
      if (tick_3) begin
        if (ticks_3 > 0 && since_3 != 2) fail($sformatf("DIVIDE 3 tick after %0d", since_3 + 1));
        since_3 <= 0;
        ticks_3 <= ticks_3 + 1;
      end
      if (tick_1) ticks_1 <= ticks_1 + 1;
    end
  end

  // pulse synchronizer, pulses spaced as the parameters ask
  // Source cycles between pulses are at least the gap below plus two.
  localparam int UP_SPACING   = (DESTINATION_SPACING * 10 + SOURCE_SPACING * 34 + 33) / 34;
  localparam int DOWN_SPACING = (DESTINATION_SPACING * 34 + SOURCE_SPACING * 10 + 9) / 10;
  localparam int UP_GAP       = UP_SPACING > 2 ? UP_SPACING - 2 : 0;
  localparam int DOWN_GAP     = DOWN_SPACING > 14 ? DOWN_SPACING - 2 : 12;

  int up_sent = 0, up_seen = 0, down_sent = 0, down_seen = 0;
  int up_gap = 0;
  always @(posedge slow_clk) begin
    up_gap <= up_pulse ? 0 : up_gap + 1;
    up_pulse <= !slow_rst && !up_pulse && up_gap >= UP_GAP && ($urandom_range(0, 3) == 0);
    if (up_pulse) up_sent <= up_sent + 1;
  end
  always @(posedge clk) if (up_out) up_seen <= up_seen + 1;

  int down_gap = 0;
  always @(posedge clk) begin
    down_gap <= down_pulse ? 0 : down_gap + 1;
    down_pulse <= !rst && !down_pulse && down_gap >= DOWN_GAP && ($urandom_range(0, 3) == 0);
    if (down_pulse) down_sent <= down_sent + 1;
  end
  always @(posedge slow_clk) if (down_out) down_seen <= down_seen + 1;

  // random RAM traffic against the models
  always @(posedge clk) begin
    if (rst) begin
      check1 <= 1'b0;
      check2 <= 2'b00;
    end else begin
      // collisions are kept frequent with a small address range
      ram1_we <= $urandom_range(0, 1);
      ram1_be <= 4'($urandom);
      ram1_wa <= 6'($urandom_range(0, 7));
      ram1_wd <= {4'($urandom), $urandom};
      ram1_re <= $urandom_range(0, 1);
      ram1_ra <= 6'($urandom_range(0, 7));
      if (ram1_re) expect1 <= model1[ram1_ra];
      check1 <= ram1_re;
      if (check1 && ram1_rd !== expect1)
        fail($sformatf("ram1 read %h expected %h", ram1_rd, expect1));
      if (ram1_we)
        for (int lane = 0; lane < 4; lane++)
          if (ram1_be[lane]) model1[ram1_wa][lane*9 +: 9] <= ram1_wd[lane*9 +: 9];

      ram2_we <= $urandom_range(0, 1);
      ram2_be <= 8'($urandom);
      ram2_wa <= 5'($urandom_range(0, 7));
      ram2_wd <= {$urandom, $urandom};
      ram2_re <= $urandom_range(0, 1);
      ram2_ra <= 5'($urandom_range(0, 7));
      if (ram2_re) expect2[0] <= model2[ram2_ra];
      expect2[1] <= expect2[0];
      check2 <= {check2[0], ram2_re};
      if (check2[1] && ram2_rd !== expect2[1])
        fail($sformatf("ram2 read %h expected %h", ram2_rd, expect2[1]));
      if (ram2_we)
        for (int lane = 0; lane < 8; lane++)
          if (ram2_be[lane]) model2[ram2_wa][lane*8 +: 8] <= ram2_wd[lane*8 +: 8];
    end
  end

  // ROM reads, the word of the previous cycle's address
  logic [2:0] rom_read_address;
  int         rom_reads = 0;
  always @(posedge clk) begin
    if (!rst) begin
      rom_address      <= 3'($urandom);
      rom_read_address <= rom_address;
      if (rom_reads >= 2) begin
        if (rom_file_data !== {1'b0, rom_read_address, 4'hC, 1'b1, ~rom_read_address, 4'h5})
          fail($sformatf("rom_file word %0d read %h", rom_read_address, rom_file_data));
        if (rom_zero_data !== 16'h0) fail($sformatf("rom_zero word %0d read %h", rom_read_address, rom_zero_data));
      end
      rom_reads <= rom_reads + 1;
    end
  end

  // FIFO traffic against a queue
  logic [15:0] fifo_queue [$];
  logic [15:0] fifo_next = 0;
  int          fifo_delivered = 0;
  always @(posedge clk) begin
    if (!rst) begin
      if (fifo_level !== 3'(fifo_queue.size()))
        fail($sformatf("fifo level %0d, %0d stored", fifo_level, fifo_queue.size()));
      if (fifo_in_ready !== (fifo_level - 3'(fifo_out_valid) != 3'd6))
        fail("fifo in_ready wrong");

      if (fifo_in_valid && fifo_in_ready) fifo_queue.push_back(fifo_in_data);
      if (fifo_out_valid && fifo_out_ready) begin
        if (fifo_queue.size() == 0 || fifo_queue[0] !== fifo_out_data)
          fail($sformatf("fifo delivered %h", fifo_out_data));
        else void'(fifo_queue.pop_front());
        fifo_delivered++;
      end

      if (!fifo_in_valid || fifo_in_ready) begin
        fifo_in_valid <= $urandom_range(0, 2) != 0;
        fifo_in_data  <= fifo_next;
        if (!fifo_in_valid || fifo_in_ready) fifo_next <= fifo_next + 1'b1;
      end
      fifo_out_ready <= ($realtime < 30000) ? $urandom_range(0, 3) == 0 : $urandom_range(0, 1) == 1;
    end
  end

  // dual-clock RAM: write on the slow clock, read back later on the fast clock
  logic [19:0] dc_model [16];
  always @(posedge slow_clk) begin
    dc_we <= !slow_rst && $urandom_range(0, 1);
    dc_wa <= 4'($urandom);
    dc_wd <= 20'($urandom);
    if (dc_we) dc_model[dc_wa] <= dc_wd;
  end

  initial begin
    #200000;
    // freeze writes and check every dual-clock entry
    force dc_we = 1'b0;
    #200;
    for (int address = 0; address < 16; address++) begin
      @(negedge clk) begin dc_re = 1'b1; dc_ra = 4'(address); end
      @(negedge clk) dc_re = 1'b0;
      if (dc_model[address] !== 20'bx && dc_rd !== dc_model[address])
        fail($sformatf("ram_dc address %0d read %h expected %h", address, dc_rd, dc_model[address]));
    end
    release dc_we;

    if (ticks_50 < 100 || ticks_3 < 1000 || ticks_1 < 10000) fail("too few divider ticks");
    if (up_seen != up_sent && up_seen != up_sent - 1)
      fail($sformatf("pulse_up sent %0d seen %0d", up_sent, up_seen));
    if (down_seen != down_sent && down_seen != down_sent - 1)
      fail($sformatf("pulse_down sent %0d seen %0d", down_sent, down_seen));
    if (fifo_delivered < 1000) fail("fifo moved too few words");
    if (rom_reads < 1000) fail("too few ROM reads");
    $display("divider ticks %0d %0d %0d, pulses up %0d/%0d down %0d/%0d, fifo words %0d",
             ticks_50, ticks_3, ticks_1, up_seen, up_sent, down_seen, down_sent, fifo_delivered);
    if (errors == 0) $display("PASS");
    else $fatal(1, "FAIL %0d errors", errors);
    $finish;
  end

endmodule
