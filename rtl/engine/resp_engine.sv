// Responder engine of one port: 16 QPs, 8 slots of 4 KB, 64 host read tags.
// Every change to a QP's context goes through one operation unit that handles one operation at a
// time (event, timer expiry, failed completion, link return, transmit, fetch or register access),
// reading the QP's row, stepping through the rule and writing the row back, so the agents that
// meet on a QP are ordered by the unit's priority and need no bypass. Completion intake, the
// slot table and the transmit order run alongside it every cycle.
module resp_engine
  import rdma_pkg::*;
#(
  parameter int ENGINE         = 0,
  parameter int TIMEOUT_MIN_US = 300
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               tick_us,
  input  logic               link_up,

  input  logic               event_valid,
  output logic               event_ready,
  input  rx_event_t          event_data,

  output logic               desc_valid,
  input  logic               desc_ready,
  output tx_desc_t           desc,
  input  logic               done_valid,
  input  logic [2:0]         done_slot,

  input  logic               rob_read_enable,
  input  logic [2:0]         rob_read_slot,
  input  logic [11:2]        rob_read_address,
  output logic [31:0]        rob_read_data,

  output logic               request_valid,
  input  logic               request_ready,
  output host_req_t          request,
  input  logic [1:0]         host_gen,

  input  logic               completion_a_valid,
  output logic               completion_a_ready,
  input  host_cpl_t          completion_a,
  input  logic               completion_b_valid,
  output logic               completion_b_ready,
  input  host_cpl_t          completion_b,

  output logic               trace_valid,
  input  logic               trace_ready,
  output trace_event_t       trace,
  output logic [3:0]         trace_lost,

  input  logic               reg_valid,
  input  logic               reg_write,
  input  logic [15:0]        reg_address,
  input  logic [31:0]        reg_write_data,
  output logic               reg_ready,
  output logic [31:0]        reg_read_data,
  output logic               reg_error
);

  localparam logic [1:0] QP_DISABLED = 2'd0;
  localparam logic [1:0] QP_READY    = 2'd1;
  localparam logic [1:0] QP_ERROR    = 2'd2;
  localparam logic [1:0] QP_WAITING  = 2'd3;

  // NAK codes, also the EV_QP_ERROR causes
  localparam logic [1:0] CAUSE_RETRY_LIMIT = 2'd0;
  localparam logic [1:0] CAUSE_INVALID     = 2'd1;
  localparam logic [1:0] CAUSE_ACCESS      = 2'd2;
  localparam logic [1:0] CAUSE_OPERATIONAL = 2'd3;

  // per-QP counters, in register order from 0x40
  localparam logic [2:0] COUNT_DUPLICATES   = 3'd0;
  localparam logic [2:0] COUNT_ACKS_DROPPED = 3'd1;
  localparam logic [2:0] COUNT_NAKS_SENT    = 3'd2;
  localparam logic [2:0] COUNT_TIMEOUTS     = 3'd3;
  localparam logic [2:0] COUNT_RESPONSES    = 3'd4;

  localparam logic [23:0] PSN_HALF = 24'h80_0000;

  typedef struct packed {
    logic        enable;
    logic        standard;
    logic [6:0]  window;
    logic [1:0]  state;
    logic [2:0]  retry;
    logic [23:0] expected;
    logic [23:0] acked;
    logic [23:0] next;
    logic [23:0] transmit;
    logic [23:0] highest;
    logic [7:0]  epoch;
    logic [23:0] msn;
    logic        seq_pending;
    logic        seq_blocked;
    logic [23:0] seq_psn;
    logic [23:0] seq_msn;
    logic        fatal_pending;
    logic [1:0]  fatal_code;
    logic [23:0] fatal_psn;
    logic [23:0] fatal_msn;
    logic        restart_valid;
    logic [23:0] restart_psn;
    logic [2:0]  record_head;
    logic [3:0]  record_used;
    logic        timer_armed;
    logic [16:0] timer_deadline;
  } context_t;

  typedef struct packed {
    logic [31:0] rkey;
    logic [63:0] va;
    logic [31:0] mr_length;
    logic [31:0] host_base;
  } config_t;

  typedef struct packed {
    logic [23:0] first;
    logic [19:0] count;
    logic [31:0] address;
    logic [12:0] last_length;
  } record_t;

  typedef struct packed {
    logic [23:0] psn;
    logic [7:0]  opcode;
    logic [23:0] msn;
    logic [11:0] start;
    logic [12:0] length;
  } slot_info_t;

  function automatic logic at_or_behind(input logic [23:0] x, input logic [23:0] y);
    return (y - x) < PSN_HALF;
  endfunction

  function automatic logic [3:0] lowest_set(input logic [15:0] mask);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--)
      if (mask[i]) index = 4'(i);
    return index;
  endfunction

  function automatic logic [3:0] round_robin(input logic [15:0] mask, input logic [3:0] pointer);
    logic [15:0] upper;
    upper = mask & ~((16'd1 << pointer) - 16'd1);
    return (upper != '0) ? lowest_set(upper) : lowest_set(mask);
  endfunction

  function automatic logic [31:0] count_up(input logic [31:0] value, input logic clear,
                                           input logic [1:0] amount);
    logic [32:0] sum;
    sum = {1'b0, clear ? 32'd0 : value} + 33'(amount);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  logic running;

  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else     running <= 1'b1;

  //----------------------------------------------------------------------------------------------
  // Engine-wide registers and link

  logic        engine_enable;
  logic [15:0] timeout_us;
  logic [2:0]  retry_limit;
  logic        usable;
  logic        usable_before;
  logic        link_rose;
  logic        link_fell;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      usable        <= 1'b0;
      usable_before <= 1'b0;
    end else begin
      usable        <= link_up && engine_enable;
      usable_before <= usable;
    end

  assign link_rose = usable && !usable_before;
  assign link_fell = !usable && usable_before;

  // The microsecond count only advances while the link is usable, which freezes every timer of
  // the engine during link loss. A running timer holds the count at which it expires.
  logic [16:0] now_us;

  always_ff @(posedge clk or posedge rst)
    if (rst)                  now_us <= '0;
    else if (tick_us && usable) now_us <= now_us + 17'd1;

  //----------------------------------------------------------------------------------------------
  // Per-QP flags, rewritten whenever the operation unit writes a QP's row

  logic [15:0] qp_ready;
  logic [15:0] fetch_wanted;
  logic [15:0] nak_due;
  logic [15:0] fail_pending;
  logic [15:0] fail_error;
  logic [15:0] timer_pending;
  logic [15:0] link_pending;
  logic [15:0] blocked;

  assign blocked = fail_pending | link_pending | timer_pending;

  //----------------------------------------------------------------------------------------------
  // Slot table and transmit order

  logic [7:0]       slot_busy;
  logic [7:0]       slot_stale;
  logic [7:0]       slot_failed;
  logic [7:0]       slot_in_order;
  logic [7:0]       slot_reading;
  logic [7:0][3:0]  slot_qp;
  logic [7:0][3:0]  slot_outstanding;

  logic [7:0][2:0]  order;
  logic [2:0]       order_head;
  logic [2:0]       order_tail;
  logic [3:0]       order_count;

  logic [2:0]       head_slot;
  logic [2:0]       head_pick;
  logic             head_valid;
  logic             head_stale;
  logic             head_ready;
  logic [3:0]       head_qp;

  assign head_slot  = order[order_head];
  assign head_valid = order_count != '0;
  assign head_stale = slot_stale[head_slot];
  assign head_qp    = slot_qp[head_slot];
  assign head_ready = head_valid && !head_stale && !slot_failed[head_slot]
                      && slot_outstanding[head_slot] == '0;

  logic [7:0] slot_free;
  logic       any_slot_free;
  logic [2:0] free_slot;

  assign slot_free     = ~slot_busy;
  assign any_slot_free = slot_free != '0;

  always_comb begin
    free_slot = '0;
    for (int i = 7; i >= 0; i--)
      if (slot_free[i]) free_slot = 3'(i);
  end

  //----------------------------------------------------------------------------------------------
  // Host read issue and tags

  logic        issue_start;
  logic        issue_busy;
  logic        fetched;
  logic [3:0]  fetched_qp;
  logic [23:0] fetched_psn;
  logic        tag_reserve;
  logic [6:0]  free_tags;
  logic        release_a;
  logic        release_b;
  logic [2:0]  lookup_a_slot;
  logic [8:0]  lookup_a_beat;
  logic [2:0]  lookup_b_slot;
  logic [8:0]  lookup_b_beat;

  // fetch results, set by the operation unit
  logic [2:0]  packet_slot;
  logic [23:0] packet_psn;
  logic [31:0] packet_address;
  logic [12:0] packet_length;
  logic [7:0]  packet_opcode;
  logic [23:0] packet_msn;
  logic [3:0]  packet_reads;
  logic [3:0]  qp;

  // completion write stage
  logic        store_a_valid;
  logic        store_a_write;
  logic        store_a_last;
  logic        store_a_stale;
  logic        store_a_failed;
  logic        store_a_error;
  logic [2:0]  store_a_slot;
  logic [8:0]  store_a_beat;
  logic [5:0]  store_a_tag;
  logic [63:0] store_a_data;
  logic [7:0]  store_a_enable;
  logic        store_b_valid;
  logic        store_b_write;
  logic        store_b_last;
  logic        store_b_stale;
  logic        store_b_failed;
  logic        store_b_error;
  logic [2:0]  store_b_slot;
  logic [8:0]  store_b_beat;
  logic [5:0]  store_b_tag;
  logic [63:0] store_b_data;
  logic [7:0]  store_b_enable;

  engine_issue #(.ENGINE(ENGINE)) issue (
    .clk           (clk),
    .rst           (rst),
    .start         (issue_start),
    .start_slot    (packet_slot),
    .start_address (packet_address),
    .start_length  (packet_length),
    .start_qp      (qp),
    .start_psn     (packet_psn),
    .busy          (issue_busy),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request       (request),
    .host_gen      (host_gen),
    .fetched       (fetched),
    .fetched_qp    (fetched_qp),
    .fetched_psn   (fetched_psn),
    .reserve       (tag_reserve),
    .reserve_count (packet_reads),
    .free_count    (free_tags),
    .release_a     (release_a),
    .release_a_tag (store_a_tag),
    .release_b     (release_b),
    .release_b_tag (store_b_tag),
    .lookup_a      (completion_a_valid && completion_a_ready),
    .lookup_a_tag  (completion_a.tag[5:0]),
    .lookup_a_slot (lookup_a_slot),
    .lookup_a_beat (lookup_a_beat),
    .lookup_b      (completion_b_valid && completion_b_ready),
    .lookup_b_tag  (completion_b.tag[5:0]),
    .lookup_b_slot (lookup_b_slot),
    .lookup_b_beat (lookup_b_beat)
  );

  //----------------------------------------------------------------------------------------------
  // Completion intake, one pipeline per channel: tag lookup, slot check, write

  assign completion_a_ready = !rst;
  assign completion_b_ready = !rst;

  logic        beat_a_valid;
  logic        beat_b_valid;
  host_cpl_t   beat_a;
  host_cpl_t   beat_b;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      beat_a_valid <= 1'b0;
      beat_b_valid <= 1'b0;
    end else begin
      beat_a_valid <= completion_a_valid && completion_a_ready;
      beat_b_valid <= completion_b_valid && completion_b_ready;
    end

  always_ff @(posedge clk) begin
    beat_a <= completion_a;
    beat_b <= completion_b;
  end

  // A failing beat makes its QP's slots stale in the write stage. The check stage sees that one
  // cycle early, so later beats of those slots already count as stale.
  logic        failing_a;
  logic        failing_b;
  logic [3:0]  failing_a_qp;
  logic [3:0]  failing_b_qp;
  logic        check_a_stale;
  logic        check_b_stale;

  assign failing_a    = store_a_valid && store_a_failed;
  assign failing_b    = store_b_valid && store_b_failed;
  assign failing_a_qp = slot_qp[store_a_slot];
  assign failing_b_qp = slot_qp[store_b_slot];

  logic [7:0]  slot_dead;

  always_comb
    for (int s = 0; s < 8; s++)
      slot_dead[s] = slot_stale[s] || slot_failed[s]
                     || (failing_a && slot_qp[s] == failing_a_qp)
                     || (failing_b && slot_qp[s] == failing_b_qp);

  assign check_a_stale = slot_dead[lookup_a_slot];
  assign check_b_stale = slot_dead[lookup_b_slot];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      store_a_valid <= 1'b0;
      store_b_valid <= 1'b0;
      store_a_write <= 1'b0;
      store_b_write <= 1'b0;
    end else begin
      store_a_valid <= beat_a_valid;
      store_b_valid <= beat_b_valid;
      store_a_write <= beat_a_valid && !check_a_stale && beat_a.status == CPL_OK;
      store_b_write <= beat_b_valid && !check_b_stale && beat_b.status == CPL_OK;
    end

  always_ff @(posedge clk) begin
    store_a_slot   <= lookup_a_slot;
    store_a_beat   <= lookup_a_beat + 9'(beat_a.offset);
    store_a_tag    <= beat_a.tag[5:0];
    store_a_last   <= beat_a.last;
    store_a_data   <= beat_a.data;
    store_a_enable <= beat_a.be;
    store_a_stale  <= check_a_stale;
    store_a_failed <= !check_a_stale && beat_a.status != CPL_OK;
    store_a_error  <= beat_a.status == CPL_ERROR;

    store_b_slot   <= lookup_b_slot;
    store_b_beat   <= lookup_b_beat + 9'(beat_b.offset);
    store_b_tag    <= beat_b.tag[5:0];
    store_b_last   <= beat_b.last;
    store_b_data   <= beat_b.data;
    store_b_enable <= beat_b.be;
    store_b_stale  <= check_b_stale;
    store_b_failed <= !check_b_stale && beat_b.status != CPL_OK;
    store_b_error  <= beat_b.status == CPL_ERROR;
  end

  assign release_a = store_a_valid && store_a_last;
  assign release_b = store_b_valid && store_b_last;

  engine_rob rob (
    .clk                 (clk),
    .write_a_enable      (store_a_write),
    .write_a_slot        (store_a_slot),
    .write_a_beat        (store_a_beat),
    .write_a_data        (store_a_data),
    .write_a_byte_enable (store_a_enable),
    .write_b_enable      (store_b_write),
    .write_b_slot        (store_b_slot),
    .write_b_beat        (store_b_beat),
    .write_b_data        (store_b_data),
    .write_b_byte_enable (store_b_enable),
    .read_enable         (rob_read_enable),
    .read_slot           (rob_read_slot),
    .read_address        (rob_read_address),
    .read_data           (rob_read_data)
  );

  // engine-wide completion counters
  logic [31:0] stale_completions;
  logic [31:0] failed_completions;
  logic        stale_clear;
  logic        failed_clear;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stale_completions  <= '0;
      failed_completions <= '0;
    end else begin
      stale_completions  <= count_up(stale_completions, stale_clear,
                                     2'(store_a_valid && store_a_stale) +
                                     2'(store_b_valid && store_b_stale));
      failed_completions <= count_up(failed_completions, failed_clear,
                                     2'(failing_a) + 2'(failing_b));
    end

  //----------------------------------------------------------------------------------------------
  // Memories of the operation unit

  context_t    context_read;
  context_t    context_write_data;
  record_t     record_read;
  record_t     record_write_data;
  logic [31:0] word_read;
  logic [31:0] word_write_data;

  logic        context_read_enable;
  logic [3:0]  context_read_qp;
  logic        context_write;
  logic [3:0]  context_write_qp;
  logic        record_read_enable;
  logic [6:0]  record_read_address;
  logic        record_write;
  logic [6:0]  record_write_address;
  logic        word_read_enable;
  logic [7:0]  word_read_address;
  logic        word_write;
  logic [7:0]  word_write_address;

  // The context is 16 words of nearly 300 bits. In LUT RAM its read address alone fans out to
  // over 70 RAM slices per engine, which crowds the routing, so it takes nine block RAMs.
  prim_ram_sdp #(
    .WIDTH ($bits(context_t)), .DEPTH (16), .BYTE_WIDTH ($bits(context_t)),
    .READ_LATENCY (1), .NO_COLLISION (1'b1), .BLOCK (1'b1)
  ) context_memory (
    .clk               (clk),
    .write_enable      (context_write),
    .write_byte_enable (1'b1),
    .write_address     (context_write_qp),
    .write_data        (context_write_data),
    .read_enable       (context_read_enable),
    .read_clear        (1'b0),
    .read_address      (context_read_qp),
    .read_data         (context_read)
  );

  prim_ram_sdp #(
    .WIDTH ($bits(record_t)), .DEPTH (128), .BYTE_WIDTH ($bits(record_t)),
    .READ_LATENCY (1), .NO_COLLISION (1'b1)
  ) record_memory (
    .clk               (clk),
    .write_enable      (record_write),
    .write_byte_enable (1'b1),
    .write_address     (record_write_address),
    .write_data        (record_write_data),
    .read_enable       (record_read_enable),
    .read_clear        (1'b0),
    .read_address      (record_read_address),
    .read_data         (record_read)
  );

  // QP words: five counters at {qp, 0, index}, five configuration registers at {qp, 1, index}
  prim_ram_sdp #(
    .WIDTH (32), .DEPTH (256), .BYTE_WIDTH (32), .READ_LATENCY (1), .NO_COLLISION (1'b1)
  ) word_memory (
    .clk               (clk),
    .write_enable      (word_write),
    .write_byte_enable (1'b1),
    .write_address     (word_write_address),
    .write_data        (word_write_data),
    .read_enable       (word_read_enable),
    .read_clear        (1'b0),
    .read_address      (word_read_address),
    .read_data         (word_read)
  );

  //----------------------------------------------------------------------------------------------
  // Slot fields that only the descriptor and the trace need, one copy per reader

  logic       commit;
  logic       allocate;
  slot_info_t new_slot_info;
  slot_info_t desc_info;
  logic [13:0] ready_a_psn;
  logic [13:0] ready_b_psn;
  logic        desc_info_read;
  logic [2:0]  arg_slot;

  assign new_slot_info = {packet_psn, packet_opcode, packet_msn, packet_address[11:0],
                          packet_length};

  prim_ram_sdp #(
    .WIDTH ($bits(slot_info_t)), .DEPTH (8), .BYTE_WIDTH ($bits(slot_info_t)),
    .READ_LATENCY (1), .NO_COLLISION (1'b1)
  ) desc_info_memory (
    .clk               (clk),
    .write_enable      (commit && allocate),
    .write_byte_enable (1'b1),
    .write_address     (packet_slot),
    .write_data        (new_slot_info),
    .read_enable       (desc_info_read),
    .read_clear        (1'b0),
    .read_address      (head_pick),
    .read_data         (desc_info)
  );

  prim_ram_sdp #(
    .WIDTH (14), .DEPTH (8), .BYTE_WIDTH (14), .READ_LATENCY (1), .NO_COLLISION (1'b1)
  ) ready_a_psn_memory (
    .clk               (clk),
    .write_enable      (commit && allocate),
    .write_byte_enable (1'b1),
    .write_address     (packet_slot),
    .write_data        (packet_psn[13:0]),
    .read_enable       (release_a),
    .read_clear        (1'b0),
    .read_address      (store_a_slot),
    .read_data         (ready_a_psn)
  );

  prim_ram_sdp #(
    .WIDTH (14), .DEPTH (8), .BYTE_WIDTH (14), .READ_LATENCY (1), .NO_COLLISION (1'b1)
  ) ready_b_psn_memory (
    .clk               (clk),
    .write_enable      (commit && allocate),
    .write_byte_enable (1'b1),
    .write_address     (packet_slot),
    .write_data        (packet_psn[13:0]),
    .read_enable       (release_b),
    .read_clear        (1'b0),
    .read_address      (store_b_slot),
    .read_data         (ready_b_psn)
  );

  //----------------------------------------------------------------------------------------------
  // Timer sweep. A copy of each QP's timer is visited every 16 cycles, so an expiry is seen
  // within the microsecond in which it falls. It skips commit cycles, when the copy is written.

  logic [17:0] timer_copy;
  logic [3:0]  sweep_qp;
  logic [3:0]  sweep_seen_qp;
  logic        sweep_seen;
  logic        sweep_expired;

  prim_ram_sdp #(
    .WIDTH (18), .DEPTH (16), .BYTE_WIDTH (18), .READ_LATENCY (1), .NO_COLLISION (1'b1)
  ) timer_memory (
    .clk               (clk),
    .write_enable      (context_write),
    .write_byte_enable (1'b1),
    .write_address     (context_write_qp),
    .write_data        ({context_write_data.timer_armed, context_write_data.timer_deadline}),
    .read_enable       (!context_write),
    .read_clear        (1'b0),
    .read_address      (sweep_qp),
    .read_data         (timer_copy)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep_qp      <= '0;
      sweep_seen_qp <= '0;
      sweep_seen    <= 1'b0;
    end else begin
      sweep_seen <= !context_write;
      if (!context_write) begin
        sweep_qp      <= sweep_qp + 4'd1;
        sweep_seen_qp <= sweep_qp;
      end
    end

  assign sweep_expired = sweep_seen && timer_copy[17] && usable && timeout_us != '0
                         && (now_us - timer_copy[16:0]) < 17'h1_0000;

  //----------------------------------------------------------------------------------------------
  // Register requests

  logic        request_pending;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        request_qp_mapped;
  logic        request_engine_mapped;
  logic        request_waited;
  logic [7:0]  request_offset;

  assign request_offset = request_address[7:0];

  //----------------------------------------------------------------------------------------------
  // ECN notification point

  logic         cnp_any;
  logic [3:0]   cnp_pick;
  logic [15:0]  cnp_snapshot;
  logic [31:0]  marked_reads;
  logic [9:0]   cnp_interval;
  logic         cnp_enable;
  logic [31:0]  marked_acks;
  logic [31:0]  cnps_sent;
  logic         marked_trace_valid;
  logic         sent_trace_valid;
  trace_event_t marked_trace;
  trace_event_t sent_trace;

  //----------------------------------------------------------------------------------------------
  // Operation unit

  typedef enum logic [3:0] {
    KIND_SENT, KIND_FAIL, KIND_EVENT, KIND_TIMER, KIND_LINK, KIND_NAK, KIND_CNP, KIND_SLOT,
    KIND_FETCH, KIND_REGISTER
  } op_kind_t;

  typedef enum logic [4:0] {
    STEP_INIT, STEP_IDLE, STEP_LOAD, STEP_OFFSETS, STEP_DISPATCH,
    STEP_CONFIG, STEP_RANGE, STEP_CHECK, STEP_OLDEST_WAIT, STEP_OLDEST_CHECK, STEP_ACCEPT,
    STEP_RETIRE_READ, STEP_RETIRE_WAIT, STEP_RETIRE_CHECK, STEP_REPLAY,
    STEP_FIND_READ, STEP_FIND_WAIT, STEP_FIND_CHECK, STEP_AFTER_FIND,
    STEP_PACKET, STEP_READS, STEP_ALLOCATE, STEP_COMMIT
  } op_step_t;

  typedef enum logic [1:0] {TIMER_KEEP, TIMER_RESTART, TIMER_STOP} timer_action_t;

  op_step_t      step;
  op_step_t      after_replay;
  op_kind_t      kind;
  logic [7:0]    init_index;
  context_t      work;
  logic          idle;
  logic          idle_before;

  logic [23:0]   arg_psn;
  logic          arg_error;
  logic [3:0]    arg_word;
  logic [31:0]   word_value;
  logic [2:0]    config_index;
  config_t       region;

  // offsets from the acked PSN
  logic [23:0]   offset_arg;
  logic [23:0]   offset_arg_before;
  logic [23:0]   offset_transmit;
  logic [23:0]   offset_expected;
  logic [23:0]   offset_highest;
  logic [23:0]   offset_next;
  logic [23:0]   offset_fatal;
  logic [23:0]   arg_ahead;
  logic [23:0]   live_count;
  logic          arg_at_transmit;
  logic          restart_at_next;
  logic          timer_expired;

  // new request
  logic [64:0]   request_end;
  logic [64:0]   region_end;
  logic          request_above_base;
  logic [31:0]   region_offset;
  logic [19:0]   request_count;
  logic [12:0]   request_last_length;

  // record walks
  record_t       record;
  logic [23:0]   record_last;
  logic [23:0]   record_last_offset;
  logic [23:0]   record_offset;
  logic [2:0]    walk_index;
  logic [23:0]   find_target;
  logic          found;
  logic          replay_wanted;
  logic [23:0]   replay_psn;
  logic          tag_wait;

  // effects applied in STEP_COMMIT
  timer_action_t timer_action;
  logic          make_stale;
  logic          count_event;
  logic          count_clear;
  logic          write_config;
  logic          write_record;
  logic          send_slot;
  logic          send_nak;
  logic          send_cnp;
  logic          marked_clear;
  logic          nak_fatal;
  logic          reply;
  logic [31:0]   reply_data;
  logic          event_first_valid;
  logic          event_second_valid;
  trace_event_t  event_first;
  trace_event_t  event_second;

  assign idle   = step == STEP_IDLE;
  assign commit = step == STEP_COMMIT;

  // candidates, registered so that a grant only decodes registered picks
  logic        transmit_free;
  logic        accept;
  logic        sent_pending;
  logic        sent_stale;
  logic        presented_nak;
  logic        presented_cnp;
  logic        presented_response;
  logic        presented_payload;
  logic [3:0]  presented_qp;
  logic [2:0]  presented_slot;
  logic [23:0] presented_psn;
  logic [1:0]  presented_code;
  logic [15:0] nak_candidates;
  logic [15:0] fetch_candidates;
  logic [3:0]  nak_pointer;
  logic [3:0]  fetch_pointer;
  logic        fail_any;
  logic        timer_any;
  logic        link_any;
  logic        nak_any;
  logic        fetch_any;
  logic        slot_wanted;
  logic [3:0]  fail_pick;
  logic [3:0]  timer_pick;
  logic [3:0]  link_pick;
  logic [3:0]  nak_pick;
  logic [3:0]  fetch_pick;
  logic [3:0]  head_pick_qp;

  // A descriptor is only made while the packetizer is ready for it. It can still wait if ready
  // drops meanwhile, and it counts as sent when it is taken.
  assign transmit_free      = usable && desc_ready && !desc_valid && !sent_pending;
  assign accept             = desc_valid && desc_ready;
  assign presented_response = !presented_nak && !presented_cnp;
  assign nak_candidates     = nak_due & ~blocked;
  assign fetch_candidates   = fetch_wanted & ~blocked;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fail_any    <= 1'b0;
      timer_any   <= 1'b0;
      link_any    <= 1'b0;
      nak_any     <= 1'b0;
      fetch_any   <= 1'b0;
      slot_wanted <= 1'b0;
      idle_before <= 1'b0;
    end else begin
      fail_any    <= fail_pending != '0;
      timer_any   <= timer_pending != '0;
      link_any    <= link_pending != '0;
      nak_any     <= nak_candidates != '0;
      fetch_any   <= fetch_candidates != '0 && any_slot_free && !issue_busy && !tag_wait
                     && usable;
      slot_wanted <= head_ready && qp_ready[head_qp] && !nak_due[head_qp] && !blocked[head_qp];
      idle_before <= idle;
    end

  always_ff @(posedge clk) begin
    fail_pick    <= lowest_set(fail_pending);
    timer_pick   <= lowest_set(timer_pending);
    link_pick    <= lowest_set(link_pending);
    nak_pick     <= round_robin(nak_candidates, nak_pointer);
    fetch_pick   <= round_robin(fetch_candidates, fetch_pointer);
    head_pick    <= head_slot;
    head_pick_qp <= head_qp;
  end

  // The unit grants in its second idle cycle, when the picks reflect the last commit.
  logic grant_sent;
  logic grant_fail;
  logic grant_event;
  logic grant_timer;
  logic grant_link;
  logic grant_nak;
  logic grant_cnp;
  logic grant_slot;
  logic grant_fetch;
  logic grant_register;
  logic may_grant;
  logic register_first;

  assign may_grant      = idle && idle_before && running;
  assign register_first = request_pending && request_qp_mapped && request_waited;

  always_comb begin
    grant_sent     = 1'b0;
    grant_fail     = 1'b0;
    grant_event    = 1'b0;
    grant_timer    = 1'b0;
    grant_link     = 1'b0;
    grant_nak      = 1'b0;
    grant_cnp      = 1'b0;
    grant_slot     = 1'b0;
    grant_fetch    = 1'b0;
    grant_register = 1'b0;
    if (may_grant) begin
      if (sent_pending)                    grant_sent     = 1'b1;
      else if (register_first)             grant_register = 1'b1;
      else if (fail_any)                   grant_fail     = 1'b1;
      else if (event_valid)                grant_event    = 1'b1;
      else if (link_any)                   grant_link     = 1'b1;
      else if (timer_any)                  grant_timer    = 1'b1;
      else if (transmit_free && nak_any && !link_rose) grant_nak = 1'b1;
      else if (transmit_free && cnp_any)   grant_cnp      = 1'b1;
      else if (transmit_free && slot_wanted && !blocked[head_pick_qp] && !link_rose)
        grant_slot = 1'b1;
      else if (fetch_any)                  grant_fetch    = 1'b1;
      else if (request_pending && request_qp_mapped) grant_register = 1'b1;
    end
  end

  logic       any_grant;
  logic [3:0] grant_qp;
  logic [3:0] grant_word;

  assign any_grant = grant_sent || grant_fail || grant_event || grant_timer || grant_link || grant_nak
                     || grant_cnp || grant_slot || grant_fetch || grant_register;

  // The grants are one-hot, so the QP and the word are an AND-OR of the picks. A priority chain
  // here put one LUT level per kind between the grant and the context read address. Fail, link,
  // fetch and CNP operations read word 0 and never use it, which the simulation checks.
  always_comb begin
    grant_qp   = ({4{grant_sent}}     & presented_qp)
               | ({4{grant_register}} & request_address[11:8])
               | ({4{grant_fail}}     & fail_pick)
               | ({4{grant_event}}    & event_data.qp)
               | ({4{grant_timer}}    & timer_pick)
               | ({4{grant_link}}     & link_pick)
               | ({4{grant_nak}}      & nak_pick)
               | ({4{grant_cnp}}      & cnp_pick)
               | ({4{grant_slot}}     & head_pick_qp)
               | ({4{grant_fetch}}    & fetch_pick);
    grant_word = ({4{grant_sent}}     & {1'b0, presented_nak ? COUNT_NAKS_SENT : COUNT_RESPONSES})
               | ({4{grant_register}} & (request_offset[6] ? {1'b0, request_offset[4:2]}
                                                           : {1'b1, request_offset[4:2] - 3'd2}))
               | ({4{grant_event}}    & {1'b0, event_data.is_ack ? COUNT_ACKS_DROPPED
                                                                 : COUNT_DUPLICATES})
               | ({4{grant_timer}}    & {1'b0, COUNT_TIMEOUTS})
               | ({4{grant_nak}}      & {1'b0, COUNT_NAKS_SENT})
               | ({4{grant_slot}}     & {1'b0, COUNT_RESPONSES});
  end

  assign context_read_enable  = any_grant;
  assign context_read_qp      = grant_qp;
  // The word of the operation is read at grant. A new request reads the configuration words in
  // STEP_CONFIG after that.
  assign word_read_enable  = any_grant || (step == STEP_CONFIG && config_index <= 3'd4);
  assign word_read_address = (step == STEP_CONFIG) ? {qp, 1'b1, config_index} : {grant_qp, grant_word};
  assign desc_info_read       = grant_slot;

  // The event stays on the port until its operation commits.
  assign event_ready = commit && kind == KIND_EVENT;

  always_comb begin
    record_read_enable  = 1'b0;
    record_read_address = {qp, work.record_head};
    if (step == STEP_FIND_READ) begin
      record_read_enable  = 1'b1;
      record_read_address = {qp, work.record_head + walk_index};
    end else if (step == STEP_RETIRE_READ || (step == STEP_CHECK && work.record_used == 4'd8)) begin
      record_read_enable  = 1'b1;
    end
  end

  // rules shared by several operations
  context_t failed;
  context_t reset_row;
  logic     reset_to_init;
  logic [23:0] reset_psn;
  logic [3:0]  records_after;

  assign reset_to_init = request_offset == 8'h04;
  assign reset_psn     = reset_to_init ? request_data[23:0] : work.expected;
  assign records_after = work.record_used - 4'(walk_index) - 4'd1;

  always_comb begin
    failed               = work;
    failed.state         = QP_ERROR;
    failed.seq_pending   = 1'b0;
    failed.seq_blocked   = 1'b0;
    failed.fatal_pending = 1'b0;

    reset_row               = work;
    reset_row.expected      = reset_psn;
    reset_row.acked         = reset_psn - 24'd1;
    reset_row.highest       = reset_psn - 24'd1;
    reset_row.next          = reset_psn;
    reset_row.transmit      = reset_psn;
    reset_row.retry         = '0;
    reset_row.record_used   = '0;
    reset_row.seq_pending   = 1'b0;
    reset_row.seq_blocked   = 1'b0;
    reset_row.fatal_pending = 1'b0;
    reset_row.restart_valid = 1'b0;
    if (reset_to_init) reset_row.msn = '0;
  end

  logic       nak_seq_due;
  logic       nak_fatal_due;
  logic [6:0] window_written;
  logic [1:0] shown_state;

  assign nak_seq_due    = work.seq_pending && work.seq_psn == work.transmit;
  assign nak_fatal_due  = work.fatal_pending && work.fatal_psn == work.transmit;
  assign window_written = (request_data[14:8] == '0) ? 7'd1 :
                          (request_data[14:8] > 7'd64) ? 7'd64 : request_data[14:8];
  assign shown_state    = (work.state == QP_READY && (!usable || link_pending[qp])) ? QP_WAITING
                                                                                   : work.state;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step               <= STEP_INIT;
      after_replay       <= STEP_COMMIT;
      kind               <= KIND_REGISTER;
      qp                 <= '0;
      init_index         <= '0;
      nak_pointer        <= '0;
      fetch_pointer      <= '0;
      tag_wait           <= 1'b0;
      timer_action       <= TIMER_KEEP;
      make_stale         <= 1'b0;
      count_event        <= 1'b0;
      count_clear        <= 1'b0;
      write_config       <= 1'b0;
      write_record       <= 1'b0;
      allocate           <= 1'b0;
      send_slot          <= 1'b0;
      send_nak           <= 1'b0;
      send_cnp           <= 1'b0;
      marked_clear       <= 1'b0;
      nak_fatal          <= 1'b0;
      reply              <= 1'b0;
      event_first_valid  <= 1'b0;
      event_second_valid <= 1'b0;
      replay_wanted      <= 1'b0;
      found              <= 1'b0;
      walk_index         <= '0;
    end else begin
      if (release_a || release_b) tag_wait <= 1'b0;

      case (step)
        STEP_INIT: begin
          init_index <= init_index + 8'd1;
          if (init_index == '1) step <= STEP_IDLE;
        end

        STEP_IDLE: begin
          after_replay       <= STEP_COMMIT;
          timer_action       <= TIMER_KEEP;
          make_stale         <= 1'b0;
          count_event        <= 1'b0;
          count_clear        <= 1'b0;
          write_config       <= 1'b0;
          write_record       <= 1'b0;
          allocate           <= 1'b0;
          send_slot          <= 1'b0;
          send_nak           <= 1'b0;
          send_cnp           <= 1'b0;
          marked_clear       <= 1'b0;
          nak_fatal          <= 1'b0;
          reply              <= 1'b0;
          event_first_valid  <= 1'b0;
          event_second_valid <= 1'b0;
          replay_wanted      <= 1'b0;
          found              <= 1'b0;
          walk_index         <= '0;
          if (any_grant) begin
            step    <= STEP_LOAD;
            qp      <= grant_qp;
            arg_psn <= grant_sent ? presented_psn : event_data.psn;
            if (grant_sent)       kind <= KIND_SENT;
            else if (grant_fail)  kind <= KIND_FAIL;
            else if (grant_event) kind <= KIND_EVENT;
            else if (grant_timer) kind <= KIND_TIMER;
            else if (grant_link)  kind <= KIND_LINK;
            else if (grant_nak)   kind <= KIND_NAK;
            else if (grant_cnp)   kind <= KIND_CNP;
            else if (grant_slot)  kind <= KIND_SLOT;
            else if (grant_fetch) kind <= KIND_FETCH;
            else                  kind <= KIND_REGISTER;
            if (grant_nak)   nak_pointer   <= grant_qp + 4'd1;
            if (grant_fetch) fetch_pointer <= grant_qp + 4'd1;
          end
        end

        STEP_LOAD: begin
          work       <= context_read;
          arg_error  <= fail_error[qp];
          word_value <= word_read;
          if (kind == KIND_SLOT) arg_psn <= desc_info.psn;
          step <= STEP_OFFSETS;
        end

        STEP_OFFSETS: begin
          offset_arg        <= arg_psn - work.acked;
          offset_arg_before <= arg_psn - 24'd1 - work.acked;
          offset_transmit   <= work.transmit - work.acked;
          offset_expected   <= work.expected - work.acked;
          offset_highest    <= work.highest - work.acked;
          offset_next       <= work.next - work.acked;
          offset_fatal      <= work.fatal_psn - work.acked;
          arg_ahead         <= arg_psn - work.expected;
          live_count        <= work.next - work.transmit;
          arg_at_transmit   <= arg_psn == work.transmit;
          restart_at_next   <= work.restart_valid && work.next == work.restart_psn;
          timer_expired     <= work.timer_armed && timeout_us != '0
                               && (now_us - work.timer_deadline) < 17'h1_0000;
          step <= STEP_DISPATCH;
        end

        STEP_DISPATCH: begin
          step <= STEP_COMMIT;
          case (kind)
            KIND_EVENT:
              if (work.state != QP_READY) begin
                step <= STEP_COMMIT;
              end else if (!event_data.is_ack) begin
                if (work.fatal_pending) begin
                  step <= STEP_COMMIT;
                end else if (arg_psn == work.expected) begin
                  config_index <= '0;
                  step         <= STEP_CONFIG;
                end else if (offset_arg != '0 && (offset_arg < offset_transmit
                                                  || (work.standard && arg_at_transmit))) begin
                  event_first_valid <= 1'b1;
                  event_first       <= {EV_DUPLICATE, qp, arg_psn[13:0]};
                  if (!work.standard) begin
                    replay_psn <= arg_psn;
                    step       <= STEP_REPLAY;
                  end else if (!arg_at_transmit) begin
                    work.restart_valid <= 1'b1;
                    work.restart_psn   <= arg_psn;
                    replay_psn         <= arg_psn;
                    step               <= STEP_REPLAY;
                  end else if (!work.restart_valid) begin
                    find_target <= arg_psn;
                    step        <= STEP_FIND_READ;
                  end
                end else if (offset_arg >= offset_transmit && offset_arg < offset_expected) begin
                  event_first_valid <= 1'b1;
                  event_first       <= {EV_DUPLICATE, qp, arg_psn[13:0]};
                end else if (arg_ahead != '0 && arg_ahead < PSN_HALF) begin
                  if (!work.seq_pending && !work.seq_blocked) begin
                    work.seq_pending  <= 1'b1;
                    work.seq_blocked  <= 1'b1;
                    work.seq_psn      <= work.expected;
                    work.seq_msn      <= work.msn;
                    event_first_valid <= 1'b1;
                    event_first       <= {EV_REQ_NAKED, qp, work.expected[13:0]};
                  end
                end else begin
                  count_event <= 1'b1;
                end
              end else if (!work.standard && event_data.syndrome[6:5] == 2'b00
                           && offset_arg != '0 && offset_arg <= offset_highest) begin
                event_first_valid <= 1'b1;
                event_first       <= {EV_ACK_RECEIVED, qp, arg_psn[13:0]};
                work.acked        <= arg_psn;
                work.retry        <= '0;
                timer_action      <= TIMER_RESTART;
                replay_wanted     <= offset_arg >= offset_transmit;
                replay_psn        <= arg_psn + 24'd1;
                step              <= STEP_RETIRE_READ;
              end else if (!work.standard && event_data.syndrome[6:0] == 7'h60
                           && offset_arg_before <= offset_highest) begin
                event_first_valid <= 1'b1;
                event_first       <= {EV_NAK_RECEIVED, qp, arg_psn[13:0]};
                replay_wanted     <= 1'b1;
                replay_psn        <= arg_psn;
                if (offset_arg_before != '0) begin
                  work.acked <= arg_psn - 24'd1;
                  work.retry <= '0;
                end
                step <= STEP_RETIRE_READ;
              end else begin
                count_event       <= 1'b1;
                event_first_valid <= 1'b1;
                event_first       <= {EV_ACK_DROPPED, qp, arg_psn[13:0]};
              end

            KIND_TIMER:
              if (timer_expired && work.state == QP_READY && usable) begin
                count_event       <= 1'b1;
                event_first_valid <= 1'b1;
                event_first       <= {EV_TIMEOUT, qp, 14'(work.acked + 24'd1)};
                if (work.retry >= retry_limit) begin
                  work               <= failed;
                  make_stale         <= 1'b1;
                  timer_action       <= TIMER_STOP;
                  event_second_valid <= 1'b1;
                  event_second       <= {EV_QP_ERROR, qp, CAUSE_RETRY_LIMIT, work.transmit[11:0]};
                end else begin
                  work.retry <= work.retry + 3'd1;
                  replay_psn <= work.acked + 24'd1;
                  step       <= STEP_REPLAY;
                end
              end else if (work.state != QP_READY) begin
                timer_action <= TIMER_STOP;
              end

            KIND_LINK:
              if (work.state == QP_READY) begin
                replay_psn <= work.standard ? work.transmit : work.acked + 24'd1;
                step       <= STEP_REPLAY;
              end

            KIND_FAIL:
              if (work.state == QP_READY) begin
                replay_psn  <= work.transmit;
                find_target <= work.transmit;
                step        <= STEP_REPLAY;
                if (arg_error && (!work.fatal_pending || offset_transmit < offset_fatal))
                  after_replay <= STEP_FIND_READ;
              end

            KIND_NAK:
              if (work.state == QP_READY && usable && !blocked[qp]
                  && (nak_seq_due || nak_fatal_due)) begin
                send_nak  <= 1'b1;
                nak_fatal <= !nak_seq_due;
              end

            // Link loss empties the snapshot, so a CNP granted just before it is not sent.
            KIND_CNP:
              if (usable && cnp_snapshot[qp]) send_cnp <= 1'b1;

            KIND_SLOT:
              if (work.state == QP_READY && usable && !blocked[qp] && arg_slot == head_slot
                  && head_ready
                  && slot_in_order[arg_slot] && arg_psn == work.transmit
                  && !nak_seq_due && !nak_fatal_due) begin
                send_slot <= 1'b1;
              end

            // The packetizer has taken the descriptor. A slot that went stale since it was
            // presented still went out, so h covers it and the peer's ACK for it is in range,
            // but t stays where the replay put it.
            KIND_SENT:
              if (presented_nak) begin
                count_event <= 1'b1;
                if (presented_code == 2'd0) begin   // sequence error
                  if (work.seq_pending && work.seq_psn == arg_psn) work.seq_pending <= 1'b0;
                end else if (work.state == QP_READY) begin
                  work               <= failed;
                  make_stale         <= 1'b1;
                  timer_action       <= TIMER_STOP;
                  event_second_valid <= 1'b1;
                  event_second       <= {EV_QP_ERROR, qp, presented_code, work.transmit[11:0]};
                end
              end else if (work.state == QP_READY && offset_arg != '0
                           && offset_arg < offset_expected) begin
                count_event       <= 1'b1;
                event_first_valid <= 1'b1;
                event_first       <= {EV_RESP_SENT, qp, arg_psn[13:0]};
                if (!sent_stale && arg_psn == work.transmit) begin
                  work.transmit      <= arg_psn + 24'd1;
                  work.restart_valid <= 1'b0;
                end
                if (offset_arg > offset_highest) work.highest <= arg_psn;
                if (work.highest == work.acked) timer_action <= TIMER_RESTART;
              end

            KIND_FETCH:
              if (work.state == QP_READY && usable && !blocked[qp] && work.next != work.expected
                  && !(work.fatal_pending && work.next == work.fatal_psn)
                  && (work.standard ? live_count < 24'(work.window)
                                    : offset_next <= 24'(work.window))
                  && any_slot_free && !issue_busy) begin
                find_target <= work.next;
                step        <= STEP_FIND_READ;
              end

            default: begin
              reply      <= 1'b1;
              reply_data <= '0;
              if (!request_write) begin
                case (request_offset)
                  8'h00: reply_data <= {17'd0, work.window, 6'd0, work.standard, work.enable};
                  8'h04: reply_data <= {8'd0, work.expected};
                  8'h08, 8'h0C, 8'h10, 8'h14, 8'h18: reply_data <= word_value;
                  8'h20: reply_data <= {21'd0, work.retry, 6'd0, shown_state};
                  8'h24: reply_data <= {8'd0, work.expected};
                  8'h28: reply_data <= {8'd0, work.acked};
                  8'h2C: reply_data <= {8'd0, work.next};
                  8'h30: reply_data <= {8'd0, work.highest};
                  8'h34: reply_data <= {24'd0, work.epoch};
                  8'h38: reply_data <= {8'd0, work.msn};
                  8'h3C: reply_data <= {8'd0, work.transmit};
                  8'h40, 8'h44, 8'h48, 8'h4C, 8'h50: reply_data <= word_value;
                  8'h54: reply_data <= marked_reads;
                  8'h58: reply_data <= {work.restart_valid, 7'd0, work.restart_psn};
                  default: ;
                endcase
              end else begin
                case (request_offset)
                  8'h00:
                    if ((work.enable && !request_data[0])
                        || (request_data[31] && work.state == QP_ERROR)) begin
                      work         <= reset_row;
                      work.enable  <= request_data[0];
                      work.window  <= window_written;
                      work.state   <= request_data[0] ? QP_READY : QP_DISABLED;
                      make_stale   <= 1'b1;
                      timer_action <= TIMER_STOP;
                      if (!work.enable) work.standard <= request_data[1];
                    end else begin
                      work.enable <= request_data[0];
                      work.window <= window_written;
                      if (request_data[0] && work.state == QP_DISABLED) work.state <= QP_READY;
                      if (!work.enable) begin
                        work.standard <= request_data[1];
                        if (request_data[0]) work.restart_valid <= 1'b0;
                      end
                    end
                  8'h04:
                    if (work.state == QP_DISABLED && !work.enable) work <= reset_row;
                  8'h08, 8'h0C, 8'h10, 8'h14, 8'h18: write_config <= 1'b1;
                  8'h40, 8'h44, 8'h48, 8'h4C, 8'h50: count_clear  <= 1'b1;
                  8'h54: marked_clear <= 1'b1;
                  default: ;
                endcase
              end
            end
          endcase
        end

        // new request: configuration words, one a cycle
        STEP_CONFIG: begin
          config_index <= config_index + 3'd1;
          case (config_index)
            3'd1: region.rkey          <= word_read;
            3'd2: region.va[31:0]      <= word_read;
            3'd3: region.va[63:32]     <= word_read;
            3'd4: region.mr_length     <= word_read;
            3'd5: region.host_base     <= word_read;
            default: ;
          endcase
          if (config_index == 3'd5) step <= STEP_RANGE;
        end

        // range and length
        STEP_RANGE: begin
          request_end         <= {1'b0, event_data.va} + 65'(event_data.dma_len);
          region_end          <= {1'b0, region.va} + 65'(region.mr_length);
          request_above_base  <= event_data.va >= region.va;
          region_offset       <= event_data.va[31:0] - region.va[31:0];
          request_count       <= (event_data.dma_len == '0) ? 20'd1
                                 : 20'((event_data.dma_len + 32'd4095) >> 12);
          request_last_length <= (event_data.dma_len == '0) ? 13'd0 :
                                 (event_data.dma_len[11:0] == '0) ? 13'd4096
                                 : 13'(event_data.dma_len[11:0]);
          step <= STEP_CHECK;
        end

        STEP_CHECK:
          if (event_data.dma_len > 32'h8000_0000
              || (event_data.dma_len != '0 && (event_data.rkey != region.rkey
                                               || !request_above_base
                                               || request_end > region_end))) begin
            work.fatal_pending <= 1'b1;
            work.fatal_code    <= (event_data.dma_len > 32'h8000_0000) ? CAUSE_INVALID
                                                                       : CAUSE_ACCESS;
            work.fatal_psn     <= work.expected;
            work.fatal_msn     <= work.msn;
            event_first_valid  <= 1'b1;
            event_first        <= {EV_REQ_NAKED, qp, work.expected[13:0]};
            step               <= STEP_COMMIT;
          end else if (work.record_used == 4'd8) begin
            step <= STEP_OLDEST_WAIT;
          end else begin
            step <= STEP_ACCEPT;
          end

        // eight records in use: the oldest decides
        STEP_OLDEST_WAIT: begin
          record_last        <= record_read.first + 24'(record_read.count) - 24'd1;
          record_last_offset <= record_read.first + 24'(record_read.count) - 24'd1 - work.acked;
          step               <= STEP_OLDEST_CHECK;
        end

        STEP_OLDEST_CHECK:
          if (at_or_behind(record_last, work.highest)) begin
            work.acked       <= record_last;
            work.retry       <= '0;
            work.record_head <= work.record_head + 3'd1;
            work.record_used <= work.record_used - 4'd1;
            timer_action     <= TIMER_RESTART;
            if (record_last_offset >= offset_transmit) begin
              work.restart_valid <= 1'b0;
              replay_psn         <= record_last + 24'd1;
              after_replay       <= STEP_ACCEPT;
              step               <= STEP_REPLAY;
            end else begin
              step <= STEP_ACCEPT;
            end
          end else begin
            work.fatal_pending <= 1'b1;
            work.fatal_code    <= CAUSE_INVALID;
            work.fatal_psn     <= work.expected;
            work.fatal_msn     <= work.msn;
            event_first_valid  <= 1'b1;
            event_first        <= {EV_REQ_NAKED, qp, work.expected[13:0]};
            step               <= STEP_COMMIT;
          end

        STEP_ACCEPT: begin
          write_record                  <= 1'b1;
          record_write_address          <= {qp, work.record_head + work.record_used[2:0]};
          record_write_data.first       <= work.expected;
          record_write_data.count       <= request_count;
          record_write_data.address     <= region.host_base + region_offset;
          record_write_data.last_length <= request_last_length;
          work.record_used  <= work.record_used + 4'd1;
          work.msn          <= work.msn + 24'd1;
          work.expected     <= work.expected + 24'(request_count);
          work.seq_blocked  <= 1'b0;
          event_first_valid <= 1'b1;
          event_first       <= {EV_REQ_ACCEPTED, qp, arg_psn[13:0]};
          step              <= STEP_COMMIT;
        end

        // retire the records at or behind the acked PSN
        STEP_RETIRE_READ:
          if (work.record_used == '0) begin
            if (replay_wanted) step <= STEP_REPLAY;
            else               step <= STEP_COMMIT;
          end else begin
            step <= STEP_RETIRE_WAIT;
          end

        STEP_RETIRE_WAIT: begin
          record_last <= record_read.first + 24'(record_read.count) - 24'd1;
          step        <= STEP_RETIRE_CHECK;
        end

        STEP_RETIRE_CHECK:
          if (at_or_behind(record_last, work.acked)) begin
            work.record_head <= work.record_head + 3'd1;
            work.record_used <= work.record_used - 4'd1;
            step             <= STEP_RETIRE_READ;
          end else if (replay_wanted) begin
            step <= STEP_REPLAY;
          end else begin
            step <= STEP_COMMIT;
          end

        STEP_REPLAY: begin
          work.epoch         <= work.epoch + 8'd1;
          work.next          <= replay_psn;
          work.transmit      <= replay_psn;
          make_stale         <= 1'b1;
          timer_action       <= TIMER_RESTART;
          event_second_valid <= 1'b1;
          event_second       <= {EV_REPLAY, qp, replay_psn[13:0]};
          step               <= after_replay;
        end

        // the record that holds find_target
        STEP_FIND_READ:
          if (4'(walk_index) < work.record_used) step <= STEP_FIND_WAIT;
          else                                   step <= STEP_AFTER_FIND;

        STEP_FIND_WAIT: begin
          record        <= record_read;
          record_offset <= find_target - record_read.first;
          step          <= STEP_FIND_CHECK;
        end

        STEP_FIND_CHECK:
          if (record_offset < 24'(record.count)) begin
            found <= 1'b1;
            step  <= STEP_AFTER_FIND;
          end else begin
            walk_index <= walk_index + 3'd1;
            if (walk_index == 3'd7) step <= STEP_AFTER_FIND;
            else                    step <= STEP_FIND_READ;
          end

        STEP_AFTER_FIND:
          if (kind == KIND_FAIL) begin
            work.fatal_pending <= 1'b1;
            work.fatal_code    <= CAUSE_OPERATIONAL;
            work.fatal_psn     <= work.transmit;
            work.fatal_msn     <= work.msn - 24'(records_after) - 24'd1;
            event_first_valid  <= 1'b1;
            event_first        <= {EV_REQ_NAKED, qp, work.transmit[13:0]};
            step               <= STEP_COMMIT;

          // A re-issued READ at t restarts unless t already opens its record.
          end else if (kind == KIND_EVENT) begin
            if (!found || record_offset != '0) begin
              work.restart_valid <= 1'b1;
              work.restart_psn   <= arg_psn;
              replay_psn         <= arg_psn;
              step               <= STEP_REPLAY;
            end else begin
              step <= STEP_COMMIT;
            end
          end else if (found) begin
            step <= STEP_PACKET;
          end else begin
            step <= STEP_COMMIT;
          end

        // fetch: the packet of PSN n
        STEP_PACKET: begin
          packet_psn     <= find_target;
          packet_address <= record.address + {record_offset[19:0], 12'd0};
          packet_length  <= (record_offset[19:0] == record.count - 20'd1) ? record.last_length
                                                                          : 13'd4096;
          packet_msn     <= work.msn - 24'(records_after);
          if (restart_at_next)
            packet_opcode <= (record_offset[19:0] == record.count - 20'd1) ? OP_READ_RESP_ONLY
                                                                           : OP_READ_RESP_FIRST;
          else if (record.count == 20'd1)
            packet_opcode <= OP_READ_RESP_ONLY;
          else if (record_offset[19:0] == '0)
            packet_opcode <= OP_READ_RESP_FIRST;
          else if (record_offset[19:0] == record.count - 20'd1)
            packet_opcode <= OP_READ_RESP_LAST;
          else
            packet_opcode <= OP_READ_RESP_MIDDLE;
          step <= STEP_READS;
        end

        STEP_READS: begin
          packet_reads <= (packet_length == '0) ? 4'd0 :
                          4'((14'(packet_address[8:0]) + 14'(packet_length) + 14'd511) >> 9);
          packet_slot  <= free_slot;
          step         <= STEP_ALLOCATE;
        end

        // Only fetch operations take slots, so the slot picked in STEP_READS is still free.
        STEP_ALLOCATE:
          if (7'(packet_reads) <= free_tags) begin
            allocate  <= 1'b1;
            work.next <= work.next + 24'd1;
            if (packet_reads == '0) begin
              event_first_valid  <= 1'b1;
              event_first        <= {EV_FETCHED, qp, packet_psn[13:0]};
              event_second_valid <= 1'b1;
              event_second       <= {EV_SLOT_READY, qp, packet_psn[13:0]};
            end
            step <= STEP_COMMIT;
          end else begin
            tag_wait <= !(release_a || release_b);
            step     <= STEP_COMMIT;
          end

        STEP_COMMIT:
          step <= STEP_IDLE;

        default:
          step <= STEP_IDLE;
      endcase
    end

  // arguments of the granted operation
  always_ff @(posedge clk)
    if (any_grant) begin
      arg_slot    <= head_pick;
      arg_word    <= grant_word;
    end

  // flags of the row being committed
  logic [23:0] next_distance;
  logic [23:0] live_distance;

  assign next_distance = work.next - work.acked;
  assign live_distance = work.next - work.transmit;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      qp_ready     <= '0;
      fetch_wanted <= '0;
      nak_due      <= '0;
    end else if (commit) begin
      qp_ready[qp]     <= work.state == QP_READY;
      fetch_wanted[qp] <= work.state == QP_READY && work.next != work.expected
                          && !(work.fatal_pending && work.next == work.fatal_psn)
                          && (work.standard ? live_distance < 24'(work.window)
                                            : next_distance <= 24'(work.window));
      nak_due[qp]      <= work.state == QP_READY && (nak_seq_due || nak_fatal_due);
    end

  // row writes
  always_comb begin
    context_write      = 1'b0;
    context_write_qp   = qp;
    context_write_data = work;
    if (step == STEP_INIT) begin
      context_write              = init_index < 8'd16;
      context_write_qp           = init_index[3:0];
      context_write_data         = '0;
      context_write_data.window  = 7'd32;
      context_write_data.acked   = '1;
      context_write_data.highest = '1;
    end else if (commit) begin
      context_write = 1'b1;
      if (timer_action == TIMER_RESTART) begin
        context_write_data.timer_armed    = work.highest != work.acked && timeout_us != '0
                                            && !work.standard;
        context_write_data.timer_deadline = now_us + 17'(timeout_us);
      end else if (timer_action == TIMER_STOP) begin
        context_write_data.timer_armed = 1'b0;
      end
    end
  end

  always_comb begin
    word_write         = 1'b0;
    word_write_address = {qp, arg_word};
    word_write_data    = count_up(word_value, 1'b0, 2'd1);
    if (step == STEP_INIT) begin
      word_write         = 1'b1;
      word_write_address = init_index;
      word_write_data    = '0;
    end else if (commit && (count_event || count_clear || write_config)) begin
      word_write = 1'b1;
      if (count_clear)  word_write_data = '0;
      if (write_config) word_write_data = request_data;
    end
  end

  assign record_write = commit && write_record;

  //----------------------------------------------------------------------------------------------
  // Pending operations: failed completions, timer expiries and link return

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fail_pending  <= '0;
      fail_error    <= '0;
      timer_pending <= '0;
      link_pending  <= '0;
    end else begin
      // cleared as the granted operation loads its row
      if (step == STEP_LOAD && kind == KIND_FAIL) begin
        fail_pending[qp] <= 1'b0;
        fail_error[qp]   <= 1'b0;
      end
      if (step == STEP_LOAD && kind == KIND_TIMER) timer_pending[qp] <= 1'b0;
      if (step == STEP_LOAD && kind == KIND_LINK)  link_pending[qp]  <= 1'b0;

      if (failing_a) begin
        fail_pending[failing_a_qp] <= 1'b1;
        if (store_a_error) fail_error[failing_a_qp] <= 1'b1;
      end
      if (failing_b) begin
        fail_pending[failing_b_qp] <= 1'b1;
        if (store_b_error) fail_error[failing_b_qp] <= 1'b1;
      end

      if (sweep_expired) timer_pending[sweep_seen_qp] <= 1'b1;
      if (link_rose)     link_pending <= '1;
    end

  //----------------------------------------------------------------------------------------------
  // Slot table

  logic stale_pop;

  // The head stays in the order while its descriptor waits, and leaves when it is taken.
  assign stale_pop   = head_valid && head_stale && !(kind == KIND_SLOT && !idle)
                       && !(desc_valid && presented_response);
  assign issue_start = commit && allocate && packet_reads != '0;
  assign tag_reserve = commit && allocate;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_busy        <= '0;
      slot_stale       <= '0;
      slot_failed      <= '0;
      slot_in_order    <= '0;
      slot_reading     <= '0;
      slot_outstanding <= '0;
      order_head       <= '0;
      order_tail       <= '0;
      order_count      <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        logic [1:0] closing;
        closing = 2'(release_a && store_a_slot == 3'(s)) + 2'(release_b && store_b_slot == 3'(s));
        slot_outstanding[s] <= slot_outstanding[s] - 4'(closing);

        if ((failing_a && slot_qp[s] == failing_a_qp) || (failing_b && slot_qp[s] == failing_b_qp)
            || (commit && make_stale && slot_qp[s] == qp) || link_fell)
          slot_stale[s] <= 1'b1;
        if ((failing_a && store_a_slot == 3'(s)) || (failing_b && store_b_slot == 3'(s)))
          slot_failed[s] <= 1'b1;

        if (done_valid && done_slot == 3'(s)) slot_reading[s] <= 1'b0;

        if (slot_busy[s] && !slot_in_order[s] && !slot_reading[s] && slot_outstanding[s] == '0)
          slot_busy[s] <= 1'b0;
      end

      // A slot allocated as its QP fails or after the link fell is stale from the start.
      if (commit && allocate) begin
        slot_busy[packet_slot]        <= 1'b1;
        slot_stale[packet_slot]       <= !usable || link_fell || (failing_a && failing_a_qp == qp)
                                         || (failing_b && failing_b_qp == qp);
        slot_failed[packet_slot]      <= 1'b0;
        slot_in_order[packet_slot]    <= 1'b1;
        slot_reading[packet_slot]     <= 1'b0;
        slot_outstanding[packet_slot] <= packet_reads;
        order_tail                    <= order_tail + 3'd1;
      end

      if (accept && presented_response) begin
        slot_in_order[presented_slot] <= 1'b0;
        slot_reading[presented_slot]  <= presented_payload;
      end else if (stale_pop) begin
        slot_in_order[head_slot] <= 1'b0;
      end

      if ((accept && presented_response) || stale_pop) order_head <= order_head + 3'd1;
      order_count <= order_count + 4'(commit && allocate)
                     - 4'((accept && presented_response) || stale_pop);
    end

  always_ff @(posedge clk)
    if (commit && allocate) begin
      slot_qp[packet_slot] <= qp;
      order[order_tail]    <= packet_slot;
    end

`ifndef SYNTHESIS
  // The live slots of a QP hold t, t + 1, ... n - 1 in allocation order, so a live head that may
  // be sent carries t.
  always @(posedge clk) begin
    if (commit && allocate && slot_busy[packet_slot])
      $error("resp_engine: slot %0d allocated while busy", packet_slot);
    if (step == STEP_DISPATCH && kind == KIND_SLOT && work.state == QP_READY
        && arg_slot == head_slot && head_ready && !nak_seq_due && !nak_fatal_due
        && arg_psn != work.transmit)
      $error("resp_engine: head slot %0d of QP %0d carries PSN %0d, t is %0d", arg_slot, qp,
             arg_psn, work.transmit);

    // The grant reads word 0 of the QP for these kinds, so none of them may count, clear,
    // write or reply with the word.
    if (commit && (kind == KIND_FAIL || kind == KIND_LINK || kind == KIND_FETCH
                   || kind == KIND_CNP)
        && (count_event || count_clear || write_config || reply))
      $error("resp_engine: operation kind %0d of QP %0d uses the QP word read at grant", kind,
             qp);

    if (commit && work.restart_valid && work.restart_psn != work.transmit)
      $error("resp_engine: QP %0d restart PSN %0d is valid, t is %0d", qp, work.restart_psn,
             work.transmit);
  end
`endif

  //----------------------------------------------------------------------------------------------
  // Descriptor

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      desc_valid   <= 1'b0;
      sent_pending <= 1'b0;
      sent_stale   <= 1'b0;
    end else begin
      if (commit && (send_slot || send_nak || send_cnp)) desc_valid <= 1'b1;
      else if (desc_ready)                               desc_valid <= 1'b0;

      // Between acceptance and its operation, a stale mark on the QP still counts. A CNP needs
      // no operation after it is taken.
      if (step == STEP_LOAD && kind == KIND_SENT) sent_pending <= 1'b0;
      else if (accept && !presented_cnp)          sent_pending <= 1'b1;

      if (accept)
        sent_stale <= presented_response && (slot_stale[presented_slot] || link_fell
                                             || (failing_a && failing_a_qp == presented_qp)
                                             || (failing_b && failing_b_qp == presented_qp)
                                             || (commit && make_stale && qp == presented_qp));
      else if (sent_pending && (link_fell || (failing_a && failing_a_qp == presented_qp)
                                || (failing_b && failing_b_qp == presented_qp)
                                || (commit && make_stale && qp == presented_qp)))
        sent_stale <= 1'b1;
    end

  always_ff @(posedge clk)
    if (commit && (send_slot || send_nak || send_cnp)) begin
      presented_nak     <= send_nak;
      presented_cnp     <= send_cnp;
      presented_payload <= desc_info.length != '0;
      presented_qp      <= qp;
      presented_slot    <= arg_slot;
      presented_psn     <= send_nak ? work.transmit : desc_info.psn;
      presented_code    <= nak_fatal ? work.fatal_code : 2'd0;
    end

  always_ff @(posedge clk)
    if (commit && send_nak) begin
      desc.qp          <= qp;
      desc.opcode      <= OP_ACKNOWLEDGE;
      desc.psn         <= work.transmit;
      desc.syndrome    <= nak_fatal ? {6'b011000, work.fatal_code} : 8'h60;
      desc.msn         <= nak_fatal ? work.fatal_msn : work.seq_msn;
      desc.has_payload <= 1'b0;
      desc.slot        <= '0;
      desc.start       <= '0;
      desc.length      <= '0;
    end else if (commit && send_cnp) begin
      desc             <= '0;
      desc.qp          <= qp;
      desc.opcode      <= OP_CNP;
    end else if (commit && send_slot) begin
      desc.qp          <= qp;
      desc.opcode      <= desc_info.opcode;
      desc.psn         <= desc_info.psn;
      desc.syndrome    <= 8'h1F;
      desc.msn         <= desc_info.msn;
      desc.has_payload <= desc_info.length != '0;
      desc.slot        <= arg_slot;
      desc.start       <= desc_info.start;
      desc.length      <= desc_info.length;
    end

  //----------------------------------------------------------------------------------------------
  // Trace events

  logic       ready_a;
  logic       ready_b;
  logic       ready_a_event;
  logic       ready_b_event;
  logic [3:0] ready_a_qp;
  logic [3:0] ready_b_qp;

  assign ready_a = release_a && !slot_dead[store_a_slot]
                   && slot_outstanding[store_a_slot]
                      == 4'(1 + (release_b && store_b_slot == store_a_slot));
  assign ready_b = release_b && !slot_dead[store_b_slot] && slot_outstanding[store_b_slot] == 4'd1
                   && !(release_a && store_a_slot == store_b_slot);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ready_a_event <= 1'b0;
      ready_b_event <= 1'b0;
    end else begin
      ready_a_event <= ready_a;
      ready_b_event <= ready_b;
    end

  always_ff @(posedge clk) begin
    ready_a_qp <= slot_qp[store_a_slot];
    ready_b_qp <= slot_qp[store_b_slot];
  end

  logic [7:0]         trace_in_valid;
  trace_event_t [7:0] trace_in;

  assign trace_in_valid = {marked_trace_valid, sent_trace_valid,
                           commit && event_first_valid, commit && event_second_valid, fetched,
                           ready_a_event, ready_b_event, link_rose || link_fell};
  assign trace_in       = {marked_trace, sent_trace, event_first, event_second,
                           trace_event_t'({EV_FETCHED, fetched_qp, fetched_psn[13:0]}),
                           trace_event_t'({EV_SLOT_READY, ready_a_qp, ready_a_psn}),
                           trace_event_t'({EV_SLOT_READY, ready_b_qp, ready_b_psn}),
                           trace_event_t'({EV_LINK_CHANGE, 4'd0, 13'd0, usable})};

  engine_trace_queue #(.DEPTH(8)) trace_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (trace_in_valid),
    .in_event  (trace_in),
    .out_valid (trace_valid),
    .out_ready (trace_ready),
    .out_event (trace),
    .lost      (trace_lost)
  );

  //----------------------------------------------------------------------------------------------
  // Register slave. Engine-wide registers answer at once, QP registers go through the
  // operation unit.

  logic       engine_served;
  logic       timeout_refused;
  logic [3:0] free_slot_count;
  logic       enable_write;
  logic       timeout_write;
  logic       limit_write;
  logic       interval_write;
  logic       control_write;
  logic       acks_clear;
  logic       cnps_clear;

  assign free_slot_count = 4'($countones(slot_free));
  assign engine_served   = request_pending && !request_qp_mapped;

  // TIMEOUT_US below the lower bound is refused, and 0 still turns the timer off
  assign timeout_refused = request_write && request_address[5:2] == 4'd1
                           && request_data[15:0] != 16'd0
                           && 32'(request_data[15:0]) < TIMEOUT_MIN_US;

  // engine-wide writes
  always_comb begin
    enable_write   = 1'b0;
    timeout_write  = 1'b0;
    limit_write    = 1'b0;
    stale_clear    = 1'b0;
    failed_clear   = 1'b0;
    interval_write = 1'b0;
    control_write  = 1'b0;
    acks_clear     = 1'b0;
    cnps_clear     = 1'b0;
    if (engine_served && request_write && request_engine_mapped)
      case (request_address[5:2])
        4'd0: enable_write   = 1'b1;
        4'd1: timeout_write  = !timeout_refused;
        4'd2: limit_write    = 1'b1;
        4'd4: stale_clear    = 1'b1;
        4'd5: failed_clear   = 1'b1;
        4'd6: interval_write = 1'b1;
        4'd7: control_write  = 1'b1;
        4'd8: acks_clear     = 1'b1;
        4'd9: cnps_clear     = 1'b1;
        default: ;
      endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_pending <= 1'b0;
      request_waited  <= 1'b0;
      engine_enable   <= 1'b0;
      timeout_us      <= 16'd1000;
      retry_limit     <= 3'd7;
      reg_ready       <= 1'b0;
      reg_error       <= 1'b0;
    end else begin
      reg_ready <= 1'b0;
      reg_error <= 1'b0;

      if (reg_valid) begin
        request_pending <= 1'b1;
        request_waited  <= 1'b0;
      end else if (engine_served || grant_register) begin
        request_pending <= 1'b0;
      end else if (any_grant && request_pending) begin
        request_waited <= 1'b1;
      end

      if (engine_served) begin
        reg_ready <= 1'b1;
        reg_error <= !request_engine_mapped || timeout_refused;
      end

      if (enable_write)  engine_enable <= request_data[0];
      if (timeout_write) timeout_us    <= request_data[15:0];
      if (limit_write)   retry_limit   <= request_data[2:0];

      if (commit && reply) reg_ready <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      request_write         <= reg_write;
      request_address       <= reg_address[11:0];
      request_data          <= reg_write_data;
      request_engine_mapped <= reg_address[15:6] == 10'h3C0 && reg_address[1:0] == 2'b00
                               && reg_address[5:2] <= 4'd9;
      request_qp_mapped     <= reg_address[15:12] == 4'h0 && reg_address[1:0] == 2'b00
                               && (reg_address[7:0] <= 8'h18
                                   || (reg_address[7:0] >= 8'h20 && reg_address[7:0] <= 8'h58));
    end

    if (engine_served) begin
      reg_read_data <= '0;
      if (!request_write && request_engine_mapped)
        case (request_address[5:2])
          4'd0: reg_read_data <= {31'd0, engine_enable};
          4'd1: reg_read_data <= {16'd0, timeout_us};
          4'd2: reg_read_data <= {29'd0, retry_limit};
          4'd3: reg_read_data <= {15'd0, usable, 5'd0, free_tags, free_slot_count};
          4'd4: reg_read_data <= stale_completions;
          4'd5: reg_read_data <= failed_completions;
          4'd6: reg_read_data <= {22'd0, cnp_interval};
          4'd7: reg_read_data <= {31'd0, cnp_enable};
          4'd8: reg_read_data <= marked_acks;
          4'd9: reg_read_data <= cnps_sent;
          default: ;
        endcase
    end else if (commit && reply) begin
      reg_read_data <= reply_data;
    end
  end

  //----------------------------------------------------------------------------------------------
  // ECN notification point. The clearing pass of its LUT RAMs takes the first 16 cycles of the
  // reset walk, so events and QP register accesses already wait for it.

  logic mark_valid;
  logic response_waiting;

  assign mark_valid       = commit && kind == KIND_EVENT && event_data.ce && work.enable;
  assign response_waiting = slot_wanted || (kind == KIND_SLOT && !idle)
                            || (desc_valid && presented_response);

  engine_ecn ecn (
    .clk                (clk),
    .rst                (rst),
    .tick_us            (tick_us),
    .usable             (usable),
    .link_fell          (link_fell),
    .clear_valid        (step == STEP_INIT && init_index < 8'd16),
    .clear_qp           (init_index[3:0]),
    .op_qp              (qp),
    .count_read         (step == STEP_LOAD),
    .count_value        (marked_reads),
    .count_clear        (commit && marked_clear),
    .mark_valid         (mark_valid),
    .mark_ack           (event_data.is_ack),
    .mark_psn           (arg_psn[12:0]),
    .response_accepted  (accept && presented_response),
    .response_waiting   (response_waiting),
    .cnp_any            (cnp_any),
    .cnp_pick           (cnp_pick),
    .snapshot           (cnp_snapshot),
    .cnp_accepted       (accept && presented_cnp),
    .cnp_accepted_qp    (presented_qp),
    .interval_write     (interval_write),
    .control_write      (control_write),
    .acks_clear         (acks_clear),
    .cnps_clear         (cnps_clear),
    .write_data         (request_data),
    .cnp_interval       (cnp_interval),
    .cnp_enable         (cnp_enable),
    .marked_acks        (marked_acks),
    .cnps_sent          (cnps_sent),
    .marked_trace_valid (marked_trace_valid),
    .marked_trace       (marked_trace),
    .sent_trace_valid   (sent_trace_valid),
    .sent_trace         (sent_trace)
  );

  logic unused_fields;
  assign unused_fields = ^{event_data.msn, fetched_psn[23:14], beat_a.gen, beat_b.gen,
                           record.first};

endmodule
