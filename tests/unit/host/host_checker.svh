// Requester bookkeeping shared by the host unit tests. The including module defines core_clk,
// memory_word(channel, word_address) for the SDRAM contents and tag_base(source).

int unsigned errors = 0;

bit          stall_completions = 1'b0;
bit          allow_writes = 1'b1;
bit          arrival_order = 1'b0;
bit          check_interleave = 1'b1;
int          split_bytes = 256;
int          interleaved = 0;
int          failed_tags = 0;

// reference memory, bytes written through the bridges
logic [7:0]  written [longint unsigned];

// tags, the engines' 256 and the host port's 0x100
localparam int TAGS = 512;

bit          busy      [TAGS];
bit          abandoned [TAGS];
bit          request_error [TAGS];
bit          request_gen   [TAGS];
logic [31:0] request_addr  [TAGS];
int          request_len   [TAGS];
int          next_offset   [TAGS];
real         issue_time    [TAGS];
bit          started       [TAGS];
logic [7:0]  expected_byte [TAGS][512];
int          outstanding = 0;
int          tag_limit = 200;
int          order_queue [$];
int          last_tag = -1;

real         latency_min = 1.0e12;
real         latency_max = 0.0;
real         measure_first = -1.0;
real         measure_last = 0.0;
longint      measure_bytes = 0;

