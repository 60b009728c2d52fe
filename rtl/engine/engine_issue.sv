// Host read issue for one packet at a time, tag allocation and the tag table.
// A packet is cut at every 512-byte boundary of its host address into reads that each take a tag.
// The fetch decision reserves the packet's tags in free_count before it starts us, so a tag is
// always free when a read needs one. Tags come from a free mask through a registered lowest-free
// search, which is why reads leave at most every other cycle.
module engine_issue
  import rdma_pkg::host_req_t;
#(
  parameter int ENGINE = 0
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  input  logic [2:0]       start_slot,
  input  logic [31:0]      start_address,
  input  logic [12:0]      start_length,
  input  logic [3:0]       start_qp,
  input  logic [23:0]      start_psn,
  output logic             busy,

  output logic             request_valid,
  input  logic             request_ready,
  output host_req_t        request,
  input  logic [1:0]       host_gen,

  output logic             fetched,
  output logic [3:0]       fetched_qp,
  output logic [23:0]      fetched_psn,

  input  logic             reserve,
  input  logic [3:0]       reserve_count,
  output logic [6:0]       free_count,

  input  logic             release_a,
  input  logic [5:0]       release_a_tag,
  input  logic             release_b,
  input  logic [5:0]       release_b_tag,

  input  logic             lookup_a,
  input  logic [5:0]       lookup_a_tag,
  output logic [2:0]       lookup_a_slot,
  output logic [8:0]       lookup_a_beat,
  input  logic             lookup_b,
  input  logic [5:0]       lookup_b_tag,
  output logic [2:0]       lookup_b_slot,
  output logic [8:0]       lookup_b_beat
);

  // packet walk
  logic [2:0]  slot;
  logic [31:0] address;
  logic [12:0] remaining;
  logic [3:0]  qp;
  logic [23:0] psn;
  logic [9:0]  block_room;
  logic [9:0]  read_length;
  logic        load;
  logic        settle;

  assign block_room  = 10'd512 - 10'(address[8:0]);
  assign read_length = (13'(block_room) < remaining) ? block_room : remaining[9:0];

  // free tags
  logic [63:0] free_mask;
  logic [5:0]  candidate;
  logic [63:0] released;

  // lowest free tag, by groups of eight to keep the search shallow
  logic [7:0]      group_free;
  logic [7:0][2:0] group_lowest;
  logic [2:0]      group;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g]   = free_mask[8 * g +: 8] != '0;
      group_lowest[g] = '0;
      for (int i = 7; i >= 0; i--)
        if (free_mask[8 * g + i]) group_lowest[g] = 3'(i);
    end
    group = '0;
    for (int g = 7; g >= 0; g--)
      if (group_free[g]) group = 3'(g);
    candidate = {group, group_lowest[group]};
  end

  always_comb begin
    released = '0;
    if (release_a) released[release_a_tag] = 1'b1;
    if (release_b) released[release_b_tag] = 1'b1;
  end

  logic [5:0] tag;

  always_ff @(posedge clk or posedge rst)
    if (rst) tag <= '0;
    else     tag <= candidate;

  // A read is loaded only when the search has seen the previous load, one cycle later.
  assign load = busy && remaining != '0 && !settle && (!request_valid || request_ready);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy          <= 1'b0;
      settle        <= 1'b0;
      request_valid <= 1'b0;
      free_mask     <= '1;
      free_count    <= 7'd64;
      remaining     <= '0;
      fetched       <= 1'b0;
    end else begin
      settle  <= load;
      fetched <= 1'b0;

      free_mask  <= (free_mask & ~(load ? 64'd1 << tag : 64'd0)) | released;
      free_count <= free_count + 7'(release_a) + 7'(release_b) - (reserve ? 7'(reserve_count) : 7'd0);

      if (start) begin
        busy      <= 1'b1;
        remaining <= start_length;
      end else if (load) begin
        remaining <= remaining - 13'(read_length);
      end

      if (load)               request_valid <= 1'b1;
      else if (request_ready) request_valid <= 1'b0;

      if (busy && remaining == '0 && (!request_valid || request_ready)) begin
        busy    <= 1'b0;
        fetched <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (start) begin
      slot    <= start_slot;
      address <= start_address;
      qp      <= start_qp;
      psn     <= start_psn;
    end else if (load) begin
      address <= address + 32'(read_length);
    end

    if (load) begin
      request.tag   <= {1'b0, 2'(ENGINE), tag};
      request.gen   <= host_gen[address[9]];
      request.write <= 1'b0;
      request.addr  <= address;
      request.len   <= read_length;
      request.wdata <= '0;
      request.wbe   <= '0;
    end
  end

  assign fetched_qp  = qp;
  assign fetched_psn = psn;

  // tag table, one copy per intake
  logic [11:0] table_entry;
  logic [11:0] entry_a;
  logic [11:0] entry_b;

  assign table_entry = {slot, address[11:3]};

  prim_ram_sdp #(
    .WIDTH (12), .DEPTH (64), .BYTE_WIDTH (12), .READ_LATENCY (1), .NO_COLLISION (1'b1),
    .BLOCK (1'b1)
  ) tags_a (
    .clk               (clk),
    .write_enable      (load),
    .write_byte_enable (1'b1),
    .write_address     (tag),
    .write_data        (table_entry),
    .read_enable       (lookup_a),
    .read_clear        (1'b0),
    .read_address      (lookup_a_tag),
    .read_data         (entry_a)
  );

  prim_ram_sdp #(
    .WIDTH (12), .DEPTH (64), .BYTE_WIDTH (12), .READ_LATENCY (1), .NO_COLLISION (1'b1),
    .BLOCK (1'b1)
  ) tags_b (
    .clk               (clk),
    .write_enable      (load),
    .write_byte_enable (1'b1),
    .write_address     (tag),
    .write_data        (table_entry),
    .read_enable       (lookup_b),
    .read_clear        (1'b0),
    .read_address      (lookup_b_tag),
    .read_data         (entry_b)
  );

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (release_a && free_mask[release_a_tag]) $error("engine_issue: tag %0d freed twice", release_a_tag);
    if (release_b && free_mask[release_b_tag]) $error("engine_issue: tag %0d freed twice", release_b_tag);
  end
`endif

  assign {lookup_a_slot, lookup_a_beat} = entry_a;
  assign {lookup_b_slot, lookup_b_beat} = entry_b;

endmodule
