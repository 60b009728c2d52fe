// Trace capture of engine events. Each engine feeds a small queue that stamps the core cycle on
// arrival, and a merge writes the queue head with the oldest stamp into a 4,096-entry ring, one
// entry a cycle. The ring runs freely until the trigger, then fills the places not kept for
// pre-trigger entries and stops. Entries are read through a holding register, and only while no
// capture runs, so the ring is never read and written in one cycle.
module trace_capture
  import rdma_pkg::*;
#(
  parameter int ENGINES = 4,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [ENGINES-1:0]          trace_valid,
  output logic [ENGINES-1:0]          trace_ready,
  input  trace_event_t [ENGINES-1:0]  trace,
  input  logic [ENGINES-1:0][3:0]     trace_lost,

  // register slave
  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [15:0]                 reg_address,
  input  logic [31:0]                 reg_write_data,
  output logic                        reg_ready,
  output logic [31:0]                 reg_read_data,
  output logic                        reg_error
);

  localparam int ENTRIES   = 4096;
  localparam int INDEX_W   = 12;
  localparam int COUNT_W   = 13;
  localparam int ENGINE_W  = (ENGINES > 1) ? $clog2(ENGINES) : 1;
  localparam int LEVEL_W   = $clog2(QUEUE_DEPTH + 2);

  // An entry waits in its queue for at most the other queued entries, ENGINES x (QUEUE_DEPTH + 1),
  // plus the flush after an arm and the two-cycle queue latency, so a queue head is less than
  // STAMP_SPAN cycles old. The queues therefore keep only the low STAMP_W bits of the stamp.
  // Compared modulo 2^STAMP_W they order the heads, and the cycle counter gives the upper bits when
  // a head is stored.
  localparam int STAMP_SPAN = (ENGINES + 1) * (QUEUE_DEPTH + 2);
  localparam int STAMP_W    = $clog2(STAMP_SPAN) + 1;
  localparam int QUEUE_W    = STAMP_W + $bits(trace_event_t);

  // control state
  logic               armed;
  logic               triggered;
  logic               done;
  logic               capturing;
  logic [2:0]         control;
  logic [14:0]        trigger_setting;
  logic [11:0]        pretrigger;
  logic [11:0]        capture_pretrigger;
  logic [11:0]        read_index;
  logic [15:0]        dropped;
  logic [INDEX_W-1:0] write_pointer;
  logic [COUNT_W-1:0] before_trigger;
  logic [COUNT_W-1:0] after_trigger;
  logic [COUNT_W-1:0] stored;

  assign capturing = armed && !done;

  // core cycles since reset release, the same count as CYCLE_LO and CYCLE_HI
  logic [47:0] cycle_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) cycle_count <= '0;
    else     cycle_count <= cycle_count + 1'b1;
  end

  // register access, registered on arrival
  // The bus drives address and data to every unit from one place, so the decode, the entry
  // address adders and the RAM enables start from local copies. The one-cycle valid is
  // registered with them, so an access acts a cycle later.
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) access_valid <= 1'b0;
    else     access_valid <= reg_valid;
  end

  always_ff @(posedge clk) begin
    access_write   <= reg_write;
    access_address <= reg_address;
    access_data    <= reg_write_data;
  end

  // register decode
  logic write_access;
  logic read_access;
  logic arm_request;

  assign write_access = access_valid && access_write;
  assign read_access  = access_valid && !access_write;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] unused_write_bits;
  assign unused_write_bits = access_data[31:15];
  /* verilator lint_on UNUSEDSIGNAL */
  assign arm_request  = write_access && access_address == 16'h00 && access_data[0];

  // per-engine queues
  logic [ENGINES-1:0]                queue_in_ready;
  logic [ENGINES-1:0]                queue_push;
  logic [ENGINES-1:0]                queue_valid;
  logic [ENGINES-1:0]                queue_pop;
  logic [ENGINES-1:0][QUEUE_W-1:0]   queue_data;
  logic [ENGINES-1:0][LEVEL_W-1:0]   queue_level;
  logic [ENGINES-1:0][LEVEL_W-1:0]   discard;
  logic [ENGINES-1:0][STAMP_W-1:0]   head_stamp;
  logic [ENGINES-1:0]                flushing;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_queue
    assign queue_push[engine] = trace_valid[engine] && capturing;

    prim_fifo_sync #(.WIDTH(QUEUE_W), .DEPTH(QUEUE_DEPTH)) queue (
      .clk, .rst,
      .in_valid (queue_push[engine]),
      .in_ready (queue_in_ready[engine]),
      .in_data  ({cycle_count[STAMP_W-1:0], trace[engine]}),
      .out_valid(queue_valid[engine]),
      .out_ready(queue_pop[engine]),
      .out_data (queue_data[engine]),
      .level    (queue_level[engine])
    );

    // outside a capture events are taken and discarded, so engines see no drops
    assign trace_ready[engine] = !capturing || queue_in_ready[engine];
    assign head_stamp[engine]  = queue_data[engine][$bits(trace_event_t) +: STAMP_W];

    // The arming write marks everything queued, its own cycle's event included, as stale, and
    // the stale entries leave from the head unstored. A count rather than a tag bit stays exact
    // however close two arms are.
    assign flushing[engine] = discard[engine] != '0;

    always_ff @(posedge clk or posedge rst) begin
      if (rst)
        discard[engine] <= '0;
      else if (arm_request)
        discard[engine] <= queue_level[engine] - LEVEL_W'(queue_pop[engine])
                           + LEVEL_W'(queue_push[engine] && queue_in_ready[engine]);
      else if (flushing[engine] && queue_pop[engine])
        discard[engine] <= discard[engine] - 1'b1;
    end
  end

  // Merge by cycle stamp, ties to the lower engine. Every pair of heads is compared at once, and
  // the winner is the head that goes ahead of every other valid head.
  logic [ENGINES-1:0]               winner;
  logic [ENGINE_W-1:0]              granted;
  logic                             grant_valid;
  logic [ENGINES-1:0][ENGINES-1:0]  ahead;

  for (genvar first = 0; first < ENGINES; first++) begin : gen_order
    for (genvar second = first; second < ENGINES; second++) begin : gen_pair
      if (second == first) begin : gen_self
        assign ahead[first][second] = 1'b1;
      end else begin : gen_compare
        logic [STAMP_W-1:0] difference;
        assign difference           = head_stamp[second] - head_stamp[first];
        assign ahead[first][second] = !difference[STAMP_W-1];
        assign ahead[second][first] = difference[STAMP_W-1];
      end
    end

    assign winner[first] = queue_valid[first] && &(ahead[first] | ~queue_valid);
  end

  always_comb begin
    granted = '0;
    for (int engine = 0; engine < ENGINES; engine++)
      if (winner[engine]) granted = granted | ENGINE_W'(engine);
  end

  assign grant_valid = |queue_valid;

  // The stored stamp takes its upper bits from the current cycle, or from the previous block of
  // 2^STAMP_W cycles when the low bits have wrapped since the event arrived.
  logic [47-STAMP_W:0] previous_upper;
  logic [ENGINES-1:0]  wrapped;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                               previous_upper <= '1;
    else if (&cycle_count[STAMP_W-1:0])    previous_upper <= cycle_count[47:STAMP_W];
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_wrapped
    assign wrapped[engine] = head_stamp[engine] > cycle_count[STAMP_W-1:0];
  end

  logic                take;
  trace_event_t        take_event;
  logic [STAMP_W-1:0]  take_stamp;

  // Nothing is taken while a stale entry is left, because newer entries may sit behind it.
  assign take = grant_valid && capturing && !(|flushing);
  assign {take_stamp, take_event} = queue_data[granted];

  // The winner is registered before it is stored, to keep the merge and the store in separate
  // cycles. An arm drops the registered winner, as it drops everything queued before it.
  logic                store_pending;
  logic                store;
  logic [ENGINE_W-1:0] store_engine;
  trace_event_t        store_event;
  logic [47:0]         store_cycle;
  logic [71:0]         store_entry;
  logic                trigger_match;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) store_pending <= 1'b0;
    else     store_pending <= take && !arm_request;
  end

  always_ff @(posedge clk) begin
    store_engine <= granted;
    store_event  <= take_event;
    store_cycle  <= {wrapped[granted] ? previous_upper : cycle_count[47:STAMP_W], take_stamp};
  end

  assign store       = store_pending && capturing && !arm_request;
  assign store_entry = {store_cycle, 2'(store_engine), store_event.code, store_event.qp,
                        store_event.info};

  always_comb begin
    queue_pop = '0;
    for (int engine = 0; engine < ENGINES; engine++)
      if (!capturing || flushing[engine]) queue_pop[engine] = queue_valid[engine];
    if (take) queue_pop = queue_pop | winner;
  end

