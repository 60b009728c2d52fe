// Small tops that fix prim parameters for the Yosys inference check
module infer_ram_512x36 (
  input  logic        clk, write_enable, read_enable,
  input  logic [3:0]  write_byte_enable,
  input  logic [8:0]  write_address, read_address,
  input  logic [35:0] write_data,
  output logic [35:0] read_data
);
  prim_ram_sdp #(.WIDTH(36), .DEPTH(512), .BYTE_WIDTH(9), .READ_LATENCY(1)) ram (.*, .read_clear(1'b0));
endmodule

module infer_ram_512x64 (
  input  logic        clk, write_enable, read_enable,
  input  logic [7:0]  write_byte_enable,
  input  logic [8:0]  write_address, read_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
  prim_ram_sdp #(.WIDTH(64), .DEPTH(512), .BYTE_WIDTH(8), .READ_LATENCY(2),
                 .NO_COLLISION(1'b1)) ram (.*, .read_clear(1'b0));
endmodule

module infer_ram_16x16 (
  input  logic        clk, write_enable, read_enable,
  input  logic [1:0]  write_byte_enable,
  input  logic [3:0]  write_address, read_address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data
);
  prim_ram_sdp #(.WIDTH(16), .DEPTH(16), .BYTE_WIDTH(8), .READ_LATENCY(1)) ram (.*, .read_clear(1'b0));
endmodule

module infer_ram_64x12_block (
  input  logic        clk, write_enable, read_enable,
  input  logic [0:0]  write_byte_enable,
  input  logic [5:0]  write_address, read_address,
  input  logic [11:0] write_data,
  output logic [11:0] read_data
);
  prim_ram_sdp #(.WIDTH(12), .DEPTH(64), .BYTE_WIDTH(12), .READ_LATENCY(1), .NO_COLLISION(1'b1),
                 .BLOCK(1'b1)) ram (.*, .read_clear(1'b0));
endmodule

module infer_fifo_512x36 (
  input  logic        wr_clk, wr_rst, in_valid, rd_clk, rd_rst, out_ready,
  input  logic [35:0] in_data,
  output logic        in_ready, out_valid,
  output logic [35:0] out_data,
  output logic [9:0]  wr_free, rd_level
);
  prim_fifo_async #(.WIDTH(36), .DEPTH(512), .LUTRAM(1'b0)) fifo (.*);
endmodule

module infer_fifo_16x108 (
  input  logic         wr_clk, wr_rst, in_valid, rd_clk, rd_rst, out_ready,
  input  logic [107:0] in_data,
  output logic         in_ready, out_valid,
  output logic [107:0] out_data,
  output logic [4:0]   wr_free, rd_level
);
  prim_fifo_async #(.WIDTH(108), .DEPTH(16), .LUTRAM(1'b1)) fifo (.*);
endmodule

module infer_rom_512x32 #(
  parameter CONTENT = ""
) (
  input  logic        clk,
  input  logic [8:0]  address,
  output logic [31:0] read_data
);
  prim_rom #(.WIDTH(32), .DEPTH(512), .CONTENT(CONTENT)) rom (.*);
endmodule
