// hm_bridge with sdram_ctrl and the SDRAM model: split, order, latency, rates and resets
`timescale 1ns / 1ps

module tb_hm_bridge;
  import rdma_pkg::*;

  localparam int INIT_CYCLES = 250;

  logic clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst = 1'b1;
  logic core_rst = 1'b1;
  logic power_on = 1'b1;

  // The core clock is a little slow against 20 ns so that the phase between the clocks moves.
  always #4 clk = ~clk;
  always #10.007 core_clk = ~core_clk;

  // core side
  logic         request_valid = 1'b0;
  logic         request_ready;
  host_req_t    request = '0;
  logic         completion_valid;
  logic         completion_ready = 1'b1;
  logic [107:0] completion;
  logic [1:0]   config_split = 2'd2;
  logic [15:0]  config_latency = '0;
  logic         config_order = 1'b0;
  logic [15:0]  config_seed = 16'h0001;
  logic         config_toggle = 1'b0;
  logic         bridge_reset;
  logic [15:0]  completion_refused;

  // SDRAM side
  logic        cmd_valid, cmd_ready, cmd_write;
  logic [23:0] cmd_address;
  logic [7:0]  cmd_words;
  logic        wdata_valid, wdata_ready;
  logic [31:0] wdata;
  logic [3:0]  wmask;
  logic        rdata_valid;
  logic [31:0] rdata;
  logic        sdram_ready;
  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_addr;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_out, sdram_dq_oe_n, sdram_dq_in;
  logic [31:0] model_dq;
  logic        model_drives;

  hm_bridge dut (
    .core_clk, .core_rst, .request_valid, .request_ready, .request,
    .completion_valid, .completion_ready, .completion,
    .config_split, .config_latency, .config_order, .config_seed, .config_toggle, .bridge_reset,
    .completion_refused, .clk, .rst, .cmd_valid, .cmd_ready, .cmd_write, .cmd_address, .cmd_words,
    .wdata_valid, .wdata_ready, .wdata, .wmask, .rdata_valid, .rdata
  );

  sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES)) controller (
    .clk, .rst(power_on), .bridge_rst(rst), .power_on, .ready(sdram_ready),
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_address, .cmd_words,
    .wdata_valid, .wdata_ready, .wdata, .wmask, .rdata_valid, .rdata,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_addr, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe_n, .sdram_dq_in
  );

  sdram_model #(.POWER_UP_NS(INIT_CYCLES * 8.0)) memory (
    .clk(clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .addr(sdram_addr), .dqm(sdram_dqm),
    .dq_from_controller(sdram_dq_out), .controller_drives(sdram_dq_oe_n == '0),
    .dq_to_controller(model_dq), .model_drives(model_drives)
  );

  assign sdram_dq_in = model_drives ? model_dq : 32'hBAD0_BAD0;

  function automatic logic [31:0] memory_word(input bit channel, input int unsigned word_address);
    return memory.read_word(word_address);
  endfunction

  function automatic int tag_base(input int source);
    return 0;
  endfunction

  function automatic int tag_count(input int source);
    return 256;
  endfunction

  `include "host_checker.svh"

  // ---------------------------------------------------------------------------------------------
  // Requester

  host_cpl_t beat;
  assign beat = host_cpl_t'(completion[$bits(host_cpl_t)-1:0]);

  always @(posedge core_clk) begin
    if (!core_rst && completion_valid && completion_ready) check_beat(beat, 1);
  end

  always @(posedge core_clk) completion_ready <= !stall_completions || ($urandom_range(0, 3) != 0);

  // Beats refused by the completion FIFO, which may happen only while it flushes
  int refused_seen = 0;

  always @(posedge clk) begin
    if (rst) begin
      refused_seen = 0;
    end else if (dut.completion_in_valid && !dut.completion_in_ready) begin
      refused_seen++;
      if (dut.completion_fifo.wr_running) begin
        errors++;
        $display("%0t completion beat refused while the completion FIFO runs", $realtime);
      end
    end
  end

  // Sends one request and waits for the handshake, unless a reset ends the wait.
  task automatic send(input host_req_t value);
    request       = value;
    request_valid = 1'b1;
    do @(posedge core_clk); while (!(request_ready || core_rst));
    if (!core_rst) accept(value, 0);
    #1 request_valid = 1'b0;
  endtask

  task automatic apply_config(input int split, input int latency, input bit lfsr, input int seed);
    config_split   = 2'(split);
    config_latency = 16'(latency);
    config_order   = lfsr;
    config_seed    = 16'(seed);
    split_bytes    = (split >= 2) ? 256 : (64 << split);
    arrival_order  = !lfsr;
    @(posedge core_clk);
    #1 config_toggle = !config_toggle;
    repeat (10) @(posedge core_clk);
    #1;
  endtask

  task automatic random_traffic(input int count, input int max_length, input bit aligned);
    for (int n = 0; n < count; n++) begin
      wait_for_free_tag();
      send(random_request(max_length, aligned, 0));
    end
  endtask

  // rate of payload delivered after the first completion of a phase
  task automatic measure(input int count, input int length, input bit aligned, input int latency,
                         input string name, input real minimum);
    real rate;
    apply_config(2, latency, 1'b0, 1);
    start_measure();
    reset_latency();
    for (int n = 0; n < count; n++) begin
      wait_for_free_tag();
      send(fixed_request(length, aligned, 0));
    end
    wait_idle();
    rate = measured_rate();
    $display("RESULT bridge %s, latency %0d cycles: %0.1f MB/s payload over %0d requests, first beat after %0.1f to %0.1f ns",
             name, latency, rate, count, latency_min, latency_max);
    if (rate < minimum) begin
      errors++;
      $display("%s below %0.1f MB/s", name, minimum);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (10) @(posedge core_clk);
    #1 core_rst = 1'b0;
    rst = 1'b0;
    power_on = 1'b0;
    wait (sdram_ready);
    repeat (10) @(posedge core_clk);
    #1;

    // every split size in both orders, with writes and out-of-range reads
    for (int lfsr = 0; lfsr < 2; lfsr++) begin
      for (int split = 0; split < 3; split++) begin
        apply_config(split, lfsr ? 400 : $urandom_range(0, 300), lfsr[0], $urandom());
        random_traffic(300, 512, 0);
        wait_idle();
      end
    end
    if (interleaved == 0) begin
      errors++;
      $display("LFSR order never interleaved two requests");
    end
    $display("RESULT bridge interleaved completions: %0d tag switches inside a request", interleaved);

    // latency of 2 us from the request FIFO input to the first beat, one request at a time
    apply_config(2, 250, 1'b0, 1);
    reset_latency();
    tag_limit = 1;
    random_traffic(100, 512, 0);
    wait_idle();
    tag_limit = 200;
    $display("RESULT bridge latency 250 cycles: first beat after %0.1f to %0.1f ns",
             latency_min, latency_max);
    if (latency_min < 2000.0 || latency_max > 2300.0) begin
      errors++;
      $display("latency outside 2000 to 2300 ns");
    end

    // rates
    measure(400, 512, 1'b1, 0, "512-byte aligned reads", 350.0);
    measure(400, 455, 1'b0, 0, "455-byte unaligned reads", 350.0);
    measure(400, 455, 1'b0, 3712, "455-byte unaligned reads", 245.0);

    // clk125 reset in mid-traffic, then the first request after it
    stall_completions = 1'b1;
    allow_writes = 1'b0;
    apply_config(0, 100, 1'b1, 7);
    fork
      random_traffic(100, 512, 0);
      begin
        repeat (400) @(posedge core_clk);
        #1 rst = 1'b1;
        wait (bridge_reset);
        repeat (6) @(posedge core_clk);
        abandon_all();
        repeat (40) @(posedge clk);
        #1 rst = 1'b0;
      end
    join
    wait (sdram_ready);
    stall_completions = 1'b0;
    random_traffic(100, 512, 0);
    wait_idle();

    // core reset in mid-traffic, then the first request after it
    stall_completions = 1'b1;
    apply_config(1, 100, 1'b1, 9);
    fork
      begin
        fork
          random_traffic(100, 512, 0);
          begin
            repeat (300) @(posedge core_clk);
            #1 core_rst = 1'b1;
          end
        join_any
        disable fork;
      end
    join
    request_valid = 1'b0;
    forget_all();
    config_split   = 2'd2;
    config_latency = '0;
    config_order   = 1'b0;
    config_seed    = 16'h0001;
    config_toggle  = 1'b0;
    repeat (10) @(posedge core_clk);
    #1 core_rst = 1'b0;
    stall_completions = 1'b0;
    random_traffic(100, 512, 0);
    wait_idle();

    // Core resets in mid-stream. The completion FIFO refuses the beats still in the pipeline,
    // and the bridge must count every one of them.
    for (int attempt = 0; attempt < 12; attempt++) begin
      apply_config(attempt % 3, 0, 1'b0, 1);
      fork
        begin
          fork
            random_traffic(60, 512, 1);
            begin
              repeat (150 + 13 * attempt) @(posedge core_clk);
              #1 core_rst = 1'b1;
            end
          join_any
          disable fork;
        end
      join
      request_valid = 1'b0;
      forget_all();
      config_split   = 2'd2;
      config_latency = '0;
      config_order   = 1'b0;
      config_seed    = 16'h0001;
      config_toggle  = 1'b0;
      repeat (10) @(posedge core_clk);
      #1 core_rst = 1'b0;
      repeat (10) @(posedge core_clk);
      #1;
      if (int'(completion_refused) != refused_seen) begin
        errors++;
        $display("after core reset %0d: %0d beats refused, COMPLETION_REFUSED reads %0d",
                 attempt, refused_seen, completion_refused);
      end
    end
    $display("RESULT bridge core resets in mid-stream: %0d beats refused in flushes, %0d counted",
             refused_seen, completion_refused);
    if (refused_seen == 0) begin
      errors++;
      $display("no core reset caught a beat in the pipeline");
    end
    random_traffic(100, 512, 0);
    wait_idle();

    allow_writes = 1'b1;
    random_traffic(200, 512, 0);
    wait_idle();

    report("tb_hm_bridge", memory.errors);
    $finish;
  end

  initial begin
    #80ms;
    $display("FAIL tb_hm_bridge: timeout");
    $finish;
  end

endmodule
