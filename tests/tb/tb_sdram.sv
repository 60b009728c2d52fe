// SDR SDRAM model, 512 Mb x32 (4 banks, 8,192 rows, 512 columns), CL3, with timing checks
//
// The figures are those of a -6 speed grade part and are assumed. Every violation is printed and
// counted in violations, which the testbench checks after each step.

// Board models keep their state in variables that start from declared values and are updated
// with blocking assignments in event-driven processes, as a behavioural model of a part does.
// Computed delays are never zero.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
module tb_sdram #(
  parameter string NAME = "sdram"
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);
  timeunit 1ps;
  timeprecision 1ps;

  // timing, ps
  localparam longint T_RCD     = 18_000;
  localparam longint T_RP      = 18_000;
  localparam longint T_RAS     = 42_000;
  localparam longint T_RAS_MAX = 100_000_000;
  localparam longint T_RC      = 60_000;
  localparam longint T_RRD     = 12_000;
  localparam longint T_RFC     = 60_000;
  localparam longint T_REFI    = 7_812_500;
  localparam longint T_XSR     = 70_000;
  localparam longint T_INIT    = 100_000_000;
  localparam longint T_AC      = 5_400;
  localparam longint T_OH      = 2_500;
  localparam longint T_IS      = 1_500;
  localparam longint T_IH      = 800;
  // cycles
  localparam int     T_WR_CK   = 2;
  localparam int     T_MRD_CK  = 2;
  localparam int     CL        = 3;
  // refreshes that may be postponed, or counted ahead
  localparam longint POSTPONED = 8;
  localparam longint WATCH_STEP = 1_000_000;

  localparam int WORDS = 1 << 24;

  logic [31:0] mem [WORDS];

  // status and backdoor
  int     violations   /*verilator public_flat_rw*/ = 0;
  int     last_code    /*verilator public_flat_rw*/ = 0;
  longint last_ps      /*verilator public_flat_rw*/ = 0;
  int     refreshes    /*verilator public_flat_rw*/ = 0;
  int     activates    /*verilator public_flat_rw*/ = 0;
  int     reads        /*verilator public_flat_rw*/ = 0;
  int     writes       /*verilator public_flat_rw*/ = 0;
  int     inits        /*verilator public_flat_rw*/ = 0;
  int     suspended    /*verilator public_flat_rw*/ = 0;
  int     self_refreshes /*verilator public_flat_rw*/ = 0;
  bit     pin_timing   /*verilator public_flat_rw*/ = 1'b1;
  int     load_request /*verilator public_flat_rw*/ = 0;
  int     load_done    /*verilator public_flat_rw*/ = 0;
  int     dump_request /*verilator public_flat_rw*/ = 0;
  int     dump_done    /*verilator public_flat_rw*/ = 0;
  int     dump_first   /*verilator public_flat_rw*/ = 0;
  int     dump_last    /*verilator public_flat_rw*/ = 0;

  // violation codes, reported to Python as last_code
  localparam int V_INIT      = 1;
  localparam int V_MODE      = 2;
  localparam int V_TRCD      = 3;
  localparam int V_TRP       = 4;
  localparam int V_TRAS      = 5;
  localparam int V_TRC       = 6;
  localparam int V_TWR       = 7;
  localparam int V_TRFC      = 8;
  localparam int V_REFRESH   = 9;
  localparam int V_TRRD      = 10;
  localparam int V_TMRD      = 11;
  localparam int V_STATE     = 12;
  localparam int V_CONTEND   = 13;
  localparam int V_SETUP     = 14;
  localparam int V_HOLD      = 15;
  localparam int V_CKE       = 16;
  localparam int V_TXSR      = 17;

  string file_directory;

  initial begin
    if (!$value$plusargs("tb_mem_dir=%s", file_directory)) file_directory = ".";
    if ($test$plusargs("sdram_no_pin_timing")) pin_timing = 1'b0;
  end

  task automatic violation(input int code, input string text);
    violations++;
    last_code = code;
    last_ps = $time;
    if (violations <= 200) $display("%m: ERROR at %0t ps: %s", $time, text);
  endtask

  // backdoor
  always @(load_request) begin
    if (load_request != load_done)
      $readmemh($sformatf("%s/%s_load.hex", file_directory, NAME), mem);
    load_done = load_request;
  end

  always @(dump_request) begin
    if (dump_request != dump_done)
      $writememh($sformatf("%s/%s_dump.hex", file_directory, NAME), mem, dump_first, dump_last);
    dump_done = dump_request;
  end

  // Command decode

  typedef enum logic [3:0] {
    C_INHIBIT, C_NOP, C_ACTIVE, C_READ, C_WRITE, C_BURST_STOP, C_PRECHARGE, C_REFRESH, C_MODE
  } command_t;

  function automatic command_t decode();
    if (cs_n) return C_INHIBIT;
    case ({ras_n, cas_n, we_n})
      3'b111:  return C_NOP;
      3'b011:  return C_ACTIVE;
      3'b101:  return C_READ;
      3'b100:  return C_WRITE;
      3'b110:  return C_BURST_STOP;
      3'b010:  return C_PRECHARGE;
      3'b001:  return C_REFRESH;
      default: return C_MODE;
    endcase
  endfunction

  // bank state
  logic        bank_open    [4];
  logic        bank_overdue [4];
  logic [12:0] bank_row     [4];
  longint      bank_activate[4];
  longint      bank_precharge[4];
  longint      bank_ready   [4];
  longint      bank_last_write[4];

  // mode
  logic        mode_set = 1'b0;
  int          burst_length = 1;
  logic        burst_interleaved = 1'b0;
  logic        write_single = 1'b0;

  // initialization and refresh accounting
  longint      first_edge = -1;
  logic        precharged_all = 1'b0;
  int          init_refreshes = 0;
  logic        initialized = 1'b0;
  longint      refresh_origin = 0;
  int          refreshes_since = 0;
  longint      refresh_busy_until = 0;
  longint      last_refresh = 0;
  logic        refresh_lapsed = 1'b0;
  logic        cke_previous = 1'b0;
  logic        self_refresh = 1'b0;
  longint      self_refresh_exit = -1_000_000;
  int          mode_cycle = -100;
  longint      last_activate = -1_000_000;
  int          cycle = 0;
  longint      clock_period = 8000;
  longint      last_edge = 0;
  longint      input_change = -1_000_000;
  longint      dq_change = -1_000_000;
  longint      edge_time = -1_000_000;

  // read output schedule, indexed by the cycle whose edge samples the word
  localparam int SCHED = 16;
  logic        out_valid [SCHED];
  logic [31:0] out_data  [SCHED];
  logic [3:0]  out_mask  [SCHED];

  // active bursts
  logic        read_active = 1'b0;
  logic        write_active = 1'b0;
  int          burst_bank;
  logic [8:0]  burst_column;
  int          burst_index;
  logic        burst_auto_precharge;

  initial begin
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 1'b0;
      bank_overdue[b] = 1'b0;
      bank_activate[b] = -1_000_000;
      bank_precharge[b] = -1_000_000;
      bank_ready[b] = 0;
      bank_last_write[b] = -1_000_000;
    end
    for (int i = 0; i < SCHED; i++) begin
      out_valid[i] = 1'b0;
      out_mask[i] = 4'h0;
    end
  end

  function automatic logic [8:0] burst_address(input logic [8:0] start, input logic [8:0] index);
    logic [8:0] mask;
    mask = (burst_length >= 512) ? 9'h1FF : 9'(burst_length - 1);
    if (burst_interleaved) return (start & ~mask) | ((start ^ index) & mask);
    return (start & ~mask) | ((start + index) & mask);
  endfunction

  function automatic logic [23:0] word_index(input logic [1:0] bank, input logic [12:0] row,
                                             input logic [8:0] column);
    return {bank, row, column};
  endfunction

  // End the current burst at this edge. A burst with auto precharge starts its precharge here.
  task automatic end_burst(input longint now);
    longint start;
    if (burst_auto_precharge && (read_active || write_active)) begin
      start = write_active ? bank_last_write[burst_bank] + T_WR_CK * clock_period : now;
      if (start < bank_activate[burst_bank] + T_RAS) start = bank_activate[burst_bank] + T_RAS;
      bank_open[burst_bank] = 1'b0;
      bank_precharge[burst_bank] = start;
      bank_ready[burst_bank] = start + T_RP;
    end
    read_active = 1'b0;
    write_active = 1'b0;
  endtask

  function automatic int slot(input int sample_cycle);
    return sample_cycle % SCHED;
  endfunction

  // Cancel read words sampled at or after the given cycle. Only the scheduled horizon is
  // cleared, because further slots of the ring alias words still waiting to leave.
  task automatic cancel_reads(input int from_cycle);
    for (int c = from_cycle; c <= cycle + CL + 8; c++) out_valid[slot(c)] = 1'b0;
  endtask

  function automatic logic read_on_bus(input int sample_cycle);
    return out_valid[slot(sample_cycle)] && out_mask[slot(sample_cycle)] != 4'hF;
  endfunction

  int     read_cycle;
  int     read_scheduled;

  always @(posedge clk) begin
    longint   now;
    command_t command;
    int       bank;
    logic     all_banks;
    now = $time;
    cycle++;
    if (last_edge > 0) clock_period = now - last_edge;
    last_edge = now;
    edge_time = now;
    if (pin_timing && initialized && now - input_change < T_IS)
      violation(V_SETUP, $sformatf("command or address changed %0d ps before CLK, tIS is %0d ps",
                                   now - input_change, T_IS));
    if (first_edge < 0) first_edge = now;
    out_valid[slot((cycle - 1))] = 1'b0;

    // output lane masks for the word sampled two edges later
    out_mask[slot((cycle + 2))] = dqm;

    // CKE low is power-down or clock suspend, which a controller in reset may cause. Suspend is
    // not modelled: the burst and its pending read data end here, and the controller must run
    // its initialization again before the next access.
    if (cke !== 1'b1) begin
      if (read_active || write_active) begin
        read_active = 1'b0;
        write_active = 1'b0;
        cancel_reads(cycle);
        suspended++;
      end

      // REFRESH as CKE falls enters self refresh
      if (cke_previous === 1'b1 && !self_refresh && decode() == C_REFRESH) begin
        for (int b = 0; b < 4; b++) begin
          if (bank_open[b]) violation(V_STATE, "SELF REFRESH with an open bank");
          else if (now < bank_ready[b]) violation(V_TRP, "SELF REFRESH within tRP");
        end
        if (now < refresh_busy_until) violation(V_TRFC, "SELF REFRESH within tRFC of REFRESH");
        if (!initialized) violation(V_INIT, "SELF REFRESH before initialization");
        self_refresh = 1'b1;
        self_refreshes++;
      end
    end else begin
      command = decode();
      bank = int'(ba);
      all_banks = addr[10];

      // self refresh exit restarts the refresh accounting
      if (self_refresh) begin
        self_refresh = 1'b0;
        self_refresh_exit = now;
        restart_refresh(now);
      end

      // tRFC, tMRD, tXSR and power-up lockout
      if (command != C_INHIBIT && command != C_NOP) begin
        if (now < refresh_busy_until) violation(V_TRFC, "command within tRFC of REFRESH");
        if (now - self_refresh_exit < T_XSR)
          violation(V_TXSR, "command within tXSR of self refresh exit");
        if (cycle - mode_cycle < T_MRD_CK) violation(V_TMRD, "command within tMRD of LOAD MODE");
        if (!initialized && !precharged_all && now - first_edge < T_INIT)
          violation(V_INIT, "command before the 100 us power-up wait");
      end

      // a write burst takes one word per edge until another command ends it
      if (write_active) begin
        if (command == C_NOP || command == C_INHIBIT || command == C_ACTIVE ||
            command == C_REFRESH || command == C_MODE ||
            (command == C_PRECHARGE && !all_banks && bank != burst_bank)) begin
          store_word(now);
          if (burst_index >= burst_length || write_single) end_burst(now);
        end
      end

      // a read burst ends BL edges after its READ, a full-page burst only when interrupted
      if (read_active) begin
        if (burst_length < 512 && cycle - read_cycle >= burst_length) begin
          end_burst(now);
        end else if (burst_length == 512) begin
          schedule_read(read_cycle + CL + read_scheduled, 9'(read_scheduled));
          read_scheduled++;
        end
      end

      case (command)
        C_ACTIVE: begin
          activates++;
          if (!initialized) violation(V_INIT, "ACTIVE before initialization");
          if (bank_open[bank]) violation(V_STATE, "ACTIVE to an open bank");
          if (now < bank_ready[bank] || now - bank_precharge[bank] < T_RP)
            violation(V_TRP, $sformatf("ACTIVE to bank %0d within tRP", bank));
          if (now - bank_activate[bank] < T_RC)
            violation(V_TRC, $sformatf("ACTIVE to bank %0d within tRC", bank));
          if (now - last_activate < T_RRD) violation(V_TRRD, "ACTIVE within tRRD");
          if (initialized && (now - refresh_origin) / T_REFI - longint'(refreshes_since) >= 2)
            violation(V_REFRESH, "refresh more than one interval behind");
          bank_open[bank] = 1'b1;
          bank_overdue[bank] = 1'b0;
          bank_row[bank] = addr;
          bank_activate[bank] = now;
          last_activate = now;
        end

        C_READ, C_WRITE: begin
          if (!initialized) violation(V_INIT, "READ or WRITE before initialization");
          if (!bank_open[bank]) violation(V_STATE, $sformatf("READ or WRITE to closed bank %0d", bank));
          else if (now - bank_activate[bank] < T_RCD)
            violation(V_TRCD, $sformatf("READ or WRITE to bank %0d within tRCD", bank));
          if ((read_active || write_active) && burst_auto_precharge && burst_bank == bank)
            violation(V_STATE, "column command interrupts a burst with auto precharge in its bank");
          end_burst(now);
          burst_bank = bank;
          burst_column = addr[8:0];
          burst_index = 0;
          burst_auto_precharge = addr[10];
          if (command == C_READ) begin
            reads++;
            cancel_reads(cycle + CL);
            read_cycle = cycle;
            read_scheduled = 0;
            while (read_scheduled < burst_length && read_scheduled < 8) begin
              schedule_read(cycle + CL + read_scheduled, 9'(read_scheduled));
              read_scheduled++;
            end
            read_active = 1'b1;
          end else begin
            writes++;
            if (read_on_bus(cycle) || read_on_bus(cycle + 1) || read_on_bus(cycle + 2))
              violation(V_CONTEND, "WRITE while read data is due on DQ (mask it with DQM)");
            cancel_reads(cycle);
            write_active = 1'b1;
            store_word(now);
            if (burst_length == 1 || write_single) end_burst(now);
          end
        end

        C_BURST_STOP: begin
          if (read_active) cancel_reads(cycle + CL);
          read_active = 1'b0;
          write_active = 1'b0;
        end

        C_PRECHARGE: begin
          if (read_active && (all_banks || bank == burst_bank)) begin
            cancel_reads(cycle + CL);
            read_active = 1'b0;
          end
          if (write_active && (all_banks || bank == burst_bank)) write_active = 1'b0;
          for (int b = 0; b < 4; b++) begin
            if (all_banks || b == bank) begin
              if (bank_open[b]) begin
                if (now - bank_activate[b] < T_RAS)
                  violation(V_TRAS, $sformatf("PRECHARGE of bank %0d within tRAS", b));
                if (now - bank_last_write[b] < T_WR_CK * clock_period)
                  violation(V_TWR, $sformatf("PRECHARGE of bank %0d within tWR", b));
                bank_precharge[b] = now;
                bank_ready[b] = now + T_RP;
                bank_open[b] = 1'b0;
              end
            end
          end
          if (all_banks && !initialized) precharged_all = 1'b1;
        end

        C_REFRESH: begin
          refreshes++;
          for (int b = 0; b < 4; b++) begin
            if (bank_open[b]) violation(V_STATE, "REFRESH with an open bank");
            else if (now < bank_ready[b]) violation(V_TRP, "REFRESH within tRP");
          end
          if (!initialized && !precharged_all) violation(V_INIT, "REFRESH before PRECHARGE ALL");
          refresh_busy_until = now + T_RFC;
          refreshes_since++;
          last_refresh = now;
          // A lapse is reported once, and credit is capped so that it never hides a later one.
          if (refresh_lapsed) restart_refresh(now);
          else if (initialized && longint'(refreshes_since) - refresh_intervals(now) > POSTPONED)
            refreshes_since = int'(refresh_intervals(now) + POSTPONED);
          if (!initialized) init_refreshes++;
          check_initialized(now);
        end

        C_MODE: begin
          for (int b = 0; b < 4; b++)
            if (bank_open[b] || now < bank_ready[b]) violation(V_STATE, "LOAD MODE with a bank not idle");
          if (addr[6:4] != 3'd3) violation(V_MODE, $sformatf("CAS latency %0d, must be 3", addr[6:4]));
          if (addr[12:10] != 3'd0 || addr[8:7] != 2'd0) violation(V_MODE, "reserved mode bits set");
          case (addr[2:0])
            3'd0: burst_length = 1;
            3'd1: burst_length = 2;
            3'd2: burst_length = 4;
            3'd3: burst_length = 8;
            3'd7: burst_length = 512;
            default: violation(V_MODE, "reserved burst length");
          endcase
          if (addr[2:0] == 3'd7 && addr[3]) violation(V_MODE, "full page burst must be sequential");
          burst_interleaved = addr[3];
          write_single = addr[9];
          mode_set = 1'b1;
          mode_cycle = cycle;
          // Initialization after a controller reset is legal, so the refresh accounting restarts.
          if (initialized) begin
            inits++;
            restart_refresh(now);
          end
          check_initialized(now);
        end

        default: ;
      endcase
    end

    cke_previous = cke;
    check_limits(now);
    drive_next(cycle);
  end

  task automatic check_initialized(input longint now);
    if (!initialized && precharged_all && init_refreshes >= 2 && mode_set) begin
      initialized = 1'b1;
      inits++;
      restart_refresh(now);
    end
  endtask

  task automatic restart_refresh(input longint now);
    refresh_origin = now;
    refreshes_since = 0;
    last_refresh = now;
    refresh_lapsed = 1'b0;
  endtask

  function automatic longint refresh_intervals(input longint now);
    return (now - refresh_origin) / T_REFI;
  endfunction

  // tRAS max and the refresh requirement hold at all times, with CKE low and with the clock
  // stopped, so they are checked at every edge and every WATCH_STEP as well.
  task automatic check_limits(input longint now);
    longint behind;
    for (int b = 0; b < 4; b++)
      if (bank_open[b] && !bank_overdue[b] && now - bank_activate[b] > T_RAS_MAX) begin
        violation(V_TRAS, $sformatf("bank %0d open longer than tRAS max", b));
        bank_overdue[b] = 1'b1;
      end

    if (!initialized || self_refresh || refresh_lapsed) return;
    behind = refresh_intervals(now) - longint'(refreshes_since);
    if (now - last_refresh > (POSTPONED + 1) * T_REFI || behind > POSTPONED) begin
      refresh_lapsed = 1'b1;
      violation(V_REFRESH, $sformatf("%0d ns since the last refresh, %0d intervals behind",
                                     (now - last_refresh) / 1000, behind));
    end
  endtask

  initial forever begin
    #(WATCH_STEP);
    check_limits($time);
  end

  task automatic store_word(input longint now);
    logic [23:0] index;
    logic [31:0] value;
    if (pin_timing && now - dq_change < T_IS) violation(V_SETUP, "write data changed within tIS before CLK");
    index = word_index(2'(burst_bank), bank_row[burst_bank], burst_address(burst_column, 9'(burst_index)));
    value = mem[index];
    for (int lane = 0; lane < 4; lane++)
      if (!dqm[lane]) value[8*lane +: 8] = dq[8*lane +: 8];
    mem[index] = value;
    if (dqm != 4'hF) bank_last_write[burst_bank] = now;
    burst_index++;
  endtask

  task automatic schedule_read(input int sample_cycle, input logic [8:0] index);
    out_valid[slot(sample_cycle)] = 1'b1;
    out_data[slot(sample_cycle)] =
      mem[word_index(2'(burst_bank), bank_row[burst_bank], burst_address(burst_column, index))];
  endtask

  // Read data on DQ
  //
  // The word sampled at edge n is driven from tAC after edge n - 1 to tOH after edge n, both
  // moved by the board round trip. Between tOH and tAC the lanes carry inverted data, so a
  // capture edge outside the data eye fails the data compare instead of passing by luck.

  longint      round_trip_ps /*verilator public_flat_rw*/ = 0;
  logic [31:0] drive_data = '0;
  logic [3:0]  drive_enable = 4'h0;

  initial begin
    if (!$value$plusargs("sdram_round_trip_ps=%d", round_trip_ps)) round_trip_ps = 0;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign dq[8*lane +: 8] = drive_enable[lane] ? drive_data[8*lane +: 8] : 8'hzz;
  end

  // lane changes planned at each edge
  logic        plan_active [SCHED];
  logic        plan_valid  [SCHED];
  logic [31:0] plan_data   [SCHED];
  logic [3:0]  plan_enable [SCHED];
  int          plans_made = 0;
  int          holds_done = 0;
  int          accesses_done = 0;

  // A forked process takes the oldest plan not yet served, because they all wait the same time.
  // It never reads the variables of the task after its delay. Icarus would show it those of the
  // next call, and Verilator does the same for a delayed nonblocking assignment, which moves
  // every read word one edge early.
  task automatic drive_next(input int this_cycle);
    logic valid_now;
    int   entry;
    valid_now = out_valid[slot(this_cycle)];
    entry = plans_made % SCHED;
    plan_valid[entry] = out_valid[slot((this_cycle + 1))];
    plan_data[entry] = out_data[slot((this_cycle + 1))];
    plan_enable[entry] = plan_valid[entry] ? ~out_mask[slot((this_cycle + 1))] : 4'h0;
    plan_active[entry] = valid_now || plan_valid[entry];
    if (!plan_active[entry] && drive_enable == 4'h0) return;

    plans_made++;
    fork
      begin
        #(T_OH + round_trip_ps);
        hold_lanes();
        if (pin_timing) #(T_AC - T_OH);
        access_lanes();
      end
    join_none
  endtask

  task automatic hold_lanes();
    int entry;
    entry = holds_done % SCHED;
    holds_done++;
    if (pin_timing && plan_active[entry]) drive_data = ~drive_data;
    if (pin_timing && !plan_valid[entry]) drive_enable = 4'h0;
  endtask

  task automatic access_lanes();
    int entry;
    entry = accesses_done % SCHED;
    accesses_done++;
    drive_data = plan_data[entry];
    drive_enable = plan_enable[entry];
  endtask

  // Input setup and hold at the pins

  always @(cs_n, ras_n, cas_n, we_n, ba, addr, dqm, cke) begin
    input_change = $time;
    if (pin_timing && initialized && $time - edge_time < T_IH)
      violation(V_HOLD, $sformatf("command or address changed %0d ps after CLK, tIH is %0d ps",
                                  $time - edge_time, T_IH));
  end

  always @(dq) begin
    if (drive_enable == 4'h0) begin
      dq_change = $time;
      if (pin_timing && write_active && $time - edge_time < T_IH)
        violation(V_HOLD, "write data changed within tIH of CLK");
    end
  end


endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
