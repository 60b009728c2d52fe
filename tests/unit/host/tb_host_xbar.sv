// host_xbar with both host channels: four engines and the host port's loads and memory reads,
// bridge resets, core resets
`timescale 1ns / 1ps

module tb_host_xbar;
  import rdma_pkg::*;

  localparam int INIT_CYCLES = 250;
  localparam int HOST_TAG    = 9'h100;

  logic       clk = 1'b0;
  logic       core_clk = 1'b0;
  logic [1:0] channel_rst = 2'b11;
  logic       core_rst = 1'b1;
  logic       xbar_rst;
  logic       xbar_only_rst = 1'b0;
  logic       power_on_reset = 1'b1;

  always #4 clk = ~clk;
  always #10.007 core_clk = ~core_clk;

  assign xbar_rst = core_rst || xbar_only_rst;

  // engines and load port
  logic [NUM_PORTS-1:0]      request_valid = '0;
  logic [NUM_PORTS-1:0]      request_ready;
  host_req_t [NUM_PORTS-1:0] request = '0;
  logic                      load_valid = 1'b0;
  logic                      load_ready;
  host_req_t                 load_request = '0;
  logic [NUM_PORTS-1:0]      completion_a_valid, completion_b_valid;
  logic [NUM_PORTS-1:0]      completion_a_ready = '1;
  logic [NUM_PORTS-1:0]      completion_b_ready = '1;
  host_cpl_t                 completion_a, completion_b;
  logic                      host_port_beat_valid, host_port_beat_last, host_port_beat_failed;
  logic                      host_port_byte_read = 1'b0;
  logic [8:0]                host_port_byte_address = '0;
  logic [7:0]                host_port_byte;
  logic [1:0]                host_gen;
  logic [8:0]                outstanding_a, outstanding_b;
  logic [31:0]               failed_count, gen_dropped_count;
  logic                      failed_clear = 1'b0;
  logic                      gen_dropped_clear = 1'b0;

  // channels
  logic [1:0]          channel_request_valid, channel_request_ready;
  host_req_t [1:0]     channel_request;
  logic [1:0]          channel_completion_valid, channel_completion_ready;
  logic [1:0][107:0]   channel_completion;
  logic [1:0]          bridge_reset;
  logic [1:0]          sdram_ready;
  logic [1:0]          config_split = 2'd2;
  logic [15:0]         config_latency = '0;
  logic                config_order = 1'b0;
  logic [15:0]         config_seed = 16'h0001;
  logic                config_toggle = 1'b0;

  host_xbar dut (
    .clk(core_clk), .rst(xbar_rst), .power_on_reset,
    .request_valid, .request_ready, .request,
    .load_valid, .load_ready, .load_request,
    .channel_request_valid, .channel_request_ready, .channel_request,
    .channel_completion_valid, .channel_completion_ready, .channel_completion, .bridge_reset,
    .completion_a_valid, .completion_a_ready, .completion_a,
    .completion_b_valid, .completion_b_ready, .completion_b,
    .host_port_beat_valid, .host_port_beat_last, .host_port_beat_failed, .host_port_byte_read,
    .host_port_byte_address, .host_port_byte, .host_gen,
    .outstanding_a, .outstanding_b, .failed_count, .failed_clear,
    .gen_dropped_count, .gen_dropped_clear
  );

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic        cmd_valid, cmd_ready, cmd_write;
    logic [23:0] cmd_address;
    logic [7:0]  cmd_words;
    logic        wdata_valid, wdata_ready;
    logic [31:0] wdata;
    logic [3:0]  wmask;
    logic        rdata_valid;
    logic [31:0] rdata;
    logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_addr;
    logic [3:0]  sdram_dqm;
    logic [31:0] sdram_dq_out, sdram_dq_oe_n, sdram_dq_in;
    logic [31:0] model_dq;
    logic        model_drives;

    hm_bridge bridge (
      .core_clk, .core_rst,
      .request_valid(channel_request_valid[c]), .request_ready(channel_request_ready[c]),
      .request(channel_request[c]),
      .completion_valid(channel_completion_valid[c]), .completion_ready(channel_completion_ready[c]),
      .completion(channel_completion[c]),
      .config_split, .config_latency, .config_order, .config_seed, .config_toggle,
      .bridge_reset(bridge_reset[c]),
      .clk, .rst(channel_rst[c]), .cmd_valid, .cmd_ready, .cmd_write, .cmd_address, .cmd_words,
      .wdata_valid, .wdata_ready, .wdata, .wmask, .rdata_valid, .rdata
    );

    sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES)) controller (
      .clk, .rst(power_on_reset), .bridge_rst(channel_rst[c]), .power_on(power_on_reset),
      .ready(sdram_ready[c]),
      .cmd_valid, .cmd_ready, .cmd_write, .cmd_address, .cmd_words,
      .wdata_valid, .wdata_ready, .wdata, .wmask, .rdata_valid, .rdata,
      .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
      .sdram_ba, .sdram_addr, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe_n, .sdram_dq_in
    );

    sdram_model #(.POWER_UP_NS(INIT_CYCLES * 8.0), .SEED(c)) memory (
      .clk(clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
      .we_n(sdram_we_n), .ba(sdram_ba), .addr(sdram_addr), .dqm(sdram_dqm),
      .dq_from_controller(sdram_dq_out), .controller_drives(sdram_dq_oe_n == '0),
      .dq_to_controller(model_dq), .model_drives(model_drives)
    );

    assign sdram_dq_in = model_drives ? model_dq : 32'hBAD0_BAD0;
  end

  function automatic logic [31:0] memory_word(input bit channel, input int unsigned word_address);
    return channel ? g_channel[1].memory.read_word(word_address)
                   : g_channel[0].memory.read_word(word_address);
  endfunction

  function automatic int tag_base(input int source);
    return source * 64;
  endfunction

  function automatic int tag_count(input int source);
    return source == NUM_PORTS ? 1 : 64;
  endfunction

  `include "host_checker.svh"

  // ---------------------------------------------------------------------------------------------
  // Engines

  always @(posedge core_clk) begin
    if (!xbar_rst) begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        if (completion_a_valid[e] && completion_a_ready[e]) begin
          check_channel(completion_a, e, 1'b0);
          check_beat(completion_a, 0);
        end
        if (completion_b_valid[e] && completion_b_ready[e]) begin
          check_channel(completion_b, e, 1'b1);
          check_beat(completion_b, 0);
        end
      end
    end
    completion_a_ready <= stall_completions ? NUM_PORTS'($urandom()) : '1;
    completion_b_ready <= stall_completions ? NUM_PORTS'($urandom()) : '1;
  end

  // host port
  // host_passed counts the memory reads that the crossbar has handed to a bridge.
  int host_beats = 0;
  int host_failed = 0;
  int host_passed = 0;

  always @(posedge core_clk)
    for (int c = 0; c < 2; c++)
      if (channel_request_valid[c] && channel_request_ready[c]
          && int'(channel_request[c].tag) == HOST_TAG && !channel_request[c].write)
        host_passed++;

  // The beat is checked as the crossbar writes it into its read buffer, and every lane of each
  // good beat is then read back through the byte port, in cycles without a beat, and compared
  // with the last beat written at that offset.
  logic [63:0] host_shadow [64];
  logic [8:0]  host_lanes [$];

  always @(posedge core_clk) begin
    if (!xbar_rst && host_port_beat_valid) begin
      host_beats++;
      if (int'(dut.host_beat.tag) != HOST_TAG) begin
        errors++;
        $display("%0t tag %0d delivered to the host port", $realtime, dut.host_beat.tag);
      end else begin
        if (host_port_beat_failed != (dut.host_beat.status != CPL_OK)
            || host_port_beat_last != dut.host_beat.last) begin
          errors++;
          $display("%0t host port beat flags differ from the beat", $realtime);
        end
        if (dut.host_beat.status == CPL_FAILED && busy[HOST_TAG]) host_failed++;
        if (dut.host_beat.status == CPL_OK) begin
          host_shadow[dut.host_beat.offset] = dut.host_beat.data;
          for (int lane = 0; lane < 8; lane++) host_lanes.push_back({dut.host_beat.offset, 3'(lane)});
        end
        check_beat(dut.host_beat, 0);
      end
    end
  end

  initial begin
    bit         checking;
    logic [7:0] expected;
    logic [8:0] address;
    checking = 1'b0;
    forever begin
      @(negedge core_clk);
      if (checking && host_port_byte !== expected) begin
        errors++;
        $display("%0t read buffer byte %0d reads %h, expected %h", $realtime, address,
                 host_port_byte, expected);
      end
      checking = 1'b0;
      if (host_lanes.size() != 0 && !host_port_beat_valid && !xbar_rst) begin
        address  = host_lanes.pop_front();
        expected = host_shadow[address[8:3]][8 * address[2:0] +: 8];
        checking = 1'b1;
      end
      host_port_byte_read    <= checking;
      host_port_byte_address <= address;
    end
  end

  task automatic check_channel(input host_cpl_t value, input int e, input bit channel);
    if (value.tag[8] || value.tag[7:6] != 2'(e)
        || (busy[value.tag] && request_addr[value.tag][9] != channel)) begin
      errors++;
      $display("%0t tag %0d delivered to engine %0d on channel %0d", $realtime, value.tag, e, channel);
    end
  endtask

  bit engines_run = 1'b0;
  int engine_requests [NUM_PORTS];

  task automatic engine(input int e);
    forever begin
      host_req_t value;
      while (!engines_run || outstanding >= 200 || free_tag(e) < 0) @(posedge core_clk);
      #1;
      value = random_request(512, 0, e);
      if (value.write) value.write = 1'b0;
      if (value.addr[31:27] != '0 && $urandom_range(0, 1) == 0) value.addr[31:27] = '0;
      request[e]       = value;
      request_valid[e] = 1'b1;
      do @(posedge core_clk); while (!(request_ready[e] || xbar_rst));
      if (!xbar_rst) begin
        accept(value, e);
        engine_requests[e]++;
      end
      #1 request_valid[e] = 1'b0;
    end
  endtask

  // The host port's source carries load beats and memory reads. A read uses tag 0x100, goes to
  // one channel and waits for the tag to be free. directed_read asks for one read on a given
  // channel even while the loads stop.
  bit loads_run = 1'b0;
  bit host_reads_run = 1'b0;
  int directed_read = -1;
  int host_reads = 0;

  function automatic host_req_t host_read(input int channel);
    host_req_t value;
    int        count;
    value      = '0;
    value.tag  = HOST_TAG;
    value.gen  = 1'($urandom());
    value.addr = random_block();
    count      = 8 * $urandom_range(1, 64);
    value.addr[8:3] = 6'($urandom_range(0, (512 - count) / 8));
    value.len  = 10'(count);
    if (channel >= 0) value.addr[9] = 1'(channel);
    else if ($urandom_range(0, 15) == 0) value.addr[31:27] = 5'($urandom_range(1, 31));
    return value;
  endfunction

  task automatic loader();
    forever begin
      host_req_t value;
      bit        read;
      while (!loads_run && directed_read < 0) @(posedge core_clk);
      #1;
      read = directed_read >= 0 || (host_reads_run && $urandom_range(0, 3) == 0);
      if (read) begin
        while (busy[HOST_TAG]) @(posedge core_clk);
        #1;
        value = host_read(directed_read);
        directed_read = -1;
      end else begin
        value       = '0;
        value.write = 1'b1;
        value.addr  = random_block();
        value.addr[8:3] = 6'($urandom());
        value.len   = 10'd8;
        value.wdata = {$urandom(), $urandom()};
        value.wbe   = 8'($urandom()) | 8'h01;
      end
      load_request = value;
      load_valid   = 1'b1;
      do @(posedge core_clk); while (!(load_ready || xbar_rst));
      if (!xbar_rst) begin
        accept(value, NUM_PORTS);
        if (read) host_reads++;
      end
      #1 load_valid = 1'b0;
      repeat ($urandom_range(0, 40)) @(posedge core_clk);
    end
  endtask

  initial begin
    for (int e = 0; e < NUM_PORTS; e++) engine_requests[e] = 0;
  end

  for (genvar e = 0; e < NUM_PORTS; e++) begin : g_engine
    initial engine(e);
  end

  initial loader();

  // ---------------------------------------------------------------------------------------------
  // Checks

  // The sweep has already failed every tag that a request held across a bridge reset could
  // carry, so the restarted bridge must not be handed one.
  int swept_pushes = 0;

  always @(posedge core_clk)
    for (int c = 0; c < 2; c++)
      if (channel_request_valid[c] && channel_request_ready[c] && dut.sweeping[c]) begin
        errors++;
        swept_pushes++;
        if (swept_pushes < 5)
          $display("%0t channel %0d request tag %0d passed to the bridge during its sweep",
                   $realtime, c, channel_request[c].tag);
      end

  task automatic expect_equal(input string what, input longint actual, input longint wanted);
    if (actual != wanted) begin
      errors++;
      $display("%0t %s is %0d, expected %0d", $realtime, what, actual, wanted);
    end
  endtask

  task automatic settle();
    engines_run = 1'b0;
    loads_run   = 1'b0;
    wait_idle();
    repeat (50) @(posedge core_clk);
    #1;
    expect_equal("outstanding_a", outstanding_a, 0);
    expect_equal("outstanding_b", outstanding_b, 0);
  endtask

  task automatic run_for(input int cycles);
    engines_run = 1'b1;
    loads_run   = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #1;
  endtask

  task automatic apply_config(input int split, input int latency, input bit lfsr);
    config_split   = 2'(split);
    config_latency = 16'(latency);
    config_order   = lfsr;
    config_seed    = 16'($urandom());
    @(posedge core_clk);
    #1 config_toggle = !config_toggle;
    repeat (10) @(posedge core_clk);
    #1;
  endtask

  // bridge reset of the given channels in mid-traffic
  task automatic bridge_reset_test(input logic [1:0] channels);
    logic [1:0] gen_before;
    int         failed_before;
    int         counted_before;
    int         reads_before;
    int         passed_before;
    int         host_before;
    stall_completions = 1'b1;
    allow_writes      = 1'b0;
    loads_run         = 1'b0;
    apply_config(0, 300, 1'b1);
    run_for(600);

    // a memory read of the host port held in a channel that is reset
    reads_before  = host_reads;
    passed_before = host_passed;
    host_before   = host_failed;
    directed_read = channels[0] ? 0 : 1;
    while (host_reads == reads_before) @(posedge core_clk);
    while (host_passed == passed_before) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    #1;

    gen_before     = host_gen;
    failed_before  = failed_tags;
    counted_before = int'(failed_count);
    #1 channel_rst = channel_rst | channels;
    repeat (30) @(posedge clk);
    #1 channel_rst = channel_rst & ~channels;
    run_for(1500);
    stall_completions = 1'b0;
    settle();
    expect_equal("generation change", gen_before ^ host_gen, channels);
    expect_equal("failed completions counted", int'(failed_count) - counted_before,
                 failed_tags - failed_before);
    expect_equal("host port tags failed by the sweep", host_failed - host_before, 1);
    $display("RESULT xbar bridge reset %b: %0d tags completed as failed", channels,
             failed_tags - failed_before);
    allow_writes = 1'b1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    split_bytes      = 256;
    check_interleave = 1'b0;

    repeat (3) @(posedge core_clk);
    #1 power_on_reset = 1'b0;
    repeat (10) @(posedge core_clk);
    #1 core_rst = 1'b0;
    channel_rst = 2'b00;
    wait (sdram_ready == 2'b11);
    repeat (10) @(posedge core_clk);
    #1;

    host_reads_run = 1'b1;

    // the host port's tag alone in each channel's outstanding count
    for (int channel = 0; channel < 2; channel++) begin
      apply_config(2, 2000, 1'b0);
      directed_read = channel;
      while (!busy[HOST_TAG]) @(posedge core_clk);
      repeat (50) @(posedge core_clk);
      #1;
      expect_equal("outstanding_a with the host tag held", outstanding_a, channel == 0);
      expect_equal("outstanding_b with the host tag held", outstanding_b, channel == 1);
      settle();
    end

    // plain traffic in every bridge setting
    for (int split = 0; split < 3; split++) begin
      apply_config(split, $urandom_range(0, 400), 1'($urandom()));
      run_for(8000);
      settle();
    end
    expect_equal("failed_count", failed_count, 0);
    expect_equal("gen_dropped_count", gen_dropped_count, 0);

    // bridge resets, one channel and both
    bridge_reset_test(2'b01);
    bridge_reset_test(2'b10);
    bridge_reset_test(2'b11);
    if (failed_tags == 0) begin
      errors++;
      $display("no tag was completed as failed");
    end

    // counters clear on a write
    #1 failed_clear = 1'b1;
    @(posedge core_clk);
    #1 failed_clear = 1'b0;
    @(posedge core_clk);
    expect_equal("failed_count after clear", failed_count, 0);

    // core reset in mid-traffic, with a request in the first cycle after it
    begin
      logic [1:0] gen_before;
      host_req_t  first_request;
      stall_completions = 1'b1;
      allow_writes      = 1'b0;
      loads_run         = 1'b0;
      apply_config(1, 200, 1'b1);
      run_for(700);
      gen_before = host_gen;
      engines_run = 1'b0;
      #1 core_rst = 1'b1;
      repeat (10) @(posedge core_clk);
      #1;
      forget_all();
      config_split   = 2'd2;
      config_latency = '0;
      config_order   = 1'b0;
      config_toggle  = 1'b0;

      // Engine 0 presents a read in the first cycle after the reset. The ready register rises
      // at the first edge after the reset, so the read must be taken in the second cycle.
      first_request      = random_request(64, 0, 0);
      first_request.write = 1'b0;
      first_request.addr[31:27] = '0;
      request[0]       = first_request;
      request_valid[0] = 1'b1;
      core_rst         = 1'b0;
      @(posedge core_clk);
      if (request_ready[0]) begin
        errors++;
        $display("%0t request accepted by a ready left over from the reset", $realtime);
      end
      @(posedge core_clk);
      if (!request_ready[0]) begin
        errors++;
        $display("%0t request refused in the second cycle after the core reset", $realtime);
      end else begin
        accept(first_request, 0);
      end
      #1 request_valid[0] = 1'b0;
      run_for(2000);
      expect_equal("generation change at core reset", gen_before ^ host_gen, 2'b11);
      stall_completions = 1'b0;
      settle();
      allow_writes = 1'b1;
    end

    // A reset of the crossbar alone leaves old completions in the bridges, which must be
    // dropped, a memory read's among them.
    begin
      int passed_before;
      stall_completions = 1'b1;
      allow_writes      = 1'b0;
      apply_config(2, 2000, 1'b0);
      engines_run = 1'b1;
      loads_run   = 1'b0;
      repeat (800) @(posedge core_clk);
      passed_before = host_passed;
      directed_read = 0;
      while (host_passed == passed_before) @(posedge core_clk);
      repeat (20) @(posedge core_clk);
      #1 xbar_only_rst = 1'b1;
      engines_run = 1'b0;
      repeat (4) @(posedge core_clk);
      forget_all();
      #1 xbar_only_rst = 1'b0;
      run_for(4000);
      stall_completions = 1'b0;
      settle();
      if (gen_dropped_count == 0) begin
        errors++;
        $display("no stale completion was dropped");
      end
      $display("RESULT xbar reset alone: %0d stale completions dropped", gen_dropped_count);
      #1 gen_dropped_clear = 1'b1;
      @(posedge core_clk);
      #1 gen_dropped_clear = 1'b0;
      @(posedge core_clk);
      expect_equal("gen_dropped_count after clear", gen_dropped_count, 0);
      allow_writes = 1'b1;
    end

    // traffic again after everything
    apply_config(2, 100, 1'b1);
    run_for(4000);
    settle();

    for (int e = 0; e < NUM_PORTS; e++)
      $display("RESULT xbar engine %0d: %0d requests", e, engine_requests[e]);
    $display("RESULT xbar host port: %0d reads, %0d beats, %0d failed by a sweep", host_reads,
             host_beats, host_failed);
    if (host_reads < 20) begin
      errors++;
      $display("only %0d host port reads were issued", host_reads);
    end
    report("tb_host_xbar", g_channel[0].memory.errors + g_channel[1].memory.errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL tb_host_xbar: timeout");
    $finish;
  end

endmodule
