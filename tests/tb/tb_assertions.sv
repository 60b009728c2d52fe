// Testbench assertions on the DUT's internal state

// The host completion check carries a 32-bit generation count beside every read, in shadow copies
// of the crossbar's request register, both FIFOs and the bridge's head, entries and stream, each
// written with the same enable and index as the register or RAM it follows. A completion that the
// crossbar takes as current must then carry the current count, not only the current gen bit.
module tb_assertions;
  import rdma_pkg::*;

  bit armed;

  always @(posedge tb_top.dut.core_power_on_rst) armed <= 1'b1;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    int generation_base;
    int generation;
    int request_generation;
    int request_shadow [16];
    int request_head;
    int head_generation;
    int allocation_generation;
    int entry_generation [16];
    int stream_generation;
    int beat_generation [3];
    int completion_shadow [512];
    int completion_head;

    int accepted;
    int aliased;
    int stale;
    int held;

    host_cpl_t head;
    host_cpl_t pushed;

    // generation count, as host_gen and gen_current
    // Power-on reset clears host_gen, so the count moves on to the next even value.
    assign generation = generation_base + int'(tb_top.dut.core.crossbar.reset_release);

    always @(posedge tb_top.dut.core_clk or posedge tb_top.dut.core_power_on_rst) begin
      if (tb_top.dut.core_power_on_rst)
        generation_base <= (generation_base | 1) + 1;
      else
        generation_base <= generation + int'(tb_top.dut.core.crossbar.sweep_finish[c]);
    end

    // crossbar output register and request FIFO
    always @(posedge tb_top.dut.core_clk) begin
      if (tb_top.dut.core.crossbar.output_load[c]) request_generation <= generation;
      if (tb_top.dut.gen_channel[c].bridge.request_fifo.push)
        request_shadow[tb_top.dut.gen_channel[c].bridge.request_fifo.write_pointer[3:0]]
          <= request_generation;
    end

    always @(posedge tb_top.dut.clk125) begin
      if (tb_top.dut.gen_channel[c].bridge.request_fifo.fetch)
        request_head <= request_shadow[tb_top.dut.gen_channel[c].bridge.request_fifo.read_pointer[3:0]];
    end

    // bridge head, entries, stream and beat pipeline
    always @(posedge tb_top.dut.clk125) begin
      if (tb_top.dut.gen_channel[c].bridge.intake) head_generation <= request_head;
      allocation_generation <= head_generation;
      if (tb_top.dut.gen_channel[c].bridge.allocation_valid)
        entry_generation[tb_top.dut.gen_channel[c].bridge.allocation_entry] <= allocation_generation;
      if (tb_top.dut.gen_channel[c].bridge.choose)
        stream_generation <= entry_generation[tb_top.dut.gen_channel[c].bridge.candidate];
      beat_generation[0] <= stream_generation;
      beat_generation[1] <= beat_generation[0];
      beat_generation[2] <= beat_generation[1];
    end

    // completion FIFO
    assign pushed = host_cpl_t'(tb_top.dut.gen_channel[c].bridge.completion_in_data[$bits(host_cpl_t)-1:0]);

    always @(posedge tb_top.dut.clk125) begin
      if (tb_top.dut.gen_channel[c].bridge.completion_fifo.push) begin
        completion_shadow[tb_top.dut.gen_channel[c].bridge.completion_fifo.write_pointer[8:0]]
          <= beat_generation[2];
        if (armed && pushed.gen != beat_generation[2][0])
          $error("channel %0d: shadow generation %0d out of step with the bridge's gen bit %0d",
                 c, beat_generation[2], pushed.gen);
      end
    end

    always @(posedge tb_top.dut.core_clk) begin
      if (tb_top.dut.gen_channel[c].bridge.completion_fifo.fetch)
        completion_head <= completion_shadow[tb_top.dut.gen_channel[c].bridge.completion_fifo.read_pointer[8:0]];
    end

    // crossbar intake
    assign head = host_cpl_t'(tb_top.dut.core.crossbar.channel_completion[c][$bits(host_cpl_t)-1:0]);

    always @(posedge tb_top.dut.core_clk) begin
      if (armed && !tb_top.dut.core_power_on_rst) begin
        if (generation_base[0] != tb_top.dut.core.crossbar.host_gen[c])
          $error("channel %0d: shadow generation %0d out of step with host_gen %0d",
                 c, generation_base, tb_top.dut.core.crossbar.host_gen[c]);

        if (tb_top.dut.core.crossbar.head_take[c] && completion_head[0] != head.gen)
          $error("channel %0d: shadow generation %0d out of step with the completion's gen bit %0d",
                 c, completion_head, head.gen);

        if (tb_top.dut.core.crossbar.head_take[c] && !tb_top.dut.core.crossbar.dropped[c]) begin
          accepted <= accepted + 1;
          if (completion_head != generation) begin
            aliased <= aliased + 1;
            $error("channel %0d: completion of tag 0x%02x from generation %0d accepted as current in generation %0d",
                   c, head.tag, completion_head, generation);
          end
          if (!tb_top.dut.core.crossbar.g_channel[c].outstanding[head.tag])
            $error("channel %0d: completion accepted for tag 0x%02x, which is not outstanding",
                   c, head.tag);
        end

        if (tb_top.dut.core.crossbar.dropped[c]) begin
          stale <= stale + 1;
          if (completion_head == generation && !(c == 0 && tb_top.hooks.stale_forced))
            $error("channel %0d: completion of tag 0x%02x dropped as stale in its own generation %0d",
                   c, head.tag, generation);
        end
      end
    end

    assign held = $countones(tb_top.dut.gen_channel[c].bridge.allocated
                             & ~tb_top.dut.gen_channel[c].bridge.discard);

    // refused completion beats
    // The bridge pushes against its own room count, so its completion FIFO may refuse a beat
    // only while it flushes, and the bridge must count every beat refused.
    int refused;
    int refused_base;

    always @(posedge tb_top.dut.clk125) begin
      if (tb_top.dut.gen_channel[c].bridge.rst) begin
        refused_base <= refused;
      end else if (tb_top.dut.gen_channel[c].bridge.completion_in_valid
                   && !tb_top.dut.gen_channel[c].bridge.completion_in_ready) begin
        refused <= refused + 1;
        if (tb_top.dut.gen_channel[c].bridge.completion_fifo.wr_running)
          $error("channel %0d: completion beat refused while the completion FIFO runs", c);
      end
      if (!tb_top.dut.gen_channel[c].bridge.rst
          && int'(tb_top.dut.gen_channel[c].bridge.refused_count) != refused - refused_base)
        $error("channel %0d: %0d completion beats refused, the bridge counts %0d",
               c, refused - refused_base, tb_top.dut.gen_channel[c].bridge.refused_count);
    end
  end

  // totals for the tests
  int completions_accepted /*verilator public_flat_rw*/;
  int completions_aliased  /*verilator public_flat_rw*/;
  int completions_stale    /*verilator public_flat_rw*/;
  int reads_held_a         /*verilator public_flat_rw*/;
  int reads_held_b         /*verilator public_flat_rw*/;
  int generation_a         /*verilator public_flat_rw*/;
  int completions_refused  /*verilator public_flat_rw*/;
  bit request_full_a       /*verilator public_flat_rw*/;

  assign completions_accepted = g_channel[0].accepted + g_channel[1].accepted;
  assign completions_aliased  = g_channel[0].aliased + g_channel[1].aliased;
  assign completions_stale    = g_channel[0].stale + g_channel[1].stale;
  assign reads_held_a         = g_channel[0].held;
  assign reads_held_b         = g_channel[1].held;
  assign generation_a         = g_channel[0].generation;
  assign completions_refused  = g_channel[0].refused + g_channel[1].refused;

  // a request waits in channel A's output register for room in the request FIFO
  assign request_full_a = tb_top.dut.core.crossbar.channel_request_valid[0]
                          && !tb_top.dut.core.crossbar.channel_request_ready[0];

  final $display("tb_assertions: %0d completions taken as current, %0d dropped as stale, %0d aliased, %0d refused in a flush",
                 completions_accepted, completions_stale, completions_aliased, completions_refused);

endmodule

// Hooks of the gap tests (test_gaps.py): strobes of internal events, counted in core cycles from
// time zero, and forces that take the PLL out of lock, hold an engine's operation unit, move the
// core cycle count on, put a register access on the bus or drop completion beats as stale.
// Python reads and writes them as tb_top.hooks.
module tb_hooks;
  import rdma_pkg::*;

  longint core_cycle /*verilator public_flat_rw*/ = 0;

  always @(posedge tb_top.dut.core_clk) core_cycle <= core_cycle + 1;

  // PLL lock
  // Holding the model's RST drops LOCK and stops every output clock, and the model locks again
  // 16 oscillator edges after it is let go, as after a real loss of lock. RST is forced back to
  // 0 rather than released, because Verilator keeps a released input at its forced value when
  // its driver is a constant.
  bit         pll_reset         /*verilator public_flat_rw*/ = 1'b0;
  logic       pll_locked        /*verilator public_flat_rw*/;
  logic       power_on_reset    /*verilator public_flat_rw*/;
  logic [3:0] phy_reset_n       /*verilator public_flat_rw*/;

  always @(pll_reset)
    if (pll_reset) force tb_top.dut.pll.pll.RST = 1'b1;
    else           force tb_top.dut.pll.pll.RST = 1'b0;

  assign pll_locked     = tb_top.dut.pll_locked;
  assign power_on_reset = tb_top.dut.core_power_on_rst;
  assign phy_reset_n    = tb_top.phy_reset_n;

  // engine operation units held
  // An engine held by engine_hold waits until Python lets it go. One with a non-zero
  // engine_delay is held for that many cycles after each register access it receives.
  logic [1:0]       engine_hold        /*verilator public_flat_rw*/ = '0;
  logic [1:0][15:0] engine_delay       /*verilator public_flat_rw*/ = '0;
  logic [1:0][63:0] engine_valid_cycle /*verilator public_flat_rw*/;
  logic [1:0][63:0] engine_ready_cycle /*verilator public_flat_rw*/;
  logic [1:0][31:0] engine_valids      /*verilator public_flat_rw*/;

  for (genvar n = 0; n < 2; n++) begin : g_engine
    logic [15:0] countdown = '0;
    logic        held;
    longint      valid_cycle = 0;
    longint      ready_cycle = 0;
    int          valids = 0;

    assign held = engine_hold[n] || countdown != '0;

    always @(held)
      if (held) force tb_top.dut.core.gen_port[n].engine.running = 1'b0;
      else      release tb_top.dut.core.gen_port[n].engine.running;

    always @(posedge tb_top.dut.core_clk) begin
      if (tb_top.dut.core.gen_port[n].engine.reg_valid) begin
        valid_cycle <= core_cycle;
        valids      <= valids + 1;
        countdown   <= engine_delay[n];
      end else if (countdown != '0) begin
        countdown <= countdown - 1'b1;
      end
      if (tb_top.dut.core.gen_port[n].engine.reg_ready) ready_cycle <= core_cycle;
    end

    assign engine_valid_cycle[n] = valid_cycle;
    assign engine_ready_cycle[n] = ready_cycle;
    assign engine_valids[n]      = valids;
  end

  // counters of port 0, followed by the rule of the interface description
  // Each counter is modelled from the cycle of its event, its clearing write and its read, so a
  // read through the host port can be compared with the value it must return.
  logic rx_event, rx_clear, rx_read;
  logic tx_event, tx_clear, tx_read;

  assign rx_event = tb_top.dut.core.gen_port[0].parser.count_event[0];
  assign rx_clear = tb_top.dut.core.gen_port[0].parser.serve_request
                    && tb_top.dut.core.gen_port[0].parser.request_write
                    && tb_top.dut.core.gen_port[0].parser.request_index == 4'd0;
  assign rx_read  = tb_top.dut.core.gen_port[0].parser.serve_request
                    && !tb_top.dut.core.gen_port[0].parser.request_write
                    && tb_top.dut.core.gen_port[0].parser.request_index == 4'd0;
  assign tx_event = tb_top.dut.core.gen_port[0].packetizer.frame_sent;
  assign tx_clear = tb_top.dut.core.gen_port[0].packetizer.frames_clear;
  assign tx_read  = tb_top.dut.core.gen_port[0].packetizer.request_serve
                    && tb_top.dut.core.gen_port[0].packetizer.request_frames
                    && !tb_top.dut.core.gen_port[0].packetizer.request_write;

  int unsigned rx_model          /*verilator public_flat_rw*/ = 0;
  int unsigned rx_read_expected  /*verilator public_flat_rw*/ = 0;
  int          rx_events         /*verilator public_flat_rw*/ = 0;
  int          rx_clears         /*verilator public_flat_rw*/ = 0;
  int          rx_meetings       /*verilator public_flat_rw*/ = 0;
  int unsigned tx_model          /*verilator public_flat_rw*/ = 0;
  int unsigned tx_read_expected  /*verilator public_flat_rw*/ = 0;
  int          tx_events         /*verilator public_flat_rw*/ = 0;
  int          tx_clears         /*verilator public_flat_rw*/ = 0;
  int          tx_meetings       /*verilator public_flat_rw*/ = 0;

  function automatic int unsigned counted(input int unsigned value, input logic clear,
                                          input logic event_seen);
    if (clear) return event_seen ? 1 : 0;
    if (event_seen && value != 32'hFFFF_FFFF) return value + 1;
    return value;
  endfunction

  always @(posedge tb_top.dut.core_clk or posedge tb_top.dut.core_rst) begin
    if (tb_top.dut.core_rst) begin
      rx_model <= 0;
      tx_model <= 0;
    end else begin
      if (rx_read) rx_read_expected <= rx_model;
      if (tx_read) tx_read_expected <= tx_model;
      rx_model    <= counted(rx_model, rx_clear, rx_event);
      tx_model    <= counted(tx_model, tx_clear, tx_event);
      rx_events   <= rx_events + int'(rx_event);
      tx_events   <= tx_events + int'(tx_event);
      rx_clears   <= rx_clears + int'(rx_clear);
      tx_clears   <= tx_clears + int'(tx_clear);
      rx_meetings <= rx_meetings + int'(rx_clear && rx_event);
      tx_meetings <= tx_meetings + int'(tx_clear && tx_event);
    end
  end

  // crossbar round robin
  // A source waits while the head of its skid buffer wants the channel. Every grant to another
  // source in that time counts, and a grant to the source itself ends the wait.
  localparam int SOURCES = NUM_PORTS + 1;

  int xbar_longest_wait /*verilator public_flat_rw*/ = 0;
  int xbar_bound_grants /*verilator public_flat_rw*/ = 0;
  int xbar_full_cycles  /*verilator public_flat_rw*/ = 0;
  int xbar_grants       /*verilator public_flat_rw*/ = 0;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [SOURCES-1:0] wanting;
    logic [SOURCES-1:0] grant;
    logic               load;
    int                 waited [SOURCES];

    assign wanting = tb_top.dut.core.crossbar.g_channel[c].wanting;
    assign grant   = tb_top.dut.core.crossbar.grant[c];
    assign load    = tb_top.dut.core.crossbar.output_load[c];

    initial for (int s = 0; s < SOURCES; s++) waited[s] = 0;

    always @(posedge tb_top.dut.core_clk) begin
      if (tb_top.dut.core_rst) begin
        for (int s = 0; s < SOURCES; s++) waited[s] <= 0;
      end else begin
        if (load) xbar_grants <= xbar_grants + 1;
        if (load && &wanting) xbar_full_cycles <= xbar_full_cycles + 1;
        for (int s = 0; s < SOURCES; s++) begin
          if (!wanting[s] || (load && grant[s])) begin
            waited[s] <= 0;
            if (load && grant[s] && waited[s] == SOURCES - 1)
              xbar_bound_grants <= xbar_bound_grants + 1;
          end else if (load) begin
            waited[s] <= waited[s] + 1;
            if (waited[s] + 1 > xbar_longest_wait) xbar_longest_wait <= waited[s] + 1;
          end
        end
      end
    end
  end

  // MDIO master: the cycle of each MDIO_COMMAND write and of each frame's last busy cycle
  longint mdio_write_cycle  /*verilator public_flat_rw*/ = 0;
  bit     mdio_write_busy   /*verilator public_flat_rw*/ = 1'b0;
  longint mdio_finish_cycle /*verilator public_flat_rw*/ = 0;
  longint mdio_start_cycle  /*verilator public_flat_rw*/ = 0;
  longint mdio_run_cycle    /*verilator public_flat_rw*/ = 0;
  int     mdio_writes       /*verilator public_flat_rw*/ = 0;
  int     mdio_starts       /*verilator public_flat_rw*/ = 0;
  int     mdio_finishes     /*verilator public_flat_rw*/ = 0;
  bit     mdio_was_running  = 1'b0;

  always @(posedge tb_top.dut.core_clk) begin
    mdio_was_running <= tb_top.dut.core.globals.mdio.running;
    if (tb_top.dut.core.globals.mdio.running && !mdio_was_running) mdio_run_cycle <= core_cycle;
    if (tb_top.dut.core.globals.write_access && tb_top.dut.core.globals.reg_address == 16'h300) begin
      mdio_write_cycle <= core_cycle;
      mdio_write_busy  <= tb_top.dut.core.globals.mdio_busy;
      mdio_writes      <= mdio_writes + 1;
    end
    if (tb_top.dut.core.globals.mdio.finish_step) begin
      mdio_finish_cycle <= core_cycle;
      mdio_finishes     <= mdio_finishes + 1;
    end
    if (tb_top.dut.core.globals.mdio_start && !tb_top.dut.core.globals.mdio_busy) begin
      mdio_start_cycle <= core_cycle;
      mdio_starts      <= mdio_starts + 1;
    end
  end

  // trace input, sampled by Python in the middle of each core cycle
  logic [NUM_PORTS-1:0]      trace_valid     /*verilator public_flat_rw*/;
  logic [NUM_PORTS-1:0]      trace_ready     /*verilator public_flat_rw*/;
  logic [NUM_PORTS*22-1:0]   trace_events    /*verilator public_flat_rw*/;
  logic                      trace_arm       /*verilator public_flat_rw*/;
  logic [47:0]               trace_cycle     /*verilator public_flat_rw*/;
  logic [NUM_PORTS-1:0]      engine_queued   /*verilator public_flat_rw*/;

  assign trace_valid  = tb_top.dut.core.trace_valid;
  assign trace_ready  = tb_top.dut.core.trace_ready;
  assign trace_events = tb_top.dut.core.trace;
  assign trace_arm    = tb_top.dut.core.tracer.arm_request;
  assign trace_cycle  = tb_top.dut.core.tracer.cycle_count;

  for (genvar n = 0; n < NUM_PORTS; n++) begin : g_queue
    assign engine_queued[n] = tb_top.dut.core.gen_port[n].engine.trace_queue.held != '0
                              || tb_top.dut.core.gen_port[n].engine.trace_queue.staged
                              || tb_top.dut.core.gen_port[n].engine.trace_queue.out_valid;
  end

  // register access put on the bus by the bench
  // access_start 0 sends it in the first cycle after the core reset ends, 1 in core cycle
  // access_cycle, and 2 access_delay cycles after the next event of counter access_counter.
  // Python must leave the host port idle meanwhile, because the access takes the bus from it.
  bit          access_armed        /*verilator public_flat_rw*/ = 1'b0;
  int          access_start        /*verilator public_flat_rw*/ = 0;
  longint      access_cycle        /*verilator public_flat_rw*/ = 0;
  int          access_counter      /*verilator public_flat_rw*/ = 0;
  int          access_delay        /*verilator public_flat_rw*/ = 0;
  bit          access_write        /*verilator public_flat_rw*/ = 1'b0;
  logic [31:0] access_address      /*verilator public_flat_rw*/ = '0;
  logic [31:0] access_data         /*verilator public_flat_rw*/ = '0;
  int          access_count        /*verilator public_flat_rw*/ = 0;
  bit          access_error        /*verilator public_flat_rw*/ = 1'b0;
  logic [31:0] access_answer       /*verilator public_flat_rw*/ = '0;
  longint      access_sent_cycle   /*verilator public_flat_rw*/ = 0;
  longint      access_answer_cycle /*verilator public_flat_rw*/ = 0;
  bit          access_sent_reset   /*verilator public_flat_rw*/ = 1'b0;
  longint      last_reset_cycle    /*verilator public_flat_rw*/ = 0;
  logic [3:0]  counter_event_now;

  always @(negedge tb_top.dut.core_clk)
    if (tb_top.dut.core_rst) last_reset_cycle <= core_cycle;

  always begin
    wait (access_armed);
    if (access_start == 0) begin
      @(posedge tb_top.dut.core_rst);
      @(negedge tb_top.dut.core_rst);
      @(negedge tb_top.dut.core_clk);
    end else if (access_start == 1) begin
      do @(negedge tb_top.dut.core_clk); while (access_armed && core_cycle < access_cycle);
    end else begin
      do @(negedge tb_top.dut.core_clk);
      while (access_armed && !counter_event_now[access_counter]);
      repeat (access_delay) @(negedge tb_top.dut.core_clk);
    end
    while (tb_top.dut.core.decoder.busy || tb_top.dut.core.decoder.holding
           || tb_top.dut.core.bus_valid)
      @(negedge tb_top.dut.core_clk);

    // Python clears access_armed to call off an access that has not been sent
    if (access_armed) begin
      force tb_top.dut.core.bus_valid      = 1'b1;
      force tb_top.dut.core.bus_write      = access_write;
      force tb_top.dut.core.bus_address    = access_address;
      force tb_top.dut.core.bus_write_data = access_data;
      access_sent_cycle = core_cycle;
      access_sent_reset = tb_top.dut.core_rst;
      @(negedge tb_top.dut.core_clk);
      force tb_top.dut.core.bus_valid = 1'b0;
      do @(negedge tb_top.dut.core_clk); while (!tb_top.dut.core.bus_ready);
      access_answer_cycle = core_cycle;
      access_error        = tb_top.dut.core.bus_error;
      access_answer       = tb_top.dut.core.bus_read_data;
      release tb_top.dut.core.bus_valid;
      release tb_top.dut.core.bus_write;
      release tb_top.dut.core.bus_address;
      release tb_top.dut.core.bus_write_data;
      access_armed = 1'b0;
      access_count = access_count + 1;
    end
  end

  // last core cycles of a bus request, a bus answer and each engine's reset walk
  longint                     bus_valid_cycle /*verilator public_flat_rw*/ = 0;
  longint                     bus_ready_cycle /*verilator public_flat_rw*/ = 0;
  logic [NUM_PORTS-1:0][63:0] walk_last_cycle /*verilator public_flat_rw*/;

  always @(posedge tb_top.dut.core_clk) begin
    if (tb_top.dut.core.bus_valid) bus_valid_cycle <= core_cycle;
    if (tb_top.dut.core.bus_ready) bus_ready_cycle <= core_cycle;
  end

  // step 0 of the operation unit is the reset walk
  for (genvar n = 0; n < NUM_PORTS; n++) begin : g_walk
    longint last = 0;

    always @(posedge tb_top.dut.core_clk)
      if (!tb_top.dut.core_rst && tb_top.dut.core.gen_port[n].engine.step == '0) last <= core_cycle;

    assign walk_last_cycle[n] = last;
  end

  // completion counters, followed by the rule of the interface description
  // Lanes: 0 STALE_COMPLETIONS and 1 FAILED_COMPLETIONS of engine 0, 2 XBAR_FAILED and
  // 3 XBAR_GEN_DROPPED. Each model is also compared with the counter itself in every cycle.
  // A lane set in counter_watch notes the cycle of its next event and clears itself.
  logic [3:0][1:0]  counter_amount;
  logic [3:0]       counter_clear;
  logic [3:0]       counter_read;
  logic [3:0][31:0] counter_actual;
  logic [3:0][31:0] counter_model       /*verilator public_flat_rw*/ = '0;
  logic [3:0][31:0] counter_read_value  /*verilator public_flat_rw*/ = '0;
  logic [3:0][31:0] counter_events      /*verilator public_flat_rw*/ = '0;
  logic [3:0][31:0] counter_clears      /*verilator public_flat_rw*/ = '0;
  logic [3:0][31:0] counter_meetings    /*verilator public_flat_rw*/ = '0;
  logic [3:0][31:0] counter_mismatches  /*verilator public_flat_rw*/ = '0;
  logic [3:0][63:0] counter_meet_cycle  /*verilator public_flat_rw*/ = '0;
  logic [3:0][1:0]  counter_meet_amount /*verilator public_flat_rw*/ = '0;
  logic [3:0][63:0] counter_clear_cycle /*verilator public_flat_rw*/ = '0;
  logic [3:0][63:0] counter_first_event /*verilator public_flat_rw*/ = '0;
  logic [3:0]       counter_watch       /*verilator public_flat_rw*/ = '0;

  assign counter_amount[0] = 2'(tb_top.dut.core.gen_port[0].engine.store_a_valid
                                && tb_top.dut.core.gen_port[0].engine.store_a_stale)
                           + 2'(tb_top.dut.core.gen_port[0].engine.store_b_valid
                                && tb_top.dut.core.gen_port[0].engine.store_b_stale);
  assign counter_amount[1] = 2'(tb_top.dut.core.gen_port[0].engine.failing_a)
                           + 2'(tb_top.dut.core.gen_port[0].engine.failing_b);
  assign counter_amount[2] = 2'(tb_top.dut.core.crossbar.sweep_emit[0])
                           + 2'(tb_top.dut.core.crossbar.sweep_emit[1]);
  assign counter_amount[3] = 2'(tb_top.dut.core.crossbar.dropped[0])
                           + 2'(tb_top.dut.core.crossbar.dropped[1]);

  assign counter_clear[0] = tb_top.dut.core.gen_port[0].engine.stale_clear;
  assign counter_clear[1] = tb_top.dut.core.gen_port[0].engine.failed_clear;
  assign counter_clear[2] = tb_top.dut.core.crossbar.failed_clear;
  assign counter_clear[3] = tb_top.dut.core.crossbar.gen_dropped_clear;

  for (genvar i = 0; i < 2; i++) begin : g_engine_read
    assign counter_read[i] = tb_top.dut.core.gen_port[0].engine.engine_served
                             && !tb_top.dut.core.gen_port[0].engine.request_write
                             && tb_top.dut.core.gen_port[0].engine.request_engine_mapped
                             && tb_top.dut.core.gen_port[0].engine.request_address[5:2] == 4'(4 + i);
  end
  assign counter_read[2] = tb_top.dut.core.globals.read_access
                           && tb_top.dut.core.globals.reg_address == 16'h204;
  assign counter_read[3] = tb_top.dut.core.globals.read_access
                           && tb_top.dut.core.globals.reg_address == 16'h208;

  assign counter_actual[0] = tb_top.dut.core.gen_port[0].engine.stale_completions;
  assign counter_actual[1] = tb_top.dut.core.gen_port[0].engine.failed_completions;
  assign counter_actual[2] = tb_top.dut.core.crossbar.failed_count;
  assign counter_actual[3] = tb_top.dut.core.crossbar.gen_dropped_count;

  for (genvar i = 0; i < 4; i++) begin : g_counter
    assign counter_event_now[i] = counter_amount[i] != 2'd0;

    always @(posedge tb_top.dut.core_clk or posedge tb_top.dut.core_rst) begin
      if (tb_top.dut.core_rst) begin
        counter_model[i] <= '0;
      end else begin
        if (counter_actual[i] != counter_model[i])
          counter_mismatches[i] <= counter_mismatches[i] + 1;
        if (counter_read[i]) counter_read_value[i] <= counter_model[i];
        counter_model[i]  <= 32'(counted_by(counter_model[i], counter_clear[i], counter_amount[i]));
        counter_events[i] <= counter_events[i] + 32'(counter_amount[i]);
        counter_clears[i] <= counter_clears[i] + 32'(counter_clear[i]);
        if (counter_clear[i]) counter_clear_cycle[i] <= core_cycle;
        if (counter_watch[i] && counter_amount[i] != 2'd0) begin
          counter_first_event[i] <= core_cycle;
          counter_watch[i]       = 1'b0;
        end
        if (counter_clear[i] && counter_amount[i] != 2'd0) begin
          counter_meetings[i]    <= counter_meetings[i] + 1;
          counter_meet_cycle[i]  <= core_cycle;
          counter_meet_amount[i] <= counter_amount[i];
        end
      end
    end
  end

  function automatic longint counted_by(input logic [31:0] value, input logic clear,
                                        input logic [1:0] amount);
    longint sum;
    sum = (clear ? 64'd0 : 64'(value)) + 64'(amount);
    return sum > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : sum;
  endfunction

  // MDIO_STATUS reads and the pins of the MDIO master
  longint     mdio_status_cycle /*verilator public_flat_rw*/ = 0;
  logic [3:0] mdc_out           /*verilator public_flat_rw*/;
  logic [3:0] mdio_oe_n         /*verilator public_flat_rw*/;

  always @(posedge tb_top.dut.core_clk)
    if (tb_top.dut.core.globals.read_access && tb_top.dut.core.globals.reg_address == 16'h304)
      mdio_status_cycle <= core_cycle;

  assign mdc_out   = tb_top.dut.mdc;
  assign mdio_oe_n = tb_top.dut.mdio_oe_n;

  // load replies and frames pushed toward the DUT
  // The host port decides a load's reply in the cycle in which it leaves LOAD_SETTLE (state 6).
  longint           load_reply_cycle /*verilator public_flat_rw*/ = 0;
  int               load_replies     /*verilator public_flat_rw*/ = 0;
  logic [3:0][63:0] rx_push_cycle    /*verilator public_flat_rw*/ = '0;
  int               rx_push_seen [4];

  always @(posedge tb_top.dut.core_clk) begin
    if (4'(tb_top.dut.core.command_engine.state) == 4'd6
        && !tb_top.dut.core.command_engine.load_pending && !tb_top.dut.core_rst) begin
      load_reply_cycle <= core_cycle;
      load_replies     <= load_replies + 1;
    end
    if (tb_top.phy0.rx_push != rx_push_seen[0]) rx_push_cycle[0] <= core_cycle;
    if (tb_top.phy1.rx_push != rx_push_seen[1]) rx_push_cycle[1] <= core_cycle;
    if (tb_top.phy2.rx_push != rx_push_seen[2]) rx_push_cycle[2] <= core_cycle;
    if (tb_top.phy3.rx_push != rx_push_seen[3]) rx_push_cycle[3] <= core_cycle;
    rx_push_seen[0] <= tb_top.phy0.rx_push;
    rx_push_seen[1] <= tb_top.phy1.rx_push;
    rx_push_seen[2] <= tb_top.phy2.rx_push;
    rx_push_seen[3] <= tb_top.phy3.rx_push;
  end

  // channel A's completions dropped as of an old generation
  // In rdma_top a core reset discards every read that the bridges hold, so no completion of an
  // old generation reaches the crossbar. The next stale_beats beats that the crossbar takes from
  // channel A are dropped as stale instead, and tb_assertions excuses them.
  int stale_beats  /*verilator public_flat_rw*/ = 0;
  bit stale_forced /*verilator public_flat_rw*/ = 1'b0;

  always @(negedge tb_top.dut.core_clk)
    if (stale_beats > 0 && !stale_forced) begin
      force tb_top.dut.core.crossbar.g_channel[0].head_stale = 1'b1;
      stale_forced = 1'b1;
    end else if (stale_beats <= 0 && stale_forced) begin
      release tb_top.dut.core.crossbar.g_channel[0].head_stale;
      stale_forced = 1'b0;
    end

  always @(posedge tb_top.dut.core_clk)
    if (stale_forced && tb_top.dut.core.crossbar.head_take[0]) stale_beats <= stale_beats - 1;

  // planted fault: channel A's completion FIFO refuses one beat outside a flush
  // Started with +plant_refused_beat, to show that the refused-beat assertion of tb_assertions
  // fires. No test sets it.
  bit plant_refused_beat /*verilator public_flat_rw*/ = 1'b0;
  bit planted_refusal = 1'b0;

  initial if ($test$plusargs("plant_refused_beat")) plant_refused_beat = 1'b1;

  always @(negedge tb_top.dut.clk125)
    if (plant_refused_beat && !planted_refusal
        && tb_top.dut.gen_channel[0].bridge.completion_in_valid
        && tb_top.dut.gen_channel[0].bridge.completion_fifo.wr_running) begin
      planted_refusal = 1'b1;
      force tb_top.dut.gen_channel[0].bridge.completion_in_ready = 1'b0;
      @(negedge tb_top.dut.clk125);
      release tb_top.dut.gen_channel[0].bridge.completion_in_ready;
    end

  // core cycle count moved on
  // Both copies of the count (global registers and trace unit) are forced to cycle_jump_value
  // for one core clock edge, from the falling edge before it to the one after.
  bit          cycle_jump       /*verilator public_flat_rw*/ = 1'b0;
  logic [47:0] cycle_jump_value /*verilator public_flat_rw*/ = '0;
  bit          jumping = 1'b0;

  always @(negedge tb_top.dut.core_clk) begin
    if (jumping) begin
      release tb_top.dut.core.globals.cycle_count;
      release tb_top.dut.core.tracer.cycle_count;
      jumping    = 1'b0;
      cycle_jump = 1'b0;
    end else if (cycle_jump) begin
      force tb_top.dut.core.globals.cycle_count = cycle_jump_value;
      force tb_top.dut.core.tracer.cycle_count  = cycle_jump_value;
      jumping = 1'b1;
    end
  end

  // PLL lock as rdma_core sees it, taken low alone
  // Only the core's lock input is forced, so the reset control keeps the core running and
  // CLOCK_STATUS can be read with bit 0 clear.
  bit core_lock_low /*verilator public_flat_rw*/ = 1'b0;

  always @(core_lock_low)
    if (core_lock_low) force tb_top.dut.core.pll_locked = 1'b0;
    else               release tb_top.dut.core.pll_locked;

  // host port input after a reset
  // At each release of the core reset, or of the usb_clk reset as the core sees it, the cycle is
  // kept with whether a byte was waiting for the port then, and the first byte the port takes
  // afterwards is timed from it.
  longint host_release_cycle    /*verilator public_flat_rw*/ = 0;
  longint host_first_take_cycle /*verilator public_flat_rw*/ = -1;
  bit     host_byte_waiting     /*verilator public_flat_rw*/ = 1'b0;
  logic   core_rst_before = 1'b1;
  logic   usb_reset_before = 1'b1;

  always @(posedge tb_top.dut.core_clk) begin
    core_rst_before  <= tb_top.dut.core_rst;
    usb_reset_before <= tb_top.dut.usb_reset_seen;
    if (!tb_top.dut.core_rst && (core_rst_before || (usb_reset_before
                                                     && !tb_top.dut.usb_reset_seen))) begin
      host_release_cycle    <= core_cycle;
      host_byte_waiting     <= tb_top.dut.host_rx_valid;
      host_first_take_cycle <= (tb_top.dut.host_rx_valid && tb_top.dut.host_rx_ready)
                               ? core_cycle : -1;
    end else if (host_first_take_cycle < 0 && tb_top.dut.host_rx_valid
                 && tb_top.dut.host_rx_ready) begin
      host_first_take_cycle <= core_cycle;
    end
  end

  // host port memory reads
  // Reads that the port hands to the crossbar, and the beats of tag 0x100 that a channel brings
  // with a beat of another tag between them and the read's previous beat.
  int host_reads_issued      /*verilator public_flat_rw*/ = 0;
  int host_beats             /*verilator public_flat_rw*/;
  int host_beats_interleaved /*verilator public_flat_rw*/;

  always @(posedge tb_top.dut.core_clk)
    if (!tb_top.dut.core_rst && tb_top.dut.core.load_valid && tb_top.dut.core.load_ready
        && !tb_top.dut.core.load_request.write)
      host_reads_issued <= host_reads_issued + 1;

  for (genvar c = 0; c < 2; c++) begin : g_host_beats
    host_cpl_t beat;
    bit        open = 1'b0;
    bit        other_between = 1'b0;
    int        beats = 0;
    int        interleaved = 0;

    assign beat = host_cpl_t'(tb_top.dut.channel_completion[c][$bits(host_cpl_t)-1:0]);

    always @(posedge tb_top.dut.core_clk) begin
      if (tb_top.dut.core_rst) begin
        open          <= 1'b0;
        other_between <= 1'b0;
      end else if (tb_top.dut.channel_completion_valid[c]
                   && tb_top.dut.channel_completion_ready[c]) begin
        if (beat.tag == 9'h100) begin
          beats <= beats + 1;
          if (open && other_between) interleaved <= interleaved + 1;
          open          <= !beat.last;
          other_between <= 1'b0;
        end else if (open) begin
          other_between <= 1'b1;
        end
      end
    end
  end

  assign host_beats             = g_host_beats[0].beats + g_host_beats[1].beats;
  assign host_beats_interleaved = g_host_beats[0].interleaved + g_host_beats[1].interleaved;

endmodule

// The checks are bound rather than instantiated in tb_top, because the netlist run copies tb_top
// without the RTL's internal names. Icarus has no bind, so the four-state run goes without them.
`ifdef VERILATOR
bind tb_top tb_assertions checks ();
bind tb_top tb_hooks hooks ();
`endif
