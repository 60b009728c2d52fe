// SDR SDRAM controller for one 512 Mb x32 part at 125 MHz, CL3, burst length 1.
// Each command opens its row, issues one READ or WRITE per word on consecutive columns, and
// closes the row again (close-page), so the next command may go to any bank and row. Auto
// refresh runs between commands. Pin outputs come from I/O registers behind one fabric
// register stage, and read data is captured in the input register of the DQ pads.
// The controller's own reset comes only with a loss of PLL lock and at power-up. Only the first
// power-on reset after FPGA configuration waits 200 us before initializing. After any later reset
// a row may still be open, so we precharge all banks at once and then refresh and load the mode
// again. A reset of the bridge alone, which every button press gives, only halts the controller:
// the access in progress ends and its row is closed, no command is taken, and refresh goes on.
module sdram_ctrl #(
  // Timing in clk125 cycles, from assumed datasheet figures of an IS42S32160-class -7 part:
  // 200 us power-up wait, 8 refreshes at start, tRCD and tRP 21 ns, tRAS 42 ns, tRC and tRFC
  // 63 ns, tWR 2 cycles, tMRD 2 cycles, tREFI 7.8 us (960 cycles give 7.68 us). READ_DELAY
  // follows the SDRAM clock phase and is 4 when that clock is in phase with clk125.
  // RECOVERY_CYCLES covers tRAS and tWR of an access cut short by a reset, and the exit from
  // the power-down that CKE low in reset puts the part into.
  parameter int INIT_CYCLES      = 25000,
  parameter int RECOVERY_CYCLES  = 8,
  parameter int INIT_REFRESHES   = 8,
  parameter int REFRESH_INTERVAL = 960,
  parameter int T_RCD            = 3,
  parameter int T_RP             = 3,
  parameter int T_RAS            = 6,
  parameter int T_RFC            = 8,
  parameter int T_WR             = 2,
  parameter int T_MRD            = 2,
  parameter int READ_DELAY       = 4
) (
  input  logic        clk,
  // The reset is also sampled as data by the pin registers' reset flip-flop.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        bridge_rst,
  input  logic        power_on,
  output logic        ready,

  // command port
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [23:0] cmd_address,
  input  logic [7:0]  cmd_words,

  // write data
  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wmask,

  // read data
  output logic        rdata_valid,
  output logic [31:0] rdata,

  // pins
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic [31:0] sdram_dq_oe_n,
  input  logic [31:0] sdram_dq_in
);

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVATE  = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // CL3, sequential, burst length 1 for reads and writes
  localparam logic [12:0] MODE_WORD = 13'h030;

  localparam int INIT_W = $clog2((INIT_CYCLES > RECOVERY_CYCLES ? INIT_CYCLES : RECOVERY_CYCLES) + 1);
  localparam int REFRESH_W = $clog2(REFRESH_INTERVAL + 1);

  typedef enum logic [2:0] {
    POWER_UP, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, IDLE, ACCESS, CLOSE
  } state_t;

  state_t              state;
  logic [INIT_W-1:0]   power_up_count;
  logic [3:0]          init_refresh_count;
  logic [4:0]          wait_count;
  logic [3:0]          ras_count;
  logic [REFRESH_W-1:0] refresh_count;
  logic                refresh_due;

  // command waiting behind the current one
  logic                pending_valid;
  logic                pending_write;
  logic [23:0]         pending_address;
  logic [7:0]          pending_words;

  // current command
  logic                current_write;
  logic [1:0]          current_bank;
  logic [8:0]          current_column;
  logic [7:0]          words_left;

  // fabric stage of the pin outputs
  logic                next_cke;
  logic [3:0]          next_command;
  logic [1:0]          next_bank;
  logic [12:0]         next_addr;
  logic [3:0]          next_dqm;
  logic [31:0]         next_dq;
  logic                next_drive;
  logic                next_read;

  // cold start
  // This flag is set by the power-on reset alone and cleared once the part is initialized, so a
  // reset that comes during the power-up wait starts that wait again.
  logic cold_start;

  always_ff @(posedge clk or posedge power_on) begin
    if (power_on)                                   cold_start <= 1'b1;
    else if (state == INIT_MODE && wait_count == '0) cold_start <= 1'b0;
  end

  // A loss of PLL lock also raises the power-on reset, but the part keeps its supply and its mode
  // register, and a row that was open when the clocks stopped must be closed within tRAS max, not
  // after another 200 us. So the long wait is kept for a part never initialized since FPGA
  // configuration, which gives this flag its zero. The controller exists on the prototype only.
  /* verilator lint_off PROCASSINIT */
  logic part_initialized = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (state == INIT_MODE && wait_count == '0) part_initialized <= 1'b1;

  logic long_wait;
  assign long_wait = cold_start && !part_initialized;

  // bridge reset, seen as a level
  // The synchronizer carries the bridge's run state, which resets to zero, so the controller
  // also halts in its own reset and for two cycles after it, whichever reset ends first.
  logic bridge_running;
  logic halt;

  prim_sync #(.WIDTH(1)) bridge_reset_sync (.clk, .rst, .d(!bridge_rst), .q(bridge_running));

  assign halt = !bridge_running;

  assign cmd_ready   = !pending_valid && !halt;
  assign wdata_ready = (state == ACCESS) && current_write && (wait_count == '0) && !halt;

  // command sequencer
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state              <= POWER_UP;
      ready              <= 1'b0;
      power_up_count     <= INIT_W'(INIT_CYCLES);
      init_refresh_count <= '0;
      wait_count         <= '0;
      ras_count          <= '0;
      refresh_count      <= REFRESH_W'(REFRESH_INTERVAL - 1);
      refresh_due        <= 1'b0;
      pending_valid      <= 1'b0;
      current_write      <= 1'b0;
      words_left         <= '0;
      pending_address    <= '0;
      current_bank       <= '0;
      current_column     <= '0;
      next_cke           <= 1'b0;
      next_command       <= CMD_NOP;
      next_drive         <= 1'b0;
      next_read          <= 1'b0;
    end else begin
      next_cke     <= 1'b1;
      next_command <= CMD_NOP;
      next_drive   <= 1'b0;
      next_read    <= 1'b0;

      if (wait_count != '0) wait_count <= wait_count - 1'b1;
      if (ras_count != '0)  ras_count  <= ras_count - 1'b1;

      if (cmd_valid && cmd_ready) begin
        pending_valid <= 1'b1;
        pending_write <= cmd_write;
        pending_address <= cmd_address;
        pending_words <= cmd_words;
      end

      // refresh timer
      if (ready) begin
        if (refresh_count == '0) begin
          refresh_count <= REFRESH_W'(REFRESH_INTERVAL - 1);
          refresh_due   <= 1'b1;
        end else begin
          refresh_count <= refresh_count - 1'b1;
        end
      end

      case (state)
        // The wait is chosen in the first cycle after the reset, which next_cke marks. A
        // start state of its own would be a flip-flop of constant data, and Yosys merges it
        // with the CS_N I/O register.
        POWER_UP: begin
          if (!next_cke) power_up_count <= long_wait ? INIT_W'(INIT_CYCLES) : INIT_W'(RECOVERY_CYCLES);
          else if (power_up_count != '0) power_up_count <= power_up_count - 1'b1;
          else state <= INIT_PRECHARGE;
        end

        INIT_PRECHARGE: begin
          next_command <= CMD_PRECHARGE;
          wait_count   <= 5'(T_RP - 1);
          state        <= INIT_REFRESH;
        end

        INIT_REFRESH: begin
          if (wait_count == '0) begin
            next_command       <= CMD_REFRESH;
            wait_count         <= 5'(T_RFC - 1);
            init_refresh_count <= init_refresh_count + 1'b1;
            if (init_refresh_count == 4'(INIT_REFRESHES - 1)) state <= INIT_MODE;
          end
        end

        INIT_MODE: begin
          if (wait_count == '0) begin
            next_command <= CMD_MODE;
            wait_count   <= 5'(T_MRD - 1);
            ready        <= 1'b1;
            state        <= IDLE;
          end
        end

        IDLE: begin
          if (wait_count == '0) begin
            if (refresh_due) begin
              next_command <= CMD_REFRESH;
              wait_count   <= 5'(T_RFC - 1);
              refresh_due  <= 1'b0;
            end else if (pending_valid && !halt) begin
              next_command   <= CMD_ACTIVATE;
              wait_count     <= 5'(T_RCD - 1);
              ras_count      <= 4'(T_RAS - 1);
              pending_valid  <= 1'b0;
              current_write  <= pending_write;
              current_bank   <= pending_address[10:9];
              current_column <= pending_address[8:0];
              words_left     <= pending_words;
              state          <= ACCESS;
            end
          end
        end

        // A halt ends the access at once. tWR counts from here, a cycle after the last WRITE.
        ACCESS: begin
          if (halt) begin
            if (current_write && wait_count == '0) wait_count <= 5'(T_WR - 1);
            state <= CLOSE;
          end else if (wait_count == '0 && (!current_write || wdata_valid)) begin
            next_command   <= current_write ? CMD_WRITE : CMD_READ;
            next_drive     <= current_write;
            next_read      <= !current_write;
            current_column <= current_column + 1'b1;
            words_left     <= words_left - 1'b1;
            if (words_left == 8'd1) begin
              if (current_write) wait_count <= 5'(T_WR - 1);
              state <= CLOSE;
            end
          end
        end

        CLOSE: begin
          if (wait_count == '0 && ras_count == '0) begin
            next_command <= CMD_PRECHARGE;
            wait_count   <= 5'(T_RP - 1);
            state        <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      if (halt) pending_valid <= 1'b0;
    end
  end

  // The row is taken in the cycle of the ACTIVATE, before pending_address moves on.
  always_ff @(posedge clk) begin
    next_bank <= current_bank;
    next_addr <= 13'({4'b0, current_column});
    next_dqm  <= '0;
    next_dq   <= wdata;

    case (state)
      INIT_PRECHARGE: next_addr <= 13'h0400;
      INIT_MODE: begin
        next_bank <= 2'b00;
        next_addr <= MODE_WORD;
      end
      IDLE: begin
        next_bank <= pending_address[10:9];
        next_addr <= pending_address[23:11];
      end
      ACCESS: next_dqm <= current_write ? wmask : 4'b0000;
      CLOSE: next_addr <= 13'h0000;
      default: ;
    endcase
  end

  // I/O registers
  // Every pad has its own register, which nextpnr places in the I/O cell only when it drives the
  // pad alone. Keep stops Yosys from merging the 32 tristate registers, and CKE comes from a
  // fabric register because a register of constant data would be merged with look-alikes.
  (* syn_useioff *) logic        io_cke;
  (* syn_useioff *) logic [3:0]  io_command;
  (* syn_useioff *) logic [1:0]  io_bank;
  (* syn_useioff *) logic [12:0] io_addr;
  (* syn_useioff *) logic [3:0]  io_dqm;
  (* syn_useioff *) logic [31:0] io_dq_out;
  (* syn_useioff *) logic [31:0] io_dq_in;

  // The pin registers are reset from a flip-flop, so a reset that arrives mid-cycle moves the
  // pins only after a rising edge of clk125 and never near the SDRAM clock edge, which is on
  // the falling edge. An asynchronous change there could form a spurious command.
  /* verilator lint_off PROCASSINIT */
  logic pin_rst = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) pin_rst <= rst;

  (* keep *)
  always_ff @(posedge clk or posedge pin_rst) begin
    if (pin_rst) begin
      io_cke     <= 1'b0;
      io_command <= 4'b1111;
      io_bank    <= '0;
      io_addr    <= '0;
      io_dqm     <= 4'b1111;
      io_dq_out  <= '0;
      io_dq_in   <= '0;
    end else begin
      io_cke     <= next_cke;
      io_command <= next_command;
      io_bank    <= next_bank;
      io_addr    <= next_addr;
      io_dqm     <= next_dqm;
      io_dq_out  <= next_dq;
      io_dq_in   <= sdram_dq_in;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_dq_enable
    (* syn_useioff *) logic io_dq_oe_n;

    (* keep *)
    always_ff @(posedge clk or posedge pin_rst) begin
      if (pin_rst) io_dq_oe_n <= 1'b1;
      else     io_dq_oe_n <= !next_drive;
    end

    assign sdram_dq_oe_n[i] = io_dq_oe_n;
  end

  assign sdram_cke    = io_cke;
  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = io_command;
  assign sdram_ba     = io_bank;
  assign sdram_addr   = io_addr;
  assign sdram_dqm    = io_dqm;
  assign sdram_dq_out = io_dq_out;

  // read return
  // read_pipe[k] is high in the cycle k + 1 after the fabric stage held a READ, so stage
  // READ_DELAY lines up with the input register and the stage after it with rdata.
  logic [READ_DELAY+1:0] read_pipe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)       read_pipe <= '0;
    else if (halt) read_pipe <= '0;
    else           read_pipe <= {read_pipe[READ_DELAY:0], next_read};
  end

  always_ff @(posedge clk) rdata <= io_dq_in;

  assign rdata_valid = read_pipe[READ_DELAY+1];

endmodule
