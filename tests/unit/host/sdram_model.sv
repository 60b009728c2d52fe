// Behavioural 512 Mb x32 SDR SDRAM with timing checks, for the host unit tests
`timescale 1ns / 1ps

module sdram_model #(
  parameter real POWER_UP_NS      = 200000.0,
  parameter int  INIT_REFRESHES   = 8,
  parameter real CLOCK_NS         = 8.0,
  parameter real T_RCD_NS         = 21.0,
  parameter real T_RP_NS          = 21.0,
  parameter real T_RAS_NS         = 42.0,
  parameter real T_RAS_MAX_NS     = 100000.0,
  parameter real T_RC_NS          = 63.0,
  parameter real T_RRD_NS         = 14.0,
  parameter real T_RFC_NS         = 63.0,
  parameter int  T_WR_CLOCKS      = 2,
  parameter int  T_MRD_CLOCKS     = 2,
  parameter real T_AC_NS          = 5.4,
  parameter real T_OH_NS          = 2.5,
  parameter real T_REFI_NS        = 7800.0,
  parameter int  POSTPONED_REFRESHES = 8,
  parameter int  CAS_LATENCY      = 3,
  parameter int  SEED             = 0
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
  input  logic [31:0] dq_from_controller,
  input  logic        controller_drives,
  output logic [31:0] dq_to_controller,
  output logic        model_drives
);

  // memory, by {row, bank, column}; unwritten words read as a pattern of their address
  logic [31:0] memory [int unsigned];

  function automatic logic [31:0] pattern(input int unsigned word_address);
    logic [31:0] value;
    value = word_address * 32'h9E37_79B1;
    return value ^ {word_address[7:0], word_address[15:8], 16'(SEED)};
  endfunction

  function automatic logic [31:0] read_word(input int unsigned word_address);
    if (memory.exists(word_address)) return memory[word_address];
    return pattern(word_address);
  endfunction

  function automatic void write_word(input int unsigned word_address, input logic [31:0] value);
    memory[word_address] = value;
  endfunction

  int unsigned errors;
  int unsigned refreshes;
  real         longest_refresh_gap;
  real         first_refresh_time;
  real         last_refresh_time;
  bit          initialized;
  real         refresh_debt;
  real         debt_time;
  bit          debt_overdue;

  typedef enum int { POWERED, PRECHARGED, REFRESHED, READY } init_state_t;
  init_state_t init_state;
  int          init_refresh_count;
  real         power_up_start;

  bit          bank_active [4];
  logic [12:0] bank_row    [4];
  real         bank_activate_time [4];
  bit          bank_overdue [4];
  real         bank_precharge_time [4];
  real         bank_last_write [4];
  real         last_activate_time;
  real         last_refresh_command;
  real         last_mode_time;
  real         last_command_edge;
  longint      edge_count;
  longint      last_write_edge [4];
  longint      mode_edge;
  int          read_generation;
  int          presented_generation;

  function automatic void fail(input string message);
    errors++;
    $display("%0t sdram_model: %s", $realtime, message);
  endfunction

  initial begin
    errors              = 0;
    refreshes           = 0;
    longest_refresh_gap = 0.0;
    first_refresh_time  = -1.0;
    last_refresh_time   = -1.0;
    initialized         = 1'b0;
    refresh_debt        = 0.0;
    debt_time           = 0.0;
    debt_overdue        = 1'b0;
    init_state          = POWERED;
    init_refresh_count  = 0;
    power_up_start      = -1.0;
    last_activate_time  = -1.0e9;
    last_refresh_command = -1.0e9;
    last_mode_time      = -1.0e9;
    edge_count          = 0;
    mode_edge           = -100;
    for (int b = 0; b < 4; b++) begin
      bank_active[b]         = 1'b0;
      bank_overdue[b]        = 1'b0;
      bank_activate_time[b]  = -1.0e9;
      bank_precharge_time[b] = -1.0e9;
      last_write_edge[b]     = -100;
    end
    dq_to_controller = 32'hBAD0_BAD0;
    model_drives     = 1'b0;
    read_generation      = 0;
    presented_generation = 0;
  end

  // read data window, one word per READ

  task automatic present(input logic [31:0] value, input int generation);
    fork
      begin
        #((CAS_LATENCY - 1) * CLOCK_NS + T_AC_NS);
        dq_to_controller     = value;
        model_drives         = 1'b1;
        presented_generation = generation;
        #(CLOCK_NS - T_AC_NS + T_OH_NS);
        if (presented_generation == generation) begin
          dq_to_controller = 32'hBAD0_BAD0;
          model_drives     = 1'b0;
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    real now;
    int unsigned word_address;
    logic [3:0] command;
    now = $realtime;
    edge_count++;
    command = {cs_n, ras_n, cas_n, we_n};

    if (model_drives && controller_drives) fail("both sides drive DQ");
    check_open_rows(now);
    check_refresh_debt(now);

    // CKE low is power-down, which keeps open rows open. The power-up wait runs once, from the
    // first edge with CKE high.
    if (cke) begin
      if (power_up_start < 0.0) power_up_start = now;

      if (!cs_n && command != 4'b0111 && (edge_count - mode_edge) < T_MRD_CLOCKS)
        fail("command inside tMRD");

      case (command[2:0])
        3'b111: ;  // NOP

        3'b011: begin  // ACTIVATE
          if (cs_n) ;
          else if (init_state != READY) fail("ACTIVATE before initialization");
          else if (bank_active[ba]) fail($sformatf("ACTIVATE to open bank %0d", ba));
          else begin
            if (now - bank_activate_time[ba] < T_RC_NS - 0.01) fail("tRC");
            if (now - bank_precharge_time[ba] < T_RP_NS - 0.01) fail("tRP before ACTIVATE");
            if (now - last_activate_time < T_RRD_NS - 0.01) fail("tRRD");
            if (now - last_refresh_command < T_RFC_NS - 0.01) fail("tRFC before ACTIVATE");
            bank_active[ba]        = 1'b1;
            bank_overdue[ba]       = 1'b0;
            bank_row[ba]           = addr;
            bank_activate_time[ba] = now;
            last_activate_time     = now;
          end
        end

        3'b101, 3'b100: begin  // READ, WRITE
          if (cs_n) ;
          else if (!bank_active[ba]) fail($sformatf("column access to closed bank %0d", ba));
          else begin
            if (now - bank_activate_time[ba] < T_RCD_NS - 0.01) fail("tRCD");
            if (addr[10]) fail("auto precharge is not expected");
            word_address = {bank_row[ba], ba, addr[8:0]};
            if (command[0]) begin
              if (dqm != 4'b0000) fail("DQM set on a READ");
              read_generation++;
              present(read_word(word_address), read_generation);
            end else begin
              logic [31:0] value;
              if (!controller_drives) fail("WRITE without data driven");
              value = read_word(word_address);
              for (int lane = 0; lane < 4; lane++)
                if (!dqm[lane]) value[lane*8 +: 8] = dq_from_controller[lane*8 +: 8];
              write_word(word_address, value);
              last_write_edge[ba] = edge_count;
            end
          end
        end

        3'b010: begin  // PRECHARGE
          if (cs_n) ;
          else begin
            for (int b = 0; b < 4; b++) begin
              if (addr[10] || b == int'(ba)) begin
                if (bank_active[b]) begin
                  if (now - bank_activate_time[b] < T_RAS_NS - 0.01) fail("tRAS");
                  if (edge_count - last_write_edge[b] < T_WR_CLOCKS) fail("tWR");
                end
                bank_active[b]         = 1'b0;
                bank_precharge_time[b] = now;
              end
            end
            if (init_state == POWERED) begin
              if (addr[10] && now - power_up_start >= POWER_UP_NS - 0.01) init_state = PRECHARGED;
              else fail("PRECHARGE ALL before the power-up wait");
            end
          end
        end

        3'b001: begin  // AUTO REFRESH
          if (cs_n) ;
          else begin
            for (int b = 0; b < 4; b++) begin
              if (bank_active[b]) fail("REFRESH with an open bank");
              if (now - bank_precharge_time[b] < T_RP_NS - 0.01) fail("tRP before REFRESH");
              if (now - bank_activate_time[b] < T_RC_NS - 0.01) fail("tRC before REFRESH");
            end
            if (now - last_refresh_command < T_RFC_NS - 0.01) fail("tRFC");
            last_refresh_command = now;
            if (initialized) refresh_debt = (refresh_debt > 1.0) ? refresh_debt - 1.0 : 0.0;
            if (init_state == POWERED) fail("REFRESH before PRECHARGE ALL");
            else if (init_state == PRECHARGED) begin
              init_refresh_count++;
              if (init_refresh_count == INIT_REFRESHES) init_state = REFRESHED;
            end else if (init_state == READY) begin
              if (last_refresh_time >= 0.0 && now - last_refresh_time > longest_refresh_gap)
                longest_refresh_gap = now - last_refresh_time;
              if (first_refresh_time < 0.0) first_refresh_time = now;
              last_refresh_time = now;
              refreshes++;
            end
          end
        end

        3'b000: begin  // LOAD MODE REGISTER
          if (cs_n) ;
          else begin
            for (int b = 0; b < 4; b++) if (bank_active[b]) fail("LOAD MODE with an open bank");
            if (init_state != REFRESHED && init_state != READY) fail("LOAD MODE before the refreshes");
            if (addr != 13'h030 || ba != 2'b00) fail($sformatf("mode word %h, expected CL3 BL1", addr));
            if (!initialized) debt_time = now;
            init_state  = READY;
            initialized = 1'b1;
            mode_edge   = edge_count;
          end
        end

        default: if (!cs_n) fail($sformatf("unexpected command %b", command));
      endcase
    end
  end

  // An open row must be closed within tRAS max, in power-down too.
  function automatic void check_open_rows(input real now);
    for (int b = 0; b < 4; b++) begin
      if (bank_active[b] && !bank_overdue[b] && now - bank_activate_time[b] > T_RAS_MAX_NS) begin
        fail($sformatf("bank %0d open for %0.1f us, longer than tRAS max", b,
                       (now - bank_activate_time[b]) / 1000.0));
        bank_overdue[b] = 1'b1;
      end
    end
  endfunction

  // Refresh debt grows by one every tREFI from the first initialization on, through power-down
  // and controller resets, and each auto refresh pays one back. Refreshes issued ahead earn no
  // credit. The refresh due and POSTPONED_REFRESHES more may be owed, which keeps 8,192
  // refreshes inside 64 ms with a check that can run at every edge.
  function automatic void check_refresh_debt(input real now);
    if (!initialized) return;
    refresh_debt += (now - debt_time) / T_REFI_NS;
    debt_time = now;
    if (refresh_debt > real'(POSTPONED_REFRESHES + 1)) begin
      if (!debt_overdue)
        fail($sformatf("%0.1f refreshes owed, %0.1f us after the last refresh", refresh_debt,
                       (now - last_refresh_command) / 1000.0));
      debt_overdue = 1'b1;
    end else begin
      debt_overdue = 1'b0;
    end
  endfunction

  // for the end of a run, when the clock may stop
  function automatic void final_check();
    check_open_rows($realtime);
    check_refresh_debt($realtime);
  endfunction

  // refresh interval over the whole run
  function automatic real refresh_average();
    if (refreshes < 2) return 0.0;
    return (last_refresh_time - first_refresh_time) / real'(refreshes - 1);
  endfunction

endmodule
