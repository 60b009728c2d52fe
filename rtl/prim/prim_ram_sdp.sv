// Simple dual-port RAM on one clock, byte write enables
module prim_ram_sdp #(
  parameter int WIDTH        = 36,
  parameter int DEPTH        = 512,
  parameter int BYTE_WIDTH   = 9,
  parameter int READ_LATENCY = 1,
  parameter bit NO_COLLISION = 1'b0,
  parameter bit BLOCK        = 1'b0,
  parameter bit DISTRIBUTED  = 1'b0,
  localparam int ADDR_W      = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int BYTES       = (WIDTH + BYTE_WIDTH - 1) / BYTE_WIDTH
) (
  input  logic              clk,
  input  logic              write_enable,
  input  logic [BYTES-1:0]  write_byte_enable,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [WIDTH-1:0]  write_data,
  input  logic              read_enable,
  input  logic              read_clear,
  input  logic [ADDR_W-1:0] read_address,
  output logic [WIDTH-1:0]  read_data
);

  logic [WIDTH-1:0] read_word;

  // read_clear zeroes the read word in place of a read. It maps onto the output reset of a
  // block RAM, so several blocks can share one OR tree instead of a select multiplexer.

  // Block RAM gives undefined data when one address is read and written in the same cycle, so
  // Yosys adds a bypass (about 50 LUTs and 90 flip-flops for 512 x 36) to return the old data.
  // NO_COLLISION drops the bypass for users that never collide, and simulation checks them.
  generate
    if (NO_COLLISION && BLOCK) begin : g_unchecked_block
      // BLOCK asks for an SRAM macro (block RAM on the FPGA) where the tools would choose
      // flip-flops or LUT RAM. A deep table in LUT RAM needs a wide read multiplexer, and a
      // wide one spreads its read address over many RAM slices.
      (* no_rw_check, ram_style = "block" *) logic [WIDTH-1:0] memory [DEPTH];

      always_ff @(posedge clk) begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          if (write_enable && write_byte_enable[bit_index / BYTE_WIDTH])
            memory[write_address][bit_index] <= write_data[bit_index];
        end
      end

      always_ff @(posedge clk) begin
        if (read_clear)       read_word <= '0;
        else if (read_enable) read_word <= memory[read_address];
      end
    end else if (NO_COLLISION && DISTRIBUTED) begin : g_unchecked_distributed
      // DISTRIBUTED asks for LUT RAM where the tools would choose a block RAM.
      (* no_rw_check, ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

      always_ff @(posedge clk) begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          if (write_enable && write_byte_enable[bit_index / BYTE_WIDTH])
            memory[write_address][bit_index] <= write_data[bit_index];
        end
      end

      always_ff @(posedge clk) begin
        if (read_clear)       read_word <= '0;
        else if (read_enable) read_word <= memory[read_address];
      end
    end else if (NO_COLLISION) begin : g_unchecked
      (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

      always_ff @(posedge clk) begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          if (write_enable && write_byte_enable[bit_index / BYTE_WIDTH])
            memory[write_address][bit_index] <= write_data[bit_index];
        end
      end

      always_ff @(posedge clk) begin
        if (read_clear)       read_word <= '0;
        else if (read_enable) read_word <= memory[read_address];
      end
    end else begin : g_old_data
      logic [WIDTH-1:0] memory [DEPTH];

      always_ff @(posedge clk) begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          if (write_enable && write_byte_enable[bit_index / BYTE_WIDTH])
            memory[write_address][bit_index] <= write_data[bit_index];
        end
      end

      always_ff @(posedge clk) begin
        if (read_clear)       read_word <= '0;
        else if (read_enable) read_word <= memory[read_address];
      end
    end
  endgenerate

`ifndef SYNTHESIS
  // users that set NO_COLLISION never read and write one address in a cycle
  if (NO_COLLISION) begin : g_collision_check
    always @(posedge clk) begin
      if (write_enable && |write_byte_enable && read_enable && write_address == read_address)
        $error("prim_ram_sdp: read and write of address %0d in one cycle", read_address);
    end
  end
`endif

  // optional output register
  generate
    if (READ_LATENCY >= 2) begin : g_output_register
      always_ff @(posedge clk) read_data <= read_word;
    end else begin : g_direct
      assign read_data = read_word;
    end
  endgenerate

endmodule