`ifndef SYNTHESIS
  logic [47:0] last_stored_cycle;
  always @(posedge clk or posedge rst) begin
    if (rst || arm_request) last_stored_cycle <= '0;
    else if (store) begin
      if (cycle_count - store_cycle >= 48'(STAMP_SPAN + 1))
        $error("trace_capture: head of age %0d, the bound is %0d", cycle_count - store_cycle - 1,
               STAMP_SPAN);
      if (store_cycle < last_stored_cycle)
        $error("trace_capture: cycle %0d stored after cycle %0d", store_cycle, last_stored_cycle);
      last_stored_cycle <= store_cycle;
    end
  end
`endif

  assign trigger_match = (!trigger_setting[12] || store_event.code == trigger_setting[3:0])
                      && (!trigger_setting[13] || 2'(store_engine) == trigger_setting[5:4])
                      && (!trigger_setting[14] || store_event.qp == trigger_setting[9:6]);

  // entries kept: the last pretrigger ones before the trigger, then the rest of the ring
  logic [COUNT_W-1:0] kept_before;
  logic [COUNT_W-1:0] after_target;

  assign kept_before  = (before_trigger > COUNT_W'(capture_pretrigger)) ? COUNT_W'(capture_pretrigger)
                                                                : before_trigger;
  assign after_target = COUNT_W'(ENTRIES) - COUNT_W'(capture_pretrigger);
  assign stored       = triggered ? kept_before + after_trigger : before_trigger;

  // dropped events while capturing
  // An engine holds an event that this unit refuses, so the losses happen in the engine's own
  // queue, which reports them. The sum is registered, away from the engines' long routes, and
  // added a cycle later. A loss reported in the arming cycle belongs to no capture.
  logic [5:0] drop_sum;
  logic [5:0] drop_count;

  always_comb begin
    drop_sum = '0;
    if (capturing && !arm_request)
      for (int engine = 0; engine < ENGINES; engine++)
        drop_sum += 6'(trace_lost[engine]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) drop_count <= '0;
    else     drop_count <= drop_sum;
  end

  // entry reads, refused while a capture runs
  logic entry_access;
  logic entry_refused;
  logic entry_read;
  logic entry_missed;

  assign entry_access  = read_access && access_address[15:5] == '0 && access_address[4:2] >= 3'd5
                         && access_address[1:0] == 2'b00;
  assign entry_refused = entry_access && capturing;
  assign entry_read    = read_access && access_address == 16'h14 && !capturing;
  assign entry_missed  = entry_read && {1'b0, read_index} >= stored;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      armed           <= 1'b0;
      triggered       <= 1'b0;
      done            <= 1'b0;
      control         <= '0;
      trigger_setting <= '0;
      pretrigger      <= 12'd512;
      capture_pretrigger <= 12'd512;
      read_index      <= '0;
      dropped         <= '0;
      write_pointer   <= '0;
      before_trigger  <= '0;
      after_trigger   <= '0;
    end else if (arm_request) begin
      // the capture keeps the pretrigger count of its arm, so a later write waits for the next
      capture_pretrigger <= pretrigger;
      armed          <= 1'b1;
      triggered      <= access_data[1];
      done           <= access_data[2];
      control        <= access_data[2:0];
      dropped        <= '0;
      write_pointer  <= '0;
      before_trigger <= '0;
      after_trigger  <= '0;
    end else begin
      // capture
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
        if (triggered || trigger_match) begin
          triggered     <= 1'b1;
          after_trigger <= after_trigger + 1'b1;
          if (after_trigger + 1'b1 == after_target) done <= 1'b1;
        end else if (before_trigger != COUNT_W'(ENTRIES)) begin
          before_trigger <= before_trigger + 1'b1;
        end
      end
      if (dropped <= 16'hFFFF - 16'(drop_count)) dropped <= dropped + 16'(drop_count);
      else                                       dropped <= 16'hFFFF;

      // registers
      if (write_access) begin
        case (access_address)
          16'h00: begin
            control <= access_data[2:0];
            if (access_data[1] && armed) triggered <= 1'b1;
            if (access_data[2] && armed) done <= 1'b1;
          end
          16'h04: trigger_setting <= access_data[14:0] & 15'h73FF;
          16'h08: pretrigger      <= access_data[11:0];
          16'h10: read_index      <= access_data[11:0];
          default: ;
        endcase
      end
      if (read_access && access_address == 16'h1C && !capturing) read_index <= read_index + 1'b1;
    end
  end

  // Entry storage. The RAM's read register is the holding register: only a TRACE_DATA0 read
  // within the stored entries loads it, and held stands for the cleared entry otherwise.
  logic [INDEX_W-1:0] read_address;
  logic [71:0]        read_entry;
  logic               held;

  assign read_address = write_pointer - INDEX_W'(stored) + read_index;

  prim_ram_sdp #(
    .WIDTH(72), .DEPTH(ENTRIES), .BYTE_WIDTH(72), .READ_LATENCY(1), .NO_COLLISION(1'b1)
  ) buffer (
    .clk,
    .write_enable     (store),
    .write_byte_enable(1'b1),
    .write_address    (write_pointer),
    .write_data       (store_entry),
    .read_enable      (entry_read && !entry_missed),
    .read_clear       (1'b0),
    .read_address     (read_address),
    .read_data        (read_entry)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst)             held <= 1'b0;
    else if (entry_read) held <= !entry_missed;
  end

  // Register reads answer three cycles after reg_valid: the access register, the RAM and the mux.
  logic        read_pending;
  logic        read_refused;
  logic        read_decoded;
  logic [15:0] read_offset;
  logic [31:0] read_value;
  logic [71:0] held_entry;

  assign held_entry = held ? read_entry : '0;

  always_comb begin
    read_decoded = 1'b1;
    read_value   = '0;
    case (read_offset)
      16'h00: read_value = {29'h0, control};
      16'h04: read_value = {17'h0, trigger_setting};
      16'h08: read_value = {20'h0, pretrigger};
      16'h0C: read_value = {dropped, stored, done, triggered, armed};
      16'h10: read_value = {20'h0, read_index};
      16'h14: read_value = held_entry[31:0];
      16'h18: read_value = held_entry[63:32];
      16'h1C: read_value = {24'h0, held_entry[71:64]};
      default: read_decoded = 1'b0;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pending  <= 1'b0;
      read_refused  <= 1'b0;
      read_offset   <= '0;
      reg_ready     <= 1'b0;
      reg_error     <= 1'b0;
      reg_read_data <= '0;
    end else begin
      read_pending <= read_access;
      if (read_access) begin
        read_offset  <= access_address;
        read_refused <= entry_refused || entry_missed;
      end

      reg_ready     <= read_pending || write_access;
      reg_error     <= (read_pending && (!read_decoded || read_refused))
                    || (write_access && (access_address[15:5] != '0 || access_address[1:0] != '0));
      reg_read_data <= read_pending && read_decoded && !read_refused ? read_value : '0;
    end
  end

endmodule
