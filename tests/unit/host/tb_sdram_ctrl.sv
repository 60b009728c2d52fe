// sdram_ctrl against the SDRAM model: random traffic, read bandwidth, and controller and bridge
// resets in mid-access
`timescale 1ns / 1ps

module tb_sdram_ctrl #(
  parameter int T_RCD      = 3,
  parameter int READ_DELAY = 4
);

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic bridge_rst = 1'b1;
  logic power_on = 1'b1;

  always #4 clk = ~clk;

  logic        ready;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic        cmd_write = 1'b0;
  logic [23:0] cmd_address = '0;
  logic [7:0]  cmd_words = '0;
  logic        wdata_valid = 1'b0;
  logic        wdata_ready;
  logic [31:0] wdata = '0;
  logic [3:0]  wmask = '0;
  logic        rdata_valid;
  logic [31:0] rdata;

  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_addr;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_out, sdram_dq_oe_n, sdram_dq_in;
  logic [31:0] model_dq;
  logic        model_drives;

  // The full 200 us power-up wait is kept, so a controller that waits it again after a later
  // reset holds its open row past tRAS max.
  sdram_ctrl #(.T_RCD(T_RCD), .READ_DELAY(READ_DELAY)) dut (
    .clk, .rst, .bridge_rst, .power_on, .ready,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_address, .cmd_words,
    .wdata_valid, .wdata_ready, .wdata, .wmask,
    .rdata_valid, .rdata,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_addr, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe_n, .sdram_dq_in
  );

  sdram_model memory (
    .clk(clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .addr(sdram_addr), .dqm(sdram_dqm),
    .dq_from_controller(sdram_dq_out), .controller_drives(sdram_dq_oe_n == '0),
    .dq_to_controller(model_dq), .model_drives(model_drives)
  );

  assign sdram_dq_in = model_drives ? model_dq : (sdram_dq_oe_n == '0 ? sdram_dq_out : 32'hBAD0_BAD0);

  int unsigned errors = 0;

  always @(posedge clk) begin
    if (sdram_dq_oe_n != '0 && sdram_dq_oe_n != '1) begin
      errors++;
      $display("%0t DQ enables differ: %h", $realtime, sdram_dq_oe_n);
    end
  end

  // Reference memory and expected read data. The reference holds every word of the commands
  // given, and committed only the words that the controller has taken.
  logic [31:0] reference [int unsigned];
  logic [31:0] committed [int unsigned];
  logic [31:0] expected [$];
  logic [35:0] write_queue [$];
  logic [63:0] write_target [$];
  longint      words_read = 0;
  time         last_read_time;
  bit          data_stall = 1'b0;

  function automatic logic [31:0] reference_word(input int unsigned word_address);
    if (reference.exists(word_address)) return reference[word_address];
    return memory.pattern(word_address);
  endfunction

  // A bridge in reset ignores read data, and the bridge monitor checks that there is none.
  always @(posedge clk) begin
    if (rdata_valid && !bridge_rst) begin
      words_read++;
      last_read_time = $time;
      if (expected.size() == 0) begin
        errors++;
        $display("%0t read data without a read", $realtime);
      end else begin
        if (rdata !== expected[0]) begin
          errors++;
          if (errors < 10) $display("%0t read %h, expected %h", $realtime, rdata, expected[0]);
        end
        void'(expected.pop_front());
      end
    end
  end

  always @(posedge clk) begin
    if (wdata_valid && wdata_ready && write_queue.size() != 0) begin
      committed[write_target[0][63:32]] = write_target[0][31:0];
      void'(write_queue.pop_front());
      void'(write_target.pop_front());
    end
    if (write_queue.size() != 0 && !data_stall && !bridge_rst) begin
      wdata_valid <= 1'b1;
      {wmask, wdata} <= write_queue[0];
    end else begin
      wdata_valid <= 1'b0;
    end
  end

  task automatic command(input bit write, input logic [23:0] address, input int words);
    if (write) begin
      for (int i = 0; i < words; i++) begin
        logic [31:0] value;
        logic [3:0]  mask;
        logic [31:0] old;
        int unsigned word_address;
        value = $urandom();
        mask  = ($urandom_range(0, 3) == 0) ? 4'($urandom()) : 4'b0000;
        word_address = {address[23:9], 9'(address[8:0] + 9'(i))};
        old = reference_word(word_address);
        for (int lane = 0; lane < 4; lane++) if (!mask[lane]) old[lane*8 +: 8] = value[lane*8 +: 8];
        reference[word_address] = old;
        write_queue.push_back({mask, value});
        write_target.push_back({word_address, old});
      end
    end else begin
      for (int i = 0; i < words; i++)
        expected.push_back(reference_word({address[23:9], 9'(address[8:0] + 9'(i))}));
    end
    cmd_valid   = 1'b1;
    cmd_write   = write;
    cmd_address = address;
    cmd_words   = 8'(words);
    do @(posedge clk); while (!cmd_ready);
    #1 cmd_valid = 1'b0;
  endtask

  function automatic logic [23:0] random_address(input int words);
    logic [23:0] address;
    address = $urandom();
    address[8:0] = 9'($urandom_range(0, 512 - words));
    return address;
  endfunction

  task automatic random_commands(input int count);
    for (int n = 0; n < count; n++) begin
      int words;
      words = $urandom_range(1, 128);
      command($urandom_range(0, 2) == 0, random_address(words), words);
    end
    drain();
  endtask

  task automatic drain();
    int cycles;
    cycles = 0;
    while ((expected.size() != 0 || write_queue.size() != 0) && cycles < 100000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles == 100000) begin
      errors++;
      $display("%0t %0d words still to read and %0d to write", $realtime, expected.size(),
               write_queue.size());
      expected.delete();
      write_queue.delete();
      write_target.delete();
    end
    repeat (20) @(posedge clk);
    #1;
  endtask

  task automatic bandwidth(input int words, input int payload_bytes, input string name);
    time    start;
    longint first_word;
    real    rate;
    first_word = words_read;
    start = $time;
    for (int n = 0; n < 400; n++) command(1'b0, random_address(words), words);
    drain();
    rate = real'(400 * payload_bytes) / real'(last_read_time - start) * 1000.0;
    $display("RESULT sdram %s: %0d reads in %0.1f us, %0.1f MB/s payload, %0.2f Gb/s",
             name, 400, real'(last_read_time - start) / 1000.0, rate, rate * 8.0 / 1000.0);
    if (words_read - first_word != longint'(400 * words)) begin
      errors++;
      $display("words read %0d", words_read - first_word);
    end
    if (rate * 8.0 < 2800.0) begin
      errors++;
      $display("%s below 2.8 Gb/s", name);
    end
  endtask

  // A loss of PLL lock, which resets the controller and its bridge together, landing while a row
  // is open. The bridge leaves reset bridge_delay cycles after the controller, and a command
  // follows in the first cycle after that. Data written before the reset must read back
  // afterwards.
  task automatic reset_in_access(input bit write, input int bridge_delay);
    int    cycles;
    time   released;
    string access;
    access = write ? "write" : "read";
    fork
      begin
        forever command(write, random_address(128), 128);
      end
      begin
        do @(posedge clk); while (!(!sdram_cs_n && !sdram_ras_n && sdram_cas_n && sdram_we_n));
        repeat ($urandom_range(1, 60)) @(posedge clk);
        #1;
        rst = 1'b1;
        bridge_rst = 1'b1;
      end
    join_any
    disable fork;
    cmd_valid = 1'b0;
    wdata_valid <= 1'b0;
    repeat (3) @(posedge clk);
    expected.delete();
    write_queue.delete();
    write_target.delete();
    reference.delete();
    committed.delete();
    foreach (memory.memory[address]) begin
      reference[address] = memory.memory[address];
      committed[address] = memory.memory[address];
    end
    #1 rst = 1'b0;
    repeat (bridge_delay) @(posedge clk);
    #1 bridge_rst = 1'b0;
    released = $time;

    command(1'b0, random_address(16), 16);
    wait (ready);
    cycles = int'(($time - released) / 8);
    $display("RESULT sdram restart after a reset in a %s, bridge %0d cycles later: ready after %0d cycles",
             access, bridge_delay, cycles);
    if (cycles > 200) begin
      errors++;
      $display("restart took %0d cycles", cycles);
    end
    @(posedge clk);
    #1;
    random_commands(100);
  endtask

  // bridge reset monitor
  // Counted in edges since bridge_rst rose, each seeing the outputs of the edge before. The
  // synchronizer sees the reset after two edges, so the command port is closed from the fourth
  // and the pins carry no access from the sixth.
  int       bridge_edges = 0;
  bit       bridge_watch = 1'b0;
  bit [5:0] bridge_reported;

  // Each kind of error is shown once per reset and counted at every edge.
  function automatic void bridge_error(input int kind, input string message);
    errors++;
    if (!bridge_reported[kind]) $display("%0t %s", $realtime, message);
    bridge_reported[kind] = 1'b1;
  endfunction

  int hold_refreshes = 0;
  int longest_hold_gap = 0;
  int since_refresh = 0;
  bit hold_refreshed = 1'b0;

  always @(posedge clk) begin
    logic [3:0] pins;
    pins = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    bridge_edges = bridge_rst ? bridge_edges + 1 : 0;
    if (bridge_watch) begin
      if (sdram_cke !== 1'b1) bridge_error(0, "CKE low in a bridge reset");
      if (bridge_rst && bridge_edges >= 4) begin
        if (cmd_ready) bridge_error(1, "cmd_ready in a bridge reset");
        if (rdata_valid) bridge_error(2, "rdata_valid in a bridge reset");
      end
      if (bridge_rst && bridge_edges >= 6 && pins inside {4'b0011, 4'b0101, 4'b0100})
        bridge_error(3, $sformatf("command %b on the pins in a bridge reset", pins));
      if (bridge_rst && bridge_edges == 24)
        for (int b = 0; b < 4; b++)
          if (memory.bank_active[b])
            bridge_error(4, $sformatf("bank %0d still open 24 cycles into a bridge reset", b));
      // Refreshes inside the reset follow the free-running count of 960 cycles. The first may
      // wait for the access that the reset cut off.
      if (bridge_rst && pins == 4'b0001) begin
        hold_refreshes++;
        if (hold_refreshed && since_refresh + 1 > longest_hold_gap) longest_hold_gap = since_refresh + 1;
        if (hold_refreshed && since_refresh + 1 > 976)
          bridge_error(5, $sformatf("refresh %0d cycles after the one before in a bridge reset",
                                    since_refresh + 1));
        hold_refreshed = 1'b1;
      end
    end
    since_refresh = (pins == 4'b0001) ? 0 : since_refresh + 1;
  end

  // regions written before the bridge resets and read back after each
  logic [23:0] kept [8];

  task automatic read_kept();
    for (int region = 0; region < 8; region++) command(1'b0, kept[region], 128);
  endtask

  // A bridge reset that lands while a row is open, held for hold_us. With stall set, the write
  // data stops first, so the write waits for its data when the reset comes.
  task automatic bridge_reset_in_access(input bit write, input bit stall, input int hold_us);
    time         asserted, released;
    int          cycles, expected_refreshes;
    logic [23:0] cut_address, cut_previous;
    string       access;
    bit          row_open;
    access = write ? (stall ? "write waiting for data" : "write") : "read";
    cut_address = random_address(128);
    hold_refreshes   = 0;
    longest_hold_gap = 0;
    hold_refreshed   = 1'b0;
    bridge_reported  = '0;
    fork
      begin
        forever begin
          cut_previous = cut_address;
          cut_address  = random_address(128);
          command(write, cut_address, 128);
        end
      end
      begin
        do @(posedge clk); while (!(!sdram_cs_n && !sdram_ras_n && sdram_cas_n && sdram_we_n));
        repeat ($urandom_range(1, 60)) @(posedge clk);
        if (stall) begin
          #1 data_stall = 1'b1;
          repeat ($urandom_range(1, 20)) @(posedge clk);
        end
        #($urandom_range(1, 7));
        bridge_rst   = 1'b1;
        bridge_watch = 1'b1;
      end
    join_any
    disable fork;
    asserted = $time;

    // the bridge drops its side at once
    cmd_valid   = 1'b0;
    wdata_valid = 1'b0;
    data_stall  = 1'b0;
    row_open = 1'b0;
    for (int b = 0; b < 4; b++) row_open |= memory.bank_active[b];
    if (!row_open) begin
      errors++;
      $display("%0t no row open when the bridge reset came", $realtime);
    end
    expected.delete();
    write_queue.delete();
    write_target.delete();
    reference.delete();
    foreach (committed[address]) reference[address] = committed[address];

    #(hold_us * 1us);
    @(posedge clk);
    #1 bridge_rst = 1'b0;
    released = $time;
    cycles = int'((released - asserted) / 8);
    expected_refreshes = cycles / 960 - 1;
    if (hold_refreshes < expected_refreshes) begin
      errors++;
      $display("%0d refreshes in a bridge reset of %0d cycles", hold_refreshes, cycles);
    end

    // a command in the first cycle after the reset, then the cut row and every kept region
    command(1'b0, kept[0], 128);
    cycles = int'(($time - released) / 8);
    $display("RESULT sdram bridge reset of %0d us in a %s: %0d refreshes, longest gap %0d cycles, command taken after %0d cycles",
             hold_us, access, hold_refreshes, longest_hold_gap, cycles);
    if (cycles > 6) begin
      errors++;
      $display("command taken %0d cycles after the bridge reset", cycles);
    end
    command(1'b0, cut_previous, 128);
    command(1'b0, cut_address, 128);
    read_kept();
    drain();
    bridge_watch = 1'b0;
    random_commands(100);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (5) @(posedge clk);
    #1;
    rst = 1'b0;
    bridge_rst = 1'b0;
    repeat (3) @(posedge clk);
    #1 power_on = 1'b0;
    wait (ready);
    @(posedge clk);
    #1;

    // random reads and writes, including single words and full rows of 128
    for (int n = 0; n < 600; n++) begin
      int words;
      words = ($urandom_range(0, 3) == 0) ? 128 : $urandom_range(1, 128);
      command($urandom_range(0, 2) == 0, random_address(words), words);
    end
    drain();

    // read bandwidth: 512-byte requests, and 455-byte requests that span 58 beats
    bandwidth(128, 512, "512-byte reads");
    bandwidth(116, 455, "455-byte reads");

    // bridge resets in mid-access, 150 us and 1 ms long
    for (int region = 0; region < 8; region++) begin
      kept[region] = random_address(128);
      command(1'b1, kept[region], 128);
    end
    drain();
    bridge_reset_in_access(1'b0, 1'b0, 150);
    bridge_reset_in_access(1'b1, 1'b0, 150);
    bridge_reset_in_access(1'b1, 1'b1, 1000);
    bridge_reset_in_access(1'b0, 1'b0, 1000);

    // controller resets in mid-access, during a read and during a write
    reset_in_access(1'b0, 0);
    reset_in_access(1'b1, 8);
    reset_in_access(1'b0, 1);

    $display("RESULT sdram refresh: %0d refreshes, average interval %0.1f ns, longest %0.1f ns",
             memory.refreshes, memory.refresh_average(), memory.longest_refresh_gap);
    if (memory.refresh_average() > 7800.0 || memory.refreshes < 10) begin
      errors++;
      $display("refresh interval too long");
    end
    if (memory.longest_refresh_gap > 2.0 * 7800.0) begin
      errors++;
      $display("refresh gap too long");
    end
    if (!memory.initialized) errors++;
    memory.final_check();

    if (errors == 0 && memory.errors == 0) $display("PASS tb_sdram_ctrl");
    else $display("FAIL tb_sdram_ctrl: %0d testbench errors, %0d model errors", errors, memory.errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_sdram_ctrl: timeout");
    $finish;
  end

endmodule
