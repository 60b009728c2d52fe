// Read-only memory with a registered read, content from a $readmemh file
module prim_rom #(
  parameter int  WIDTH   = 32,
  parameter int  DEPTH   = 512,
  parameter      CONTENT = "",
  localparam int ADDR_W  = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic              clk,
  input  logic [ADDR_W-1:0] address,
  output logic [WIDTH-1:0]  read_data
);

  // Without a content file every word reads zero and synthesis folds the memory away. Yosys also
  // folds a data bit that is constant over the whole content into logic, so the FPGA flow gives
  // every word random placeholder content, and later finds the block by it.
  (* rom_style = "block" *) logic [WIDTH-1:0] memory [DEPTH];

  initial begin
    if (CONTENT != "") begin
      $readmemh(CONTENT, memory);
    end else begin
      for (int word = 0; word < DEPTH; word++) memory[word] = '0;
    end
  end

  always_ff @(posedge clk) read_data <= memory[address];

endmodule
