// Host crossbar between the four engines, the host port and the two host channels.
// Requests go to channel A or B by address bit 9, round robin per channel, and completions go
// back to the engine in tag[7:6] on that channel's intake, or to the host port when tag[8] is set.
// Each channel keeps a mask of its outstanding read tags and a generation bit. When a channel's
// bridge is reset, every tag in its mask is completed as failed before the generation bit
// toggles, and completions that still carry an old generation bit are dropped.
module host_xbar
  import rdma_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        power_on_reset,

  // engine requests
  input  logic [NUM_PORTS-1:0]        request_valid,
  output logic [NUM_PORTS-1:0]        request_ready,
  input  host_req_t [NUM_PORTS-1:0]   request,

  // host port memory loads and reads
  input  logic                        load_valid,
  output logic                        load_ready,
  input  host_req_t                   load_request,
  output logic                        load_pending,

  // bridge request FIFOs, index 0 is channel A
  output logic [1:0]                  channel_request_valid,
  input  logic [1:0]                  channel_request_ready,
  output host_req_t [1:0]             channel_request,

  // bridge completion FIFOs
  input  logic [1:0]                  channel_completion_valid,
  output logic [1:0]                  channel_completion_ready,
  input  logic [1:0][107:0]           channel_completion,
  input  logic [1:0]                  bridge_reset,

  // engine completion intakes
  output logic [NUM_PORTS-1:0]        completion_a_valid,
  input  logic [NUM_PORTS-1:0]        completion_a_ready,
  output host_cpl_t                   completion_a,
  output logic [NUM_PORTS-1:0]        completion_b_valid,
  input  logic [NUM_PORTS-1:0]        completion_b_ready,
  output host_cpl_t                   completion_b,
  output logic [1:0]                  host_gen,

  // host port memory read: its beats are kept in a buffer here, and the host port reads the
  // bytes back one at a time, each in the cycle after its address
  output logic                        host_port_beat_valid,
  output logic                        host_port_beat_last,
  output logic                        host_port_beat_failed,
  input  logic                        host_port_byte_read,
  input  logic [8:0]                  host_port_byte_address,
  output logic [7:0]                  host_port_byte,

  // status
  output logic [8:0]                  outstanding_a,
  output logic [8:0]                  outstanding_b,
  output logic [31:0]                 failed_count,
  input  logic                        failed_clear,
  output logic [31:0]                 gen_dropped_count,
  input  logic                        gen_dropped_clear
);

  localparam int SOURCES = NUM_PORTS + 1;
  localparam int TAGS    = 257;

  // ---------------------------------------------------------------------------------------------
  // Generation bits

  // in_reset is still high in the first cycle after the core reset, so the bits toggle at the end
  // of that cycle. gen_current already holds the new value during the cycle, because a request
  // accepted in it must carry the new bit.
  logic       in_reset;
  logic       reset_release;
  logic [1:0] sweep_finish;
  logic [1:0] gen_current;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) in_reset <= 1'b1;
    else     in_reset <= 1'b0;
  end

  assign reset_release = in_reset && !rst;
  assign gen_current   = host_gen ^ {2{reset_release}};

  always_ff @(posedge clk or posedge power_on_reset) begin
    if (power_on_reset) host_gen <= 2'b00;
    else                host_gen <= gen_current ^ sweep_finish;
  end

  // bridge reset edges
  // The synchronizer runs through a core reset, so a bridge reset that falls inside one does
  // not start a sweep afterwards.
  logic [1:0] bridge_reset_synced;
  logic [1:0] bridge_reset_seen;
  logic [1:0] sweep_start;

  prim_sync #(.WIDTH(2)) bridge_reset_sync (
    .clk(clk), .rst(power_on_reset), .d(bridge_reset), .q(bridge_reset_synced)
  );

  always_ff @(posedge clk or posedge power_on_reset) begin
    if (power_on_reset) bridge_reset_seen <= 2'b11;
    else                bridge_reset_seen <= bridge_reset_synced;
  end

  assign sweep_start = bridge_reset_synced & ~bridge_reset_seen;

  // ---------------------------------------------------------------------------------------------
  // Request intake

  // Every requester, the load port included, ends in a two-entry skid buffer. Its ready is a
  // register and arbitration sees only the buffer heads, so no path runs from one requester's
  // valid to another requester's ready.
  host_req_t [SOURCES-1:0] source_in;
  logic [SOURCES-1:0]      source_in_valid;
  logic [SOURCES-1:0]      source_in_ready;
  host_req_t [SOURCES-1:0] source;
  logic [SOURCES-1:0]      source_valid;
  logic [SOURCES-1:0]      source_pop;

  assign source_in       = {load_request, request};
  assign source_in_valid = {load_valid, request_valid};
  assign {load_ready, request_ready} = source_in_ready;

  for (genvar s = 0; s < SOURCES; s++) begin : g_skid
    host_req_t spare;
    logic      spare_valid;
    logic      accept;

    assign accept = source_in_valid[s] && source_in_ready[s];

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        source_valid[s]    <= 1'b0;
        spare_valid        <= 1'b0;
        source_in_ready[s] <= 1'b0;
      end else begin
        if (source_pop[s])   source_valid[s] <= spare_valid || accept;
        else if (accept)     source_valid[s] <= 1'b1;

        if (source_pop[s])                      spare_valid <= 1'b0;
        else if (accept && source_valid[s])     spare_valid <= 1'b1;

        source_in_ready[s] <= source_pop[s] || !(spare_valid || (accept && source_valid[s]));
      end
    end

    always_ff @(posedge clk) begin
      if (source_pop[s])                  source[s] <= spare_valid ? spare : source_in[s];
      else if (accept && !source_valid[s]) source[s] <= source_in[s];

      if (accept && source_valid[s] && !source_pop[s]) spare <= source_in[s];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Request routing

  logic [1:0]              sweeping;
  logic [1:0]              output_load;
  logic [1:0][SOURCES-1:0] grant;
  logic [1:0][2:0]         grant_index;
  logic [SOURCES-1:0]      channel_of_source;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    assign channel_of_source[s] = source[s].addr[9];
  end

  assign source_pop = (output_load[0] ? grant[0] : '0) | (output_load[1] ? grant[1] : '0);

  // Load beats taken but not yet in a request FIFO. Only the load port writes, so a write in an
  // output register is a load beat. A beat accepted in one cycle is in its skid buffer in the
  // next, so the flag has no gap.
  assign load_pending = source_valid[NUM_PORTS]
                        || (channel_request_valid[0] && channel_request[0].write)
                        || (channel_request_valid[1] && channel_request[1].write);

  // ---------------------------------------------------------------------------------------------
  // Completions and outstanding tags

  // held_target has one bit per engine and the host port on top.
  logic [1:0]      head_take;
  logic [1:0]      dropped;
  logic [1:0]      held_valid;
  logic [1:0][SOURCES-1:0] held_target;
  logic [1:0]      host_port_ready;
  host_cpl_t [1:0] held;
  logic [1:0][8:0] outstanding_count;
  logic [1:0]      sweep_emit;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [SOURCES-1:0] wanting;
    logic [2:0]         pointer;
    host_req_t          granted;

    assign wanting = source_valid & (c[0] ? channel_of_source : ~channel_of_source);

    // round robin from pointer
    always_comb begin
      logic found;
      grant[c]       = '0;
      grant_index[c] = '0;
      found          = 1'b0;
      for (int k = 0; k < SOURCES; k++) begin
        logic [3:0] candidate;
        candidate = 4'(pointer) + 4'(k);
        if (candidate >= 4'(SOURCES)) candidate = candidate - 4'(SOURCES);
        if (!found && wanting[candidate[2:0]]) begin
          found          = 1'b1;
          grant_index[c] = candidate[2:0];
        end
      end
      if (found) grant[c] = SOURCES'(1) << grant_index[c];
      output_load[c] = found && !rst && !sweep_start[c] && !sweeping[c]
                       && (!channel_request_valid[c] || channel_request_ready[c]);
    end

    // Only the load port writes, so write data is taken from it alone.
    always_comb begin
      granted       = source[grant_index[c]];
      granted.wdata = source[NUM_PORTS].wdata;
      granted.wbe   = source[NUM_PORTS].wbe;
    end

    // The channel's current generation bit replaces the one in the request, because a request
    // made before a sweep ended would otherwise come back with a bit that is already stale.
    // A request still waiting for the bridge when its reset is seen is dropped. Its tag is in the
    // mask, so the sweep fails it, and the restarted bridge would only spend a read on it.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        channel_request_valid[c] <= 1'b0;
        pointer                  <= '0;
      end else if (sweep_start[c]) begin
        channel_request_valid[c] <= 1'b0;
      end else if (output_load[c]) begin
        channel_request_valid[c] <= 1'b1;
        pointer <= (grant_index[c] == 3'(SOURCES - 1)) ? 3'd0 : grant_index[c] + 1'b1;
      end else if (channel_request_ready[c]) begin
        channel_request_valid[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (output_load[c]) begin
        channel_request[c]     <= granted;
        channel_request[c].gen <= gen_current[c];
      end
    end

    // completion head
    host_cpl_t       head;
    logic            head_stale;
    logic            held_ready;
    logic            held_free;
    logic [TAGS-1:0] outstanding;
    logic [8:0]      sweep_index;
    logic            sweep_hit;
    logic            sweep_step;

    assign head       = host_cpl_t'(channel_completion[c][$bits(host_cpl_t)-1:0]);
    assign head_stale = head.gen != gen_current[c];
    assign held_ready = (held_target[c] & {host_port_ready[c],
                                           c[0] ? completion_b_ready : completion_a_ready}) != '0;
    assign held_free  = !held_valid[c] || held_ready;

    // A stale completion is dropped even while the intake is busy.
    assign head_take[c] = channel_completion_valid[c] && !rst && !sweeping[c]
                          && (head_stale || held_free);
    assign dropped[c]   = head_take[c] && head_stale;
    assign channel_completion_ready[c] = head_take[c];

    assign sweep_hit       = outstanding[sweep_index];
    assign sweep_step      = sweeping[c] && (!sweep_hit || held_free);
    assign sweep_emit[c]   = sweep_step && sweep_hit;
    assign sweep_finish[c] = sweep_step && (sweep_index == 9'(TAGS - 1));

    // mask update
    // A read's tag is set one cycle after its grant, from registers, because the path from the
    // requesters through the round robin into 256 enables missed core_clk at full size. A set
    // and a clear can then meet in one cycle, so each has its own decoder. They never name the
    // same tag: a tag is requested again only after its requester has received the last beat
    // that cleared it, and a sweep starts only after the grant's set has landed. The host port's
    // tag is bit 256 of the mask, outside the 16 x 16 decoders.
    logic        set_request;
    logic [8:0]  set_request_tag;
    logic        clear_request;
    logic [8:0]  clear_request_tag;
    logic [15:0] set_high;
    logic [15:0] set_low;
    logic [15:0] clear_high;
    logic [15:0] clear_low;

    always_ff @(posedge clk or posedge rst)
      if (rst) set_request <= 1'b0;
      else     set_request <= output_load[c] && !granted.write;

    always_ff @(posedge clk)
      if (output_load[c]) set_request_tag <= granted.tag;

    assign clear_request     = (head_take[c] && !head_stale && head.last) || sweep_emit[c];
    assign clear_request_tag = sweeping[c] ? sweep_index : head.tag;

    assign set_high   = set_request && !set_request_tag[8] ? (16'd1 << set_request_tag[7:4]) : '0;
    assign set_low    = 16'd1 << set_request_tag[3:0];
    assign clear_high = clear_request && !clear_request_tag[8] ? (16'd1 << clear_request_tag[7:4])
                                                               : '0;
    assign clear_low  = 16'd1 << clear_request_tag[3:0];

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        held_valid[c]        <= 1'b0;
        held_target[c]       <= '0;
        outstanding          <= '0;
        outstanding_count[c] <= '0;
        sweeping[c]          <= 1'b0;
        sweep_index          <= '0;
      end else begin
        for (int t = 0; t < 256; t++)
          if (set_high[t / 16] && set_low[t % 16])          outstanding[t] <= 1'b1;
          else if (clear_high[t / 16] && clear_low[t % 16]) outstanding[t] <= 1'b0;
        if (set_request && set_request_tag[8])          outstanding[256] <= 1'b1;
        else if (clear_request && clear_request_tag[8]) outstanding[256] <= 1'b0;
        outstanding_count[c] <= outstanding_count[c] + 9'(set_request) - 9'(clear_request);

        // The intake valids come straight from held_target, one register per target.
        if (head_take[c] && !head_stale) begin
          held_valid[c]  <= 1'b1;
          held_target[c] <= head.tag[8] ? SOURCES'(1) << NUM_PORTS : SOURCES'(1) << head.tag[7:6];
        end else if (sweep_emit[c]) begin
          held_valid[c]  <= 1'b1;
          held_target[c] <= sweep_index[8] ? SOURCES'(1) << NUM_PORTS
                                           : SOURCES'(1) << sweep_index[7:6];
        end else if (held_ready) begin
          held_valid[c]  <= 1'b0;
          held_target[c] <= '0;
        end

        // sweep after a bridge reset, one tag a cycle
        if (sweep_start[c]) begin
          sweeping[c] <= 1'b1;
          sweep_index <= '0;
        end else if (sweep_step) begin
          sweep_index <= sweep_index + 1'b1;
          if (sweep_finish[c]) sweeping[c] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (head_take[c] && !head_stale) begin
        held[c] <= head;
      end else if (sweep_emit[c]) begin
        held[c]        <= '0;
        held[c].tag    <= sweep_index;
        held[c].gen    <= host_gen[c];
        held[c].last   <= 1'b1;
        held[c].status <= CPL_FAILED;
      end
    end
  end

  assign completion_a_valid = held_target[0][NUM_PORTS-1:0];
  assign completion_b_valid = held_target[1][NUM_PORTS-1:0];

  // The host port has one read outstanding, so only one channel holds its beats at a time.
  // Channel A still goes first should both hold one.
  assign host_port_ready[0] = 1'b1;
  assign host_port_ready[1] = !held_target[0][NUM_PORTS];

  // host port read buffer
  // The beats stay here, beside the completion registers that also feed the engines, and only a
  // byte a cycle goes to the host port. With the 64-bit beats wired to the host port, the placer
  // pulled these registers toward the USB pins and spread engine 3 around its RAM row.
  host_cpl_t   host_beat;
  logic [63:0] buffer_word;
  logic [2:0]  byte_lane;

  assign host_beat             = held_target[0][NUM_PORTS] ? held[0] : held[1];
  assign host_port_beat_valid  = held_target[0][NUM_PORTS] || held_target[1][NUM_PORTS];
  assign host_port_beat_last   = host_beat.last;
  assign host_port_beat_failed = host_beat.status != CPL_OK;

  prim_ram_sdp #(
    .WIDTH(64), .DEPTH(64), .BYTE_WIDTH(64), .NO_COLLISION(1'b1), .DISTRIBUTED(1'b1)
  ) host_port_buffer (
    .clk              (clk),
    .write_enable     (host_port_beat_valid && host_beat.status == CPL_OK),
    .write_byte_enable(1'b1),
    .write_address    (host_beat.offset),
    .write_data       (host_beat.data),
    .read_enable      (host_port_byte_read),
    .read_clear       (1'b0),
    .read_address     (host_port_byte_address[8:3]),
    .read_data        (buffer_word)
  );

  always_ff @(posedge clk)
    if (host_port_byte_read) byte_lane <= host_port_byte_address[2:0];

  // lane i holds the byte at address {beat, i}
  assign host_port_byte = buffer_word[8 * byte_lane +: 8];

  // The tag is checked where the read is granted, and the byte enables below.
  logic unused_beat_fields;
  assign unused_beat_fields = ^{host_beat.tag, host_beat.gen, host_beat.be};

`ifndef SYNTHESIS
  // aligned reads fill every lane
  always @(posedge clk)
    if (host_port_beat_valid && host_beat.status == CPL_OK && host_beat.be != 8'hFF)
      $error("host_xbar: host port beat with byte enables %h", host_beat.be);
`endif

  assign completion_a  = held[0];
  assign completion_b  = held[1];
  assign outstanding_a = outstanding_count[0];
  assign outstanding_b = outstanding_count[1];

`ifndef SYNTHESIS
  // tag ownership
  always @(posedge clk)
    if (g_channel[0].outstanding[256] && g_channel[1].outstanding[256])
      $error("host_xbar: host port tag outstanding on both channels");

  for (genvar s = 0; s < SOURCES; s++) begin : g_tag_check
    always @(posedge clk)
      if (source_pop[s] && !source[s].write
          && (s == NUM_PORTS ? source[s].tag != HOST_PORT_TAG : source[s].tag[8]))
        $error("host_xbar: read with tag 0x%03x from requester %0d", source[s].tag, s);
  end
`endif

  // ---------------------------------------------------------------------------------------------
  // Counters

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      failed_count      <= '0;
      gen_dropped_count <= '0;
    end else begin
      logic [32:0] failed_sum;
      logic [32:0] dropped_sum;
      failed_sum  = {1'b0, failed_count} + 33'(sweep_emit[0]) + 33'(sweep_emit[1]);
      dropped_sum = {1'b0, gen_dropped_count} + 33'(dropped[0]) + 33'(dropped[1]);

      // A clear keeps the events of its own cycle, as every counter does.
      if (failed_clear)        failed_count <= 32'(sweep_emit[0]) + 32'(sweep_emit[1]);
      else if (failed_sum[32]) failed_count <= '1;
      else                     failed_count <= failed_sum[31:0];

      if (gen_dropped_clear)    gen_dropped_count <= 32'(dropped[0]) + 32'(dropped[1]);
      else if (dropped_sum[32]) gen_dropped_count <= '1;
      else                      gen_dropped_count <= dropped_sum[31:0];
    end
  end

endmodule
