// Host port command engine. It unescapes the byte stream from the USB FIFO, runs register reads
// and writes on the register bus, turns memory loads into one-beat host writes, reads host memory
// through a 512-byte buffer and reads trace entries through the trace window, and returns one
// escaped reply frame per command. After a core reset or the usb_reset level the port answers
// every command but sync with a not-synchronized status and runs none of them. While usb_reset
// is high the command in progress and its reply are dropped, and input is then discarded up to
// the next start code.
module host_port
  import rdma_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        usb_reset,

  // bytes from and to the USB FIFO
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_data,

  // register bus master
  output logic        bus_valid,
  output logic        bus_write,
  output logic [31:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_ready,
  input  logic [31:0] bus_read_data,
  input  logic        bus_error,

  // memory-load writes and memory reads to the crossbar, which fills in the generation bit
  output logic        load_valid,
  input  logic        load_ready,
  output host_req_t   load_request,
  input  logic        load_pending,

  // memory read beats, kept in the crossbar's buffer and read back a byte at a time
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic        beat_failed,
  output logic        byte_read,
  output logic [8:0]  byte_address,
  input  logic [7:0]  byte_data
);

  localparam logic [7:0] START  = 8'h7E;
  localparam logic [7:0] ESCAPE = 8'h7D;

  localparam logic [7:0] OPCODE_READ        = 8'h01;
  localparam logic [7:0] OPCODE_WRITE       = 8'h02;
  localparam logic [7:0] OPCODE_LOAD        = 8'h03;
  localparam logic [7:0] OPCODE_TRACE       = 8'h04;
  localparam logic [7:0] OPCODE_SYNC        = 8'h05;
  localparam logic [7:0] OPCODE_MEMORY_READ = 8'h06;

  localparam logic [7:0] STATUS_OK               = 8'h00;
  localparam logic [7:0] STATUS_BUS_ERROR        = 8'h01;
  localparam logic [7:0] STATUS_MALFORMED        = 8'h02;
  localparam logic [7:0] STATUS_NOT_SYNCHRONIZED = 8'h03;
  localparam logic [7:0] STATUS_READ_FAILED      = 8'h04;

  localparam logic [31:0] TRACE_READ_INDEX = 32'h0020_0010;
  localparam logic [31:0] TRACE_DATA0      = 32'h0020_0014;

  typedef enum logic [4:0] {
    HUNT,
    OPCODE,
    TAG,
    FIELDS,
    LOAD_DATA,
    LOAD_WRITE,
    LOAD_SETTLE,
    BUS_WAIT,
    TRACE_INDEX_WAIT,
    TRACE_PROBE_WAIT,
    TRACE_REWIND_WAIT,
    TRACE_NEXT,
    TRACE_READ_WAIT,
    MEMORY_REQUEST,
    MEMORY_WAIT,
    MEMORY_FETCH,
    REPLY,
    DRAIN
  } state_t;

  state_t state;
  state_t after_send;

  // input unescaping
  logic       escaped;
  logic       receiving;
  logic       take;
  logic       in_start;
  logic       in_word;
  logic [7:0] in_byte;

  assign receiving = (state == HUNT) || (state == OPCODE) || (state == TAG)
                     || (state == FIELDS) || (state == LOAD_DATA);
  assign in_ready  = receiving;
  assign take      = in_valid && receiving;
  assign in_start  = take && in_data == START;
  assign in_word   = take && in_data != START && !(in_data == ESCAPE && !escaped);
  assign in_byte   = escaped ? (in_data ^ 8'h20) : in_data;

  // command registers
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [55:0] fields;
  logic [63:0] fields_next;
  logic [3:0]  fields_left;
  logic [31:0] load_address;
  logic [10:0] load_left;
  logic [2:0]  lane;
  logic [63:0] beat;
  logic [12:0] trace_left;
  logic [1:0]  trace_word;
  logic [63:0] trace_low;
  logic        synchronized;
  logic        request_read;
  logic [9:0]  read_count;
  logic        read_failed;
  logic [6:0]  send_beat;
  logic [3:0]  fetch_count;
  logic [55:0] fetch_bytes;

  assign fields_next = {fields, in_byte};

  // field checks on the completed field bytes
  logic [31:0] load_start;
  logic [15:0] load_count;
  logic [15:0] trace_first;
  logic [15:0] trace_count;
  logic        load_ok;
  logic        read_ok;
  logic        trace_ok;
  logic [11:0] trace_last;
  logic [11:0] trace_first_held;

  assign load_start  = fields_next[47:16];
  assign load_count  = fields_next[15:0];
  assign trace_first = fields_next[31:16];
  assign trace_count = fields_next[15:0];
  assign load_ok     = load_count >= 16'd8 && load_count <= 16'd1024 && load_count[2:0] == 3'd0
                       && load_start[2:0] == 3'd0;
  assign read_ok     = load_count >= 16'd8 && load_count <= 16'd512 && load_count[2:0] == 3'd0
                       && load_start[2:0] == 3'd0
                       && (11'(load_start[8:0]) + load_count[10:0]) <= 11'd512;
  assign trace_ok    = trace_count != 16'd0 && (17'(trace_first) + 17'(trace_count)) <= 17'd4096;
  assign trace_last  = 12'(trace_first + trace_count - 16'd1);

  function automatic logic [3:0] field_bytes(input logic [7:0] code);
    case (code)
      OPCODE_READ:        return 4'd4;
      OPCODE_WRITE:       return 4'd8;
      OPCODE_LOAD:        return 4'd6;
      OPCODE_TRACE:       return 4'd4;
      OPCODE_MEMORY_READ: return 4'd6;
      default:            return 4'd0;
    endcase
  endfunction

  // reply bytes leave from the top of send_data; only the start code is sent unescaped
  logic [71:0] send_data;
  logic [3:0]  send_left;
  logic        send_first_raw;
  logic        escape_pending;
  logic [7:0]  escape_byte;
  logic        output_free;
  logic        emit;
  logic [7:0]  emit_byte;

  assign output_free = !out_valid || out_ready;
  assign emit_byte   = send_data[71:64];
  assign emit        = state == REPLY && send_left != 0 && output_free && !escape_pending;

  // bus access, host write or host read still open
  logic bus_pending;
  logic read_pending;
  logic outstanding;

  assign outstanding = bus_pending || bus_valid || load_valid || read_pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)            bus_pending <= 1'b0;
    else if (bus_valid) bus_pending <= 1'b1;
    else if (bus_ready) bus_pending <= 1'b0;
  end

  // output register with escape pairs
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid       <= 1'b0;
      escape_pending <= 1'b0;
    end else if (usb_reset) begin
      out_valid       <= 1'b0;
      escape_pending <= 1'b0;
    end else if (escape_pending && output_free) begin
      out_valid       <= 1'b1;
      escape_pending <= 1'b0;
    end else if (emit) begin
      out_valid       <= 1'b1;
      escape_pending <= !send_first_raw && (emit_byte == START || emit_byte == ESCAPE);
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (escape_pending && output_free) begin
      out_data <= escape_byte;
    end else if (emit) begin
      if (!send_first_raw && (emit_byte == START || emit_byte == ESCAPE)) begin
        out_data     <= ESCAPE;
        escape_byte <= emit_byte ^ 8'h20;
      end else begin
        out_data <= emit_byte;
      end
    end
  end

  // host read and its beats
  // The read is open from the crossbar's accept to the beat with last set. The crossbar writes
  // every beat at its offset, so the beats may arrive in any order, and the reply fetches the
  // bytes back in address order, eight before each burst of eight.
  assign byte_read    = state == MEMORY_FETCH && !fetch_count[3];
  assign byte_address = {send_beat[5:0], fetch_count[2:0]};

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                           read_pending <= 1'b0;
    else if (load_valid && load_ready && request_read) read_pending <= 1'b1;
    else if (beat_valid && beat_last)                  read_pending <= 1'b0;
  end

  // command sequencer
  task automatic reply_status(input logic [7:0] status);
    send_data      <= {START, tag, status, 48'h0};
    send_left      <= 4'd3;
    send_first_raw <= 1'b1;
    after_send     <= HUNT;
    state          <= REPLY;
  endtask

  task automatic reply_trace_status(input logic failed);
    send_data      <= {START, tag, failed ? STATUS_BUS_ERROR : STATUS_OK, 48'h0};
    send_left      <= 4'd3;
    send_first_raw <= 1'b1;
    if (failed) after_send <= HUNT;
    else        after_send <= TRACE_NEXT;
    state          <= REPLY;
  endtask

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= HUNT;
      after_send     <= HUNT;
      escaped        <= 1'b0;
      synchronized   <= 1'b0;
      request_read   <= 1'b0;
      bus_valid      <= 1'b0;
      load_valid  <= 1'b0;
      send_left      <= '0;
      send_first_raw <= 1'b0;
      fields_left    <= '0;
      load_left      <= '0;
      lane           <= '0;
      trace_left     <= '0;
      trace_word     <= '0;
      fetch_count    <= '0;
    end else begin
      bus_valid <= 1'b0;
      if (take) escaped <= !in_start && !escaped && in_data == ESCAPE;

      if (usb_reset) begin
        // an access already started must finish, so that its answer is not taken later
        escaped      <= 1'b0;
        synchronized <= 1'b0;
        send_left    <= '0;
        if (load_valid && load_ready) load_valid <= 1'b0;
        if (outstanding) state <= DRAIN;
        else             state <= HUNT;
      end else if (in_start) begin
        state <= OPCODE;
      end else begin
        case (state)
          HUNT: ;

          OPCODE: begin
            if (in_word) begin
              opcode <= in_byte;
              state  <= TAG;
            end
          end

          // While the port is not synchronized, every opcode but sync is answered here and the
          // rest of its frame is discarded.
          TAG: begin
            if (in_word) begin
              tag         <= in_byte;
              fields_left <= field_bytes(opcode);
              if (opcode == OPCODE_SYNC || !synchronized || field_bytes(opcode) == 0) begin
                if (opcode == OPCODE_SYNC) synchronized <= 1'b1;
                send_data      <= {START, in_byte,
                                   opcode == OPCODE_SYNC ? STATUS_OK
                                   : !synchronized ? STATUS_NOT_SYNCHRONIZED : STATUS_MALFORMED,
                                   48'h0};
                send_left      <= 4'd3;
                send_first_raw <= 1'b1;
                after_send     <= HUNT;
                state          <= REPLY;
              end else begin
                state <= FIELDS;
              end
            end
          end

          FIELDS: begin
            if (in_word) begin
              fields      <= fields_next[55:0];
              fields_left <= fields_left - 1'b1;
              if (fields_left == 4'd1) begin
                case (opcode)
                  OPCODE_READ: begin
                    bus_valid   <= 1'b1;
                    bus_write   <= 1'b0;
                    bus_address <= fields_next[31:0];
                    state       <= BUS_WAIT;
                  end
                  OPCODE_WRITE: begin
                    bus_valid      <= 1'b1;
                    bus_write      <= 1'b1;
                    bus_address    <= fields_next[63:32];
                    bus_write_data <= fields_next[31:0];
                    state          <= BUS_WAIT;
                  end
                  OPCODE_LOAD: begin
                    if (load_ok) begin
                      load_address <= load_start;
                      load_left    <= load_count[10:0];
                      lane         <= '0;
                      request_read <= 1'b0;
                      state        <= LOAD_DATA;
                    end else begin
                      reply_status(STATUS_MALFORMED);
                    end
                  end
                  OPCODE_MEMORY_READ: begin
                    if (read_ok) begin
                      load_address <= load_start;
                      read_count   <= load_count[9:0];
                      read_failed  <= 1'b0;
                      request_read <= 1'b1;
                      load_valid   <= 1'b1;
                      state        <= MEMORY_REQUEST;
                    end else begin
                      reply_status(STATUS_MALFORMED);
                    end
                  end
                  default: begin
                    if (trace_ok) begin
                      bus_valid      <= 1'b1;
                      bus_write      <= 1'b1;
                      bus_address    <= TRACE_READ_INDEX;
                      bus_write_data <= {20'h0, trace_last};
                      trace_first_held <= trace_first[11:0];
                      trace_left     <= trace_count[12:0];
                      state          <= TRACE_INDEX_WAIT;
                    end else begin
                      reply_status(STATUS_MALFORMED);
                    end
                  end
                endcase
              end
            end
          end

          LOAD_DATA: begin
            if (in_word) begin
              beat[8 * lane +: 8] <= in_byte;
              lane <= lane + 1'b1;
              if (lane == 3'd7) begin
                load_valid <= 1'b1;
                state         <= LOAD_WRITE;
              end
            end
          end

          LOAD_WRITE: begin
            if (load_ready) begin
              load_valid <= 1'b0;
              load_address  <= load_address + 32'd8;
              load_left     <= load_left - 11'd8;
              if (load_left == 11'd8) state <= LOAD_SETTLE;
              else                    state <= LOAD_DATA;
            end
          end

          // The reply waits until the crossbar has handed every beat to a bridge's request FIFO.
          // A READ issued after the reply then reaches the SDRAM behind the load.
          LOAD_SETTLE: begin
            if (!load_pending) reply_status(STATUS_OK);
          end

          BUS_WAIT: begin
            if (bus_ready) begin
              send_data      <= {START, tag, bus_error ? STATUS_BUS_ERROR : STATUS_OK,
                                 (bus_write || bus_error) ? 32'h0 : bus_read_data, 16'h0};
              send_left      <= bus_write ? 4'd3 : 4'd7;
              send_first_raw <= 1'b1;
              after_send     <= HUNT;
              state          <= REPLY;
            end
          end

          // The last requested entry is read once before the status goes out. The trace unit
          // refuses it while a capture runs or when it is not stored, and nothing else can arm
          // the trace while the command runs, so every entry of a good reply is readable.
          TRACE_INDEX_WAIT: begin
            if (bus_ready) begin
              if (bus_error) begin
                reply_trace_status(1'b1);
              end else begin
                bus_valid   <= 1'b1;
                bus_write   <= 1'b0;
                bus_address <= TRACE_DATA0;
                state       <= TRACE_PROBE_WAIT;
              end
            end
          end

          TRACE_PROBE_WAIT: begin
            if (bus_ready) begin
              if (bus_error) begin
                reply_trace_status(1'b1);
              end else begin
                bus_valid      <= 1'b1;
                bus_write      <= 1'b1;
                bus_address    <= TRACE_READ_INDEX;
                bus_write_data <= {20'h0, trace_first_held};
                state          <= TRACE_REWIND_WAIT;
              end
            end
          end

          TRACE_REWIND_WAIT: begin
            if (bus_ready) reply_trace_status(bus_error);
          end

          TRACE_NEXT: begin
            bus_valid   <= 1'b1;
            bus_write   <= 1'b0;
            bus_address <= TRACE_DATA0;
            trace_word  <= '0;
            state       <= TRACE_READ_WAIT;
          end

          // DATA0, DATA1, then DATA2, which advances the index; a failed read gives zeros
          TRACE_READ_WAIT: begin
            if (bus_ready) begin
              if (trace_word == 2'd0) trace_low[31:0]  <= bus_error ? 32'h0 : bus_read_data;
              if (trace_word == 2'd1) trace_low[63:32] <= bus_error ? 32'h0 : bus_read_data;
              if (trace_word == 2'd2) begin
                send_data      <= {bus_error ? 8'h0 : bus_read_data[7:0], trace_low};
                send_left      <= 4'd9;
                send_first_raw <= 1'b0;
                trace_left     <= trace_left - 1'b1;
                if (trace_left == 13'd1) after_send <= HUNT;
                else                     after_send <= TRACE_NEXT;
                state          <= REPLY;
              end else begin
                bus_valid   <= 1'b1;
                bus_address <= bus_address + 32'd4;
                trace_word  <= trace_word + 1'b1;
              end
            end
          end

          MEMORY_REQUEST: begin
            if (load_ready) begin
              load_valid <= 1'b0;
              state      <= MEMORY_WAIT;
            end
          end

          MEMORY_WAIT: begin
            if (beat_valid && beat_failed) read_failed <= 1'b1;
            if (beat_valid && beat_last) begin
              send_data      <= {START, tag,
                                 read_failed || beat_failed ? STATUS_READ_FAILED : STATUS_OK,
                                 48'h0};
              send_left      <= 4'd3;
              send_first_raw <= 1'b1;
              send_beat      <= '0;
              fetch_count    <= '0;
              if (read_failed || beat_failed) after_send <= HUNT;
              else                            after_send <= MEMORY_FETCH;
              state          <= REPLY;
            end
          end

          // Each byte arrives in the cycle after its address, so the eighth is taken in the
          // ninth cycle together with the other seven.
          MEMORY_FETCH: begin
            fetch_count <= fetch_count + 1'b1;
            if (fetch_count != 4'd0) fetch_bytes <= {fetch_bytes[47:0], byte_data};
            if (fetch_count[3]) begin
              send_data      <= {fetch_bytes, byte_data, 8'h0};
              send_left      <= 4'd8;
              send_first_raw <= 1'b0;
              send_beat      <= send_beat + 1'b1;
              fetch_count    <= '0;
              if (send_beat + 1'b1 == 7'(read_count[9:3])) after_send <= HUNT;
              else                                         after_send <= MEMORY_FETCH;
              state          <= REPLY;
            end
          end

          REPLY: begin
            if (emit) begin
              send_data      <= {send_data[63:0], 8'h0};
              send_left      <= send_left - 1'b1;
              send_first_raw <= 1'b0;
            end else if (send_left == 0) begin
              state <= after_send;
            end
          end

          // A read's late beats must not land in the buffer of the next one, so its last beat is
          // awaited too.
          DRAIN: begin
            if (load_valid && load_ready) load_valid <= 1'b0;
            if (!bus_pending && !bus_valid && !load_valid && !read_pending) state <= HUNT;
          end

          default: state <= HUNT;
        endcase
      end
    end
  end

  // host write of one beat, or the memory read
  always_comb begin
    load_request       = '0;
    load_request.tag   = HOST_PORT_TAG;
    load_request.write = !request_read;
    load_request.addr  = load_address;
    load_request.len   = request_read ? read_count : 10'd8;
    load_request.wdata = beat;
    load_request.wbe   = 8'hFF;
  end

`ifndef SYNTHESIS
  // beats of the one read
  always @(posedge clk)
    if (beat_valid && !read_pending)
      $error("host_port: memory read beat with no read outstanding");
`endif

endmodule
