// Host-memory bridge for one channel: it serves host requests from SDRAM as a root complex would.
// Reads take one of 16 buffer entries of 512 bytes, are read from SDRAM in arrival order and are
// released as completions once their data is in and the programmed latency has passed since the
// request entered the bridge. Completions are split at the programmed size, and the next entry
// to send is the oldest one or one picked by an LFSR. Writes are posted straight to the SDRAM.
module hm_bridge
  import rdma_pkg::*, prim_gray_pkg::*;
#(
  parameter int STAMP_W = 20
) (
  // core side
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         request_valid,
  output logic         request_ready,
  input  host_req_t    request,
  output logic         completion_valid,
  input  logic         completion_ready,
  output logic [107:0] completion,
  input  logic [1:0]   config_split,
  input  logic [15:0]  config_latency,
  input  logic         config_order,
  input  logic [15:0]  config_seed,
  input  logic         config_toggle,
  output logic         bridge_reset,
  output logic [15:0]  completion_refused,

  // clk125 side
  input  logic         clk,
  input  logic         rst,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic         cmd_write,
  output logic [23:0]  cmd_address,
  output logic [7:0]   cmd_words,
  output logic         wdata_valid,
  input  logic         wdata_ready,
  output logic [31:0]  wdata,
  output logic [3:0]   wmask,
  input  logic         rdata_valid,
  input  logic [31:0]  rdata
);

  localparam int ENTRIES = 16;
  localparam int REQUEST_W = $bits(host_req_t) + STAMP_W;

  // ---------------------------------------------------------------------------------------------
  // Core side

  // arrival time in core cycles
  // Requests are stamped as they enter the request FIFO, and the clk125 side follows the count
  // through a Gray-coded copy, which moves by one step per core cycle.
  logic [STAMP_W-1:0] core_time;
  logic [STAMP_W-1:0] core_time_gray;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      core_time      <= '0;
      core_time_gray <= '0;
    end else begin
      core_time      <= core_time + 1'b1;
      core_time_gray <= (core_time + 1'b1) ^ ((core_time + 1'b1) >> 1);
    end
  end

  // Core reset and settings toggle for the clk125 side, launched from flops of this bridge that
  // feed only the synchronizer. The core reset net spans the die, the toggle also goes to the
  // other bridge, and the crossing is held to one clk125 period. The reset flop's input repeats
  // the reset so that Yosys cannot merge it with look-alike flops.
  logic core_reset_level;
  logic toggle_level;

  (* keep *)
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      core_reset_level <= 1'b1;
      toggle_level     <= 1'b0;
    end else begin
      core_reset_level <= core_rst;
      toggle_level     <= config_toggle;
    end
  end

  // FIFO levels that this side does not use, or only in part
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]           completion_free;
  logic [4:0]           request_free;
  logic [4:0]           request_level;
  logic [9:0]           completion_level;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                 request_out_valid;
  logic                 request_out_ready;
  logic [REQUEST_W-1:0] request_out_data;

  prim_fifo_async #(.WIDTH(REQUEST_W), .DEPTH(16), .LUTRAM(1'b1)) request_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_rst),
    .in_valid (request_valid),
    .in_ready (request_ready),
    .in_data  ({request, core_time}),
    .wr_free  (request_free),
    .rd_clk   (clk),
    .rd_rst   (rst),
    .out_valid(request_out_valid),
    .out_ready(request_out_ready),
    .out_data (request_out_data),
    .rd_level (request_level)
  );

  logic         completion_in_valid;
  logic         completion_in_ready;
  logic [107:0] completion_in_data;

  prim_fifo_async #(.WIDTH(108), .DEPTH(512), .LUTRAM(1'b0)) completion_fifo (
    .wr_clk   (clk),
    .wr_rst   (rst),
    .in_valid (completion_in_valid),
    .in_ready (completion_in_ready),
    .in_data  (completion_in_data),
    .wr_free  (completion_free),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .out_valid(completion_valid),
    .out_ready(completion_ready),
    .out_data (completion),
    .rd_level (completion_level)
  );

  // clk125 reset seen from the core, stretched to at least two core cycles
  prim_reset_sync bridge_reset_sync (.clk(core_clk), .rst_in(rst), .rst_out(bridge_reset));

  // ---------------------------------------------------------------------------------------------
  // Crossings into clk125

  logic [STAMP_W-1:0] now_gray;
  logic [STAMP_W-1:0] now;
  logic               core_reset_seen;
  logic               toggle_synced;

  prim_sync #(.WIDTH(STAMP_W)) time_sync (.clk(clk), .rst(rst), .d(core_time_gray), .q(now_gray));
  prim_sync #(.WIDTH(2)) control_sync (
    .clk(clk), .rst(rst), .d({core_reset_level, toggle_level}), .q({core_reset_seen, toggle_synced})
  );

  logic [STAMP_W-1:0] now_gray_q;

  // The synchronized time is registered once more before its decode, because the route from
  // the synchronizer flops to the decode limited clk125 on one seed of the ECN release run.
  // The decode is a tree of three LUT levels per bit. A ripple from the top bit is twenty levels
  // deep and missed clk125 in the sixth run.
  always_ff @(posedge clk) now_gray_q <= now_gray;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) now <= '0;
    else     now <= STAMP_W'(from_gray(32'(now_gray_q)));
  end

  // configuration
  // The settings are sampled after a toggle, after this side's reset and after a core reset,
  // because they are held steady by the core between those events.
  logic        toggle_seen;
  logic        core_reset_seen_delayed;
  logic        load_after_reset;
  logic        config_load;
  logic [1:0]  split;
  logic [15:0] latency;
  logic        lfsr_order;
  logic [15:0] lfsr;

  assign config_load = (toggle_synced != toggle_seen) || load_after_reset
                       || (core_reset_seen_delayed && !core_reset_seen);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      toggle_seen             <= 1'b0;
      core_reset_seen_delayed <= 1'b0;
      load_after_reset        <= 1'b1;
      split                   <= 2'd2;
      latency                 <= '0;
      lfsr_order              <= 1'b0;
    end else begin
      toggle_seen             <= toggle_synced;
      core_reset_seen_delayed <= core_reset_seen;
      load_after_reset        <= 1'b0;
      if (config_load) begin
        split      <= config_split;
        latency    <= config_latency;
        lfsr_order <= config_order;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Entries

  // lowest set bit, as two levels of four
  function automatic logic [3:0] first_set(input logic [15:0] bits);
    logic [2:0]      group_any;
    logic [3:0][1:0] group_first;
    logic [1:0]      group;
    for (int g = 0; g < 4; g++) begin
      if (g < 3) group_any[g] = bits[4*g +: 4] != '0;
      group_first[g] = bits[4*g] ? 2'd0 : bits[4*g+1] ? 2'd1 : bits[4*g+2] ? 2'd2 : 2'd3;
    end
    group = group_any[0] ? 2'd0 : group_any[1] ? 2'd1 : group_any[2] ? 2'd2 : 2'd3;
    return {group, group_first[group]};
  endfunction

  logic [ENTRIES-1:0] allocated;
  logic [ENTRIES-1:0] data_ready;
  logic [ENTRIES-1:0] due;
  logic [ENTRIES-1:0] discard;
  logic [ENTRIES-1:0] older [ENTRIES];

  logic [8:0] entry_tag         [ENTRIES];
  logic       entry_gen         [ENTRIES];
  logic       entry_error       [ENTRIES];
  logic [4:0] entry_next_beat   [ENTRIES];
  logic [2:0] entry_first_byte  [ENTRIES];
  logic [2:0] entry_last_byte   [ENTRIES];
  logic [5:0] entry_last_offset [ENTRIES];
  logic [5:0] entry_next_offset [ENTRIES];

  // request intake
  host_req_t          fifo_head;
  logic [STAMP_W-1:0] fifo_stamp;
  logic [9:0]         fifo_end;

  assign {fifo_head, fifo_stamp} = request_out_data;
  assign fifo_end = {1'b0, fifo_head.addr[8:0]} + fifo_head.len - 1'b1;

  logic               head_valid;
  logic               head_write;
  logic [8:0]         head_tag;
  logic               head_gen;
  logic [7:0]         head_offset;
  logic [63:0]        head_wdata;
  logic [7:0]         head_wbe;
  logic [STAMP_W-1:0] head_stamp;
  logic [2:0]         head_end_byte;
  logic               head_bad;
  logic [5:0]         head_last_offset;
  logic [23:0]        head_word_address;
  logic               take;

  // The head register is refilled only once empty. The FIFO's ready is a register that looks
  // one cycle ahead, because it enables the whole read register of the FIFO and must not wait
  // for take or the core reset flag.
  logic intake_open;
  logic intake;

  assign request_out_ready = intake_open;
  assign intake            = request_out_valid && intake_open;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_valid  <= 1'b0;
      intake_open <= 1'b0;
    end else begin
      if (core_reset_seen) head_valid <= 1'b0;
      else if (intake)     head_valid <= 1'b1;
      else if (take)       head_valid <= 1'b0;

      intake_open <= !core_reset_seen && !intake && (!head_valid || take);
    end
  end

  always_ff @(posedge clk) begin
    if (intake) begin
      head_write        <= fifo_head.write;
      head_tag          <= fifo_head.tag;
      head_gen          <= fifo_head.gen;
      head_offset       <= fifo_head.addr[7:0];
      head_wdata        <= fifo_head.wdata;
      head_wbe          <= fifo_head.wbe;
      head_stamp        <= fifo_stamp;
      head_end_byte     <= fifo_end[2:0];
      head_bad          <= (fifo_head.addr[31:27] != '0) || (fifo_head.len == '0) || fifo_end[9];
      head_last_offset  <= fifo_end[8:3] - fifo_head.addr[8:3];
      head_word_address <= {fifo_head.addr[26:10], fifo_head.addr[8:3], 1'b0};
    end
  end

  // The free entry is found in two register stages and an entry is marked allocated a cycle after
  // its read is taken, so no read is taken in the three cycles after another.
  logic [3:0]         free_entry;
  logic [ENTRIES-1:0] free_mask;
  logic               free_any;
  logic [1:0]         read_holdoff;
  logic               allocation_valid;
  logic [3:0]         allocation_entry;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      free_mask  <= '0;
      free_entry <= '0;
      free_any   <= 1'b0;
    end else begin
      free_mask  <= ~allocated;
      free_entry <= first_set(free_mask);
      free_any   <= free_mask != '0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // SDRAM command issue

  logic        write_data_pending;
  logic        write_word_index;
  logic [63:0] write_data;
  logic [7:0]  write_enables;

  // reads in flight to the SDRAM, in command order
  logic [3:0] track_entry [4];
  logic [5:0] track_last  [4];
  logic [2:0] track_head;
  logic [2:0] track_tail;
  logic       track_full;

  assign track_full = (track_tail - track_head) == 3'd4;

  // due queue, in allocation order
  logic [3:0]         due_entry [ENTRIES];
  logic [STAMP_W-1:0] due_stamp [ENTRIES];
  logic [4:0]         due_head;
  logic [4:0]         due_tail;

  logic issue_idle;
  logic take_read;
  logic take_write;

  assign issue_idle = !cmd_valid && !write_data_pending;
  assign take       = head_valid && !core_reset_seen && issue_idle
                      && (head_write || (free_any && !track_full && read_holdoff == '0));
  assign take_read  = take && !head_write;
  assign take_write = take && head_write;

  assign wdata_valid = write_data_pending;
  assign wdata       = write_word_index ? write_data[63:32] : write_data[31:0];
  assign wmask       = write_word_index ? ~write_enables[7:4] : ~write_enables[3:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cmd_valid          <= 1'b0;
      write_data_pending <= 1'b0;
      write_word_index   <= 1'b0;
      track_tail         <= '0;
      read_holdoff       <= '0;
    end else begin
      if (take_read)                read_holdoff <= 2'd3;
      else if (read_holdoff != '0) read_holdoff <= read_holdoff - 1'b1;

      if (cmd_valid && cmd_ready) cmd_valid <= 1'b0;

      if (wdata_valid && wdata_ready) begin
        write_word_index <= !write_word_index;
        if (write_word_index) write_data_pending <= 1'b0;
      end

      // Posted writes outside the memory are dropped, as a root complex drops them.
      if (take_write && !head_bad) begin
        cmd_valid          <= 1'b1;
        write_data_pending <= 1'b1;
        write_word_index   <= 1'b0;
      end

      if (take_read && !head_bad) begin
        cmd_valid  <= 1'b1;
        track_tail <= track_tail + 1'b1;
      end
    end
  end

  // The command registers follow the head whenever no command is pending, so their wide enable
  // comes from two flip-flops rather than from the take decision.
  always_ff @(posedge clk) begin
    if (issue_idle) begin
      cmd_write     <= head_write;
      cmd_address   <= head_word_address;
      cmd_words     <= head_write ? 8'd2 : {1'b0, head_last_offset, 1'b0} + 8'd2;
      write_data    <= head_wdata;
      write_enables <= head_wbe;
    end
    if (take_read && !head_bad) begin
      track_entry[track_tail[1:0]] <= free_entry;
      track_last[track_tail[1:0]]  <= head_last_offset;
    end
  end

  // An entry's fields are written in the cycle after the read is taken, to keep the wide write
  // enables off the take decision.
  logic [8:0]         allocation_tag;
  logic               allocation_gen;
  logic [7:0]         allocation_offset;
  logic [STAMP_W-1:0] allocation_stamp;
  logic               allocation_bad;
  logic [2:0]         allocation_end_byte;
  logic [5:0]         allocation_last_offset;

  // The one-hot copy of the entry drives the 256 age bits, so the index does not fan out to
  // all of them through a decoder.
  logic [ENTRIES-1:0] allocation_select;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      allocation_valid  <= 1'b0;
      allocation_select <= '0;
    end else begin
      allocation_valid  <= take_read;
      allocation_select <= take_read ? ENTRIES'(1) << free_entry : '0;
    end
  end

  always_ff @(posedge clk) begin
    allocation_entry       <= free_entry;
    allocation_tag         <= head_tag;
    allocation_gen         <= head_gen;
    allocation_offset      <= head_offset;
    allocation_stamp       <= head_stamp;
    allocation_bad         <= head_bad;
    allocation_end_byte    <= head_end_byte;
    allocation_last_offset <= head_last_offset;
  end

  // ---------------------------------------------------------------------------------------------
  // SDRAM read data into the buffer

  logic        buffer_write;
  logic [9:0]  buffer_write_address;
  logic [63:0] buffer_write_data;
  logic [6:0]  receive_word;
  logic [31:0] receive_low;
  logic [3:0]  receive_entry;
  logic        receive_done;

  // The head of the tracking queue is read into registers, because the LUT RAM read and the
  // word compare into the entry flags made the worst clk125 path on seed 12 of the fourth ECN
  // release run. The copy lags track_head by a cycle. That does no harm, because after
  // receive_done the next odd word comes two cycles later at the earliest, and the first word of
  // a read arrives many cycles after its tracking entry is written.
  logic [5:0] receive_last;

  always_ff @(posedge clk) begin
    receive_entry <= track_entry[track_head[1:0]];
    receive_last  <= track_last[track_head[1:0]];
  end

  assign receive_done = rdata_valid && receive_word[0] && (receive_word[6:1] == receive_last);

`ifndef SYNTHESIS
  // copy check at every buffer write
  always @(posedge clk)
    if (rdata_valid && receive_word[0] && (receive_entry != track_entry[track_head[1:0]]
                                           || receive_last != track_last[track_head[1:0]]))
      $error("hm_bridge: the tracking copy is behind the queue head");
`endif

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      receive_word <= '0;
      track_head   <= '0;
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= 1'b0;
      if (rdata_valid) begin
        receive_word <= receive_done ? '0 : receive_word + 1'b1;
        buffer_write <= receive_word[0];
        if (receive_done) track_head <= track_head + 1'b1;
      end
    end
  end

  // An entry's data_ready flag is set in the cycle after its last word, from a registered copy
  // of receive_done and the entry held in the buffer write address. The word compare and the
  // flag logic in one cycle made the worst clk125 path on seed 12 of the first release 1.2
  // pre-run. The flag now rises a cycle after the last word is in the buffer, which adds one
  // clk125 cycle to a read's latency.
  logic       received;
  logic [3:0] received_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) received <= 1'b0;
    else     received <= receive_done;

  assign received_entry = buffer_write_address[9:6];

  always_ff @(posedge clk) begin
    if (rdata_valid && !receive_word[0]) receive_low <= rdata;
    buffer_write_address <= {receive_entry, receive_word[6:1]};
    buffer_write_data    <= {rdata, receive_low};
  end

  // ---------------------------------------------------------------------------------------------
  // Release latency
  // The oldest entry not yet due is checked in three steps (elapsed core cycles, times five,
  // compare with twice the latency), because 20 ns against 8 ns makes the limit 2.5 cycles per
  // core cycle. A new check starts once the previous one is complete.

  logic [1:0]         check_step;
  logic               check_pending;
  logic [STAMP_W-1:0] check_elapsed;
  logic [STAMP_W+2:0] check_scaled;
  logic               due_set;
  logic [3:0]         due_set_entry;

  assign due_set_entry = due_entry[due_head[3:0]];

  // An entry becomes due a cycle after its check, to keep the compare and the decode of the
  // entry in separate cycles.
  logic       due_mark;
  logic [3:0] due_mark_entry;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) due_mark <= 1'b0;
    else     due_mark <= due_set;
  end

  always_ff @(posedge clk) due_mark_entry <= due_set_entry;
  assign due_set       = (check_step == 2'd2) && check_pending
                         && (check_scaled >= (STAMP_W + 3)'({latency, 1'b0}));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      check_step <= '0;
    end else if (core_reset_seen_delayed) begin
      check_step <= '0;
    end else begin
      check_step <= (check_step == 2'd2) ? 2'd0 : check_step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_step == 2'd0) check_pending <= (due_head != due_tail);
    check_elapsed <= now - due_stamp[due_head[3:0]];
    check_scaled  <= {check_elapsed, 2'b00} + (STAMP_W + 3)'(check_elapsed);
  end

  // ---------------------------------------------------------------------------------------------
  // Release order
  // The next entry is picked in three register stages, so the pick shows the state of three
  // cycles before. An entry can leave that state only when its stream ends or at a core reset,
  // and nothing is picked for three cycles after either.

  logic [ENTRIES-1:0] live_q;
  logic [ENTRIES-1:0] ready_q;
  logic [ENTRIES-1:0] oldest_q;
  logic [ENTRIES-1:0] eligible_q;
  logic               random_hit_q;
  logic [3:0]         random_entry_q;
  logic [3:0]         oldest_entry;
  logic [3:0]         first_eligible_q;
  logic [3:0]         candidate;
  logic               candidate_ok;

  always_ff @(posedge clk) begin
    live_q  <= allocated & ~discard;
    ready_q <= allocated & ~discard & data_ready & due;

    for (int i = 0; i < ENTRIES; i++) oldest_q[i] <= live_q[i] && ((older[i] & live_q) == '0);
    eligible_q       <= ready_q;
    first_eligible_q <= first_set(ready_q);
    random_entry_q   <= lfsr[3:0];
    random_hit_q   <= ready_q[lfsr[3:0]];
  end

  // The oldest entry is unique, so its index is an OR of the bits.
  always_comb begin
    oldest_entry = '0;
    for (int i = 0; i < ENTRIES; i++) if (oldest_q[i]) oldest_entry = oldest_entry | 4'(i);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      candidate    <= '0;
      candidate_ok <= 1'b0;
    end else if (lfsr_order) begin
      candidate    <= random_hit_q ? random_entry_q : first_eligible_q;
      candidate_ok <= eligible_q != '0;
    end else begin
      candidate    <= oldest_entry;
      candidate_ok <= (oldest_q & eligible_q) != '0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Completion stream

  localparam int PIPE = 3;

  logic       stream_active;
  logic [3:0] stream_entry;
  logic [5:0] stream_offset;
  logic [4:0] stream_beat;       // address bits [7:3] of the beat
  logic [8:0] stream_tag;
  logic       stream_gen;
  logic       stream_error;
  logic [2:0] stream_first_byte;
  logic [2:0] stream_last_byte;
  logic [5:0] stream_last_offset;
  logic [4:0] split_mask;
  logic       room;
  logic       stream_go;
  logic       stream_last;
  logic       chunk_end;
  logic       choose;
  logic       stream_start;
  logic       stream_last_q;
  logic       chunk_hit_q;
  logic [1:0] settle;

  assign choose = !stream_active && !stream_start && !core_reset_seen && (settle == '0)
                  && candidate_ok;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                              settle <= 2'd3;
    else if (core_reset_seen || (stream_go && chunk_end)) settle <= 2'd3;
    else if (settle != '0)                                settle <= settle - 1'b1;
  end

  always_comb begin
    case (split)
      2'd0:    split_mask = 5'd7;
      2'd1:    split_mask = 5'd15;
      default: split_mask = 5'd31;
    endcase
  end

  // The end-of-chunk tests are registered, each prepared a beat ahead, because the compare into
  // the settle count and the entry flags was the worst clk125 path of the second ECN release run.
  // A stream therefore starts a cycle after it is chosen, when its first tests are ready.
  always_ff @(posedge clk) begin
    if (stream_go) begin
      stream_last_q <= stream_offset + 1'b1 == stream_last_offset;
      chunk_hit_q   <= ((stream_beat + 1'b1) & split_mask) == split_mask;
    end else begin
      stream_last_q <= stream_offset == stream_last_offset;
      chunk_hit_q   <= (stream_beat & split_mask) == split_mask;
    end
  end

  assign stream_last = stream_last_q;
  assign chunk_end   = stream_last_q || chunk_hit_q;
  assign stream_go   = stream_active && room;

  // The free count is registered and then compared, so the room check runs two cycles late.
  // Eight free entries cover the three beats in the pipeline and the two issued meanwhile.
  logic [9:3] completion_free_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      completion_free_q <= '0;
      room              <= 1'b0;
    end else begin
      completion_free_q <= completion_free[9:3];
      room              <= completion_free_q != '0;
    end
  end

  // beat descriptors alongside the buffer read
  host_cpl_t [PIPE-1:0] beat_pipe;
  logic [PIPE-1:0]      beat_valid;
  host_cpl_t            beat_descriptor;
  logic [7:0]           first_mask;
  logic [7:0]           last_mask;
  logic [63:0]          buffer_read_data;

  assign first_mask = (stream_offset == '0) ? (8'hFF << stream_first_byte) : 8'hFF;
  assign last_mask  = stream_last ? (8'hFF >> (3'd7 - stream_last_byte)) : 8'hFF;

  always_comb begin
    beat_descriptor        = '0;
    beat_descriptor.tag    = stream_tag;
    beat_descriptor.gen    = stream_gen;
    beat_descriptor.offset = stream_offset;
    beat_descriptor.last   = stream_last;
    beat_descriptor.status = stream_error ? CPL_ERROR : CPL_OK;
    beat_descriptor.be     = stream_error ? 8'h00 : (first_mask & last_mask);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) beat_valid <= '0;
    else     beat_valid <= {beat_valid[PIPE-2:0], stream_go};
  end

  always_ff @(posedge clk) beat_pipe <= {beat_pipe[PIPE-2:0], beat_descriptor};

  prim_ram_sdp #(
    .WIDTH(64), .DEPTH(1024), .BYTE_WIDTH(64), .READ_LATENCY(2), .NO_COLLISION(1'b1)
  ) buffer (
    .clk              (clk),
    .write_enable     (buffer_write),
    .write_byte_enable(1'b1),
    .write_address    (buffer_write_address),
    .write_data       (buffer_write_data),
    .read_enable      (stream_go),
    .read_clear       (1'b0),
    .read_address     ({stream_entry, stream_offset}),
    .read_data        (buffer_read_data)
  );

  // The third stage takes the data two cycles after the buffer read.
  host_cpl_t   completion_word;
  logic [63:0] buffer_read_data_q;

  always_ff @(posedge clk) buffer_read_data_q <= buffer_read_data;

  always_comb begin
    completion_word      = beat_pipe[PIPE-1];
    completion_word.data = (beat_pipe[PIPE-1].status == CPL_ERROR) ? '0 : buffer_read_data_q;
  end

  assign completion_in_valid = beat_valid[PIPE-1];
  assign completion_in_data  = {17'b0, completion_word};

  // Refused beats
  // The room check keeps the FIFO from refusing a beat while it runs. While it flushes after a
  // core reset, it refuses the beats still in the pipeline, which belong to reads that the reset
  // drops. We let them go rather than hold them, because a held beat would reach the core after
  // the reset and could outlive a second one. Each refused beat is counted, and the count
  // reaches the core in Gray code. It saturates, so that its Gray word never wraps.
  logic [15:0] refused_count;
  logic [15:0] refused_next;
  logic [15:0] refused_gray;

  assign refused_next = refused_count + 1'b1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      refused_count <= '0;
      refused_gray  <= '0;
    end else if (completion_in_valid && !completion_in_ready && refused_count != '1) begin
      refused_count <= refused_next;
      refused_gray  <= refused_next ^ (refused_next >> 1);
    end
  end

  // refused beat count in the core domain
  // A clk125 reset clears the Gray word in one step. The core copy is held at zero while
  // bridge_reset is asserted, which covers that step and the two cycles the synchronizer needs.
  logic [15:0] refused_gray_core;

  prim_sync #(.WIDTH(16)) refused_count_sync (
    .clk(core_clk), .rst(core_rst), .d(refused_gray), .q(refused_gray_core)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst)          completion_refused <= '0;
    else if (bridge_reset) completion_refused <= '0;
    else                   completion_refused <= 16'(from_gray(32'(refused_gray_core)));
  end

  // ---------------------------------------------------------------------------------------------
  // Entry state

  logic               free_now;
  logic               resume_valid;
  logic [3:0]         resume_entry;
  logic [5:0]         resume_offset;
  logic [4:0]         resume_beat;
  logic [ENTRIES-1:0] reap;

  assign reap     = allocated & discard & data_ready;
  assign free_now = stream_go && stream_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      allocated     <= '0;
      data_ready    <= '0;
      due           <= '0;
      discard       <= '0;
      due_head      <= '0;
      due_tail      <= '0;
      stream_active <= 1'b0;
      stream_start  <= 1'b0;
      lfsr          <= 16'h0001;
    end else begin
      // completion stream
      stream_start <= choose;
      if (stream_start)                stream_active <= 1'b1;
      else if (stream_go && chunk_end) stream_active <= 1'b0;

      // The LFSR steps every cycle. In its order the next entry is the one it names when that one
      // may go, and otherwise the lowest that may.
      if (config_load) lfsr <= (config_seed == '0) ? 16'h0001 : config_seed;
      else             lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

      // allocation
      if (allocation_valid) begin
        allocated[allocation_entry]  <= 1'b1;
        data_ready[allocation_entry] <= allocation_bad;
        due[allocation_entry]        <= 1'b0;
        discard[allocation_entry]    <= 1'b0;
        due_tail <= due_tail + 1'b1;
      end

      if (received) data_ready[received_entry] <= 1'b1;

      if (due_set) due_head <= due_head + 1'b1;
      if (due_mark) due[due_mark_entry] <= 1'b1;

      if (free_now) allocated[stream_entry] <= 1'b0;
      // Every discarded entry whose data is in is freed at once. Picking one with a priority
      // encoder made a path of eleven LUT levels from the flags back to themselves, the worst
      // clk125 path of the tenth run.
      for (int i = 0; i < ENTRIES; i++) if (reap[i]) allocated[i] <= 1'b0;

      // A core reset drops every request held here. Reads already given to the SDRAM still
      // return their data into the buffer, so their entries are freed only after that. We act
      // on the delayed flag, which also covers a read allocated in the cycle the flag rises and
      // keeps the wide discard enable off the synchronizer output.
      if (core_reset_seen) begin
        stream_active <= 1'b0;
        stream_start  <= 1'b0;
      end
      if (core_reset_seen_delayed) begin
        discard  <= allocated;
        due_head <= due_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      stream_entry       <= candidate;
      stream_offset      <= entry_next_offset[candidate];
      stream_tag         <= entry_tag[candidate];
      stream_gen         <= entry_gen[candidate];
      stream_error       <= entry_error[candidate];
      stream_beat        <= entry_next_beat[candidate];
      stream_first_byte  <= entry_first_byte[candidate];
      stream_last_byte   <= entry_last_byte[candidate];
      stream_last_offset <= entry_last_offset[candidate];
    end else if (stream_go) begin
      stream_offset <= stream_offset + 1'b1;
      stream_beat   <= stream_beat + 1'b1;
    end

    // Where a stream stopped is written back a cycle later, to keep the entry decode off the
    // chunk end. The entry cannot be chosen again before settle has run out.
    resume_valid  <= stream_go && chunk_end;
    resume_entry  <= stream_entry;
    resume_offset <= stream_offset + 1'b1;
    resume_beat   <= stream_beat + 1'b1;
    if (resume_valid) begin
      entry_next_offset[resume_entry] <= resume_offset;
      entry_next_beat[resume_entry]   <= resume_beat;
    end

    if (allocation_valid) begin
      entry_tag[allocation_entry]         <= allocation_tag;
      entry_gen[allocation_entry]         <= allocation_gen;
      entry_error[allocation_entry]       <= allocation_bad;
      entry_next_beat[allocation_entry]   <= allocation_bad ? 5'd0 : allocation_offset[7:3];
      entry_first_byte[allocation_entry]  <= allocation_bad ? 3'd0 : allocation_offset[2:0];
      entry_last_byte[allocation_entry]   <= allocation_bad ? 3'd7 : allocation_end_byte;
      entry_last_offset[allocation_entry] <= allocation_bad ? 6'd0 : allocation_last_offset;
      entry_next_offset[allocation_entry] <= '0;
      due_entry[due_tail[3:0]]            <= allocation_entry;
      due_stamp[due_tail[3:0]]            <= allocation_stamp;
    end

    for (int i = 0; i < ENTRIES; i++)
      for (int j = 0; j < ENTRIES; j++)
        if (allocation_select[i])      older[i][j] <= allocated[j] && !allocation_select[j];
        else if (allocation_select[j]) older[i][j] <= 1'b0;
  end

endmodule