function automatic logic [7:0] reference_byte(input logic [31:0] address);
  logic [31:0] word;
  if (written.exists(longint'(address))) return written[longint'(address)];
  word = memory_word(address[9], {address[26:10], address[8:2]});
  return word[address[1:0]*8 +: 8];
endfunction

function automatic int beats_of(input logic [31:0] address, input int length);
  return ((int'(address[8:0]) + length - 1) >> 3) - (int'(address[8:0]) >> 3) + 1;
endfunction

// request makers
function automatic logic [31:0] random_block();
  logic [31:0] address;
  address = {5'b0, 27'($urandom())};
  address[8:0] = '0;
  return address;
endfunction

int next_tag_hint = 0;

function automatic int free_tag(input int source);
  for (int k = 0; k < tag_count(source); k++) begin
    int tag;
    tag = tag_base(source) + (next_tag_hint + k) % tag_count(source);
    if (!busy[tag]) begin
      next_tag_hint = (next_tag_hint + k + 1) % tag_count(source);
      return tag;
    end
  end
  return -1;
endfunction

function automatic host_req_t random_request(input int max_length, input bit aligned, input int source);
  host_req_t value;
  int        length;
  value      = '0;
  value.gen  = 1'($urandom());
  length     = $urandom_range(1, max_length);
  value.addr = random_block();
  if (!aligned) value.addr[8:0] = 9'($urandom_range(0, 512 - length));
  value.len  = 10'(length);
  value.tag  = 9'(free_tag(source));
  case ($urandom_range(0, 29))
    0, 1, 2: if (allow_writes) begin
      value.write    = 1'b1;
      value.addr[2:0] = '0;
      value.len      = 10'd8;
      value.wdata    = {$urandom(), $urandom()};
      value.wbe      = ($urandom_range(0, 1) == 0) ? 8'hFF : 8'($urandom());
    end
    3: value.addr[31:27] = 5'($urandom_range(1, 31));
    default: ;
  endcase
  return value;
endfunction

function automatic host_req_t fixed_request(input int length, input bit aligned, input int source);
  host_req_t value;
  value      = '0;
  value.addr = random_block();
  if (!aligned) value.addr[8:0] = 9'($urandom_range(0, 512 - length));
  value.len  = 10'(length);
  value.tag  = 9'(free_tag(source));
  return value;
endfunction

// accepted by the unit under test
task automatic accept(input host_req_t value, input int source);
  int tag;
  if (value.write) begin
    if (value.addr[31:27] == '0)
      for (int lane = 0; lane < 8; lane++)
        if (value.wbe[lane]) written[longint'(value.addr) + lane] = value.wdata[lane*8 +: 8];
    return;
  end
  tag = int'(value.tag);
  if (busy[tag]) begin
    errors++;
    $display("%0t tag %0d issued twice", $realtime, tag);
  end
  busy[tag]          = 1'b1;
  abandoned[tag]     = 1'b0;
  request_error[tag] = value.addr[31:27] != '0;
  request_gen[tag]   = value.gen;
  request_addr[tag]  = value.addr;
  request_len[tag]   = int'(value.len);
  next_offset[tag]   = 0;
  started[tag]       = 1'b0;
  issue_time[tag]    = $realtime;
  for (int i = 0; i < int'(value.len); i++) expected_byte[tag][i] = reference_byte(value.addr + i);
  outstanding++;
  order_queue.push_back(tag);
endtask

task automatic check_beat(input host_cpl_t value, input bit check_gen);
  int          tag;
  int          beats;
  logic [7:0]  be;
  int          first_byte;
  tag = int'(value.tag);

  if (!busy[tag]) begin
    if (!abandoned[tag]) begin
      errors++;
      $display("%0t completion for idle tag %0d", $realtime, tag);
    end
    return;
  end

  if (value.status == CPL_FAILED) begin
    if (!value.last) begin
      errors++;
      $display("%0t failed completion without last, tag %0d", $realtime, tag);
    end
    failed_tags++;
    finish_tag(tag, 0);
    return;
  end

  if (check_gen && value.gen != request_gen[tag]) begin
    errors++;
    $display("%0t tag %0d generation %0d, request had %0d", $realtime, tag, value.gen, request_gen[tag]);
  end

  if (!started[tag]) begin
    real latency;
    started[tag] = 1'b1;
    latency = $realtime - issue_time[tag];
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (arrival_order && order_queue.size() != 0 && order_queue[0] != tag) begin
      errors++;
      $display("%0t tag %0d started before tag %0d in arrival order", $realtime, tag, order_queue[0]);
    end
  end

  // interleaving across tags, allowed only at split boundaries
  if (check_interleave && last_tag >= 0 && last_tag != tag && busy[last_tag] && started[last_tag]) begin
    int boundary_beats;
    int last_beat;
    interleaved++;
    boundary_beats = split_bytes / 8;
    last_beat = int'(request_addr[last_tag][8:3]) + next_offset[last_tag] - 1;
    if (arrival_order || ((last_beat + 1) % boundary_beats) != 0) begin
      errors++;
      $display("%0t tag %0d cut off at beat %0d for tag %0d", $realtime, last_tag, last_beat, tag);
    end
  end
  last_tag = tag;

  if (request_error[tag]) begin
    if (value.status != CPL_ERROR || !value.last || value.offset != 0 || value.be != 0) begin
      errors++;
      $display("%0t tag %0d expected one error beat", $realtime, tag);
    end
    finish_tag(tag, 0);
    return;
  end

  if (value.status != CPL_OK) begin
    errors++;
    $display("%0t tag %0d status %0d", $realtime, tag, value.status);
  end

  beats = beats_of(request_addr[tag], request_len[tag]);
  if (int'(value.offset) != next_offset[tag]) begin
    errors++;
    $display("%0t tag %0d offset %0d, expected %0d", $realtime, tag, value.offset, next_offset[tag]);
  end
  first_byte = int'(request_addr[tag][2:0]);
  for (int lane = 0; lane < 8; lane++) begin
    int index;
    index = int'(value.offset) * 8 + lane - first_byte;
    be[lane] = (index >= 0) && (index < request_len[tag]);
    if (be[lane] && value.be[lane] && value.data[lane*8 +: 8] !== expected_byte[tag][index]) begin
      errors++;
      if (errors < 20)
        $display("%0t tag %0d byte %0d is %h, expected %h", $realtime, tag, index,
                 value.data[lane*8 +: 8], expected_byte[tag][index]);
    end
  end
  if (value.be != be) begin
    errors++;
    $display("%0t tag %0d offset %0d byte enables %b, expected %b", $realtime, tag, value.offset, value.be, be);
  end
  if (value.last != (int'(value.offset) == beats - 1)) begin
    errors++;
    $display("%0t tag %0d last flag wrong at offset %0d", $realtime, tag, value.offset);
  end
  next_offset[tag] = int'(value.offset) + 1;
  if (value.last) finish_tag(tag, request_len[tag]);
endtask

task automatic finish_tag(input int tag, input int bytes);
  busy[tag] = 1'b0;
  outstanding--;
  for (int i = 0; i < order_queue.size(); i++) begin
    if (order_queue[i] == tag) begin
      order_queue.delete(i);
      break;
    end
  end
  if (measure_first < 0.0) begin
    measure_first = $realtime;
  end else begin
    measure_bytes += bytes;
    measure_last = $realtime;
  end
endtask

// A reset lost these requests. Completions that were already on their way are ignored.
task automatic abandon_all();
  for (int tag = 0; tag < TAGS; tag++) begin
    if (busy[tag]) begin
      busy[tag]      = 1'b0;
      abandoned[tag] = 1'b1;
    end
  end
  outstanding = 0;
  order_queue.delete();
  last_tag = -1;
endtask

// After a core reset nothing from before may arrive.
task automatic forget_all();
  for (int tag = 0; tag < TAGS; tag++) begin
    busy[tag]      = 1'b0;
    abandoned[tag] = 1'b0;
  end
  outstanding = 0;
  order_queue.delete();
  last_tag = -1;
endtask

task automatic wait_for_free_tag();
  while (outstanding >= tag_limit) @(posedge core_clk);
  #1;
endtask

task automatic wait_idle();
  int guard;
  guard = 0;
  while (outstanding != 0 && guard < 200000) begin
    @(posedge core_clk);
    guard++;
  end
  if (outstanding != 0) begin
    errors++;
    $display("%0t %0d requests never completed", $realtime, outstanding);
    for (int tag = 0; tag < TAGS; tag++) if (busy[tag]) $display("  tag %0d", tag);
    abandon_all();
  end
  repeat (20) @(posedge core_clk);
  for (int tag = 0; tag < TAGS; tag++) abandoned[tag] = 1'b0;
  #1;
endtask

task automatic reset_latency();
  latency_min = 1.0e12;
  latency_max = 0.0;
endtask

task automatic start_measure();
  measure_first = -1.0;
  measure_bytes = 0;
endtask

function automatic real measured_rate();
  if (measure_last <= measure_first) return 0.0;
  return real'(measure_bytes) / (measure_last - measure_first) * 1000.0;
endfunction

task automatic report(input string name, input int unsigned model_errors);
  if (errors == 0 && model_errors == 0) $display("PASS %s", name);
  else $display("FAIL %s: %0d testbench errors, %0d model errors", name, errors, model_errors);
endtask
