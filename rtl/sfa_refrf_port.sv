// One lane's read port of the reference-row register file.
module sfa_refrf_port (
  input  logic         clk,          // lane clock
  input  logic [511:0] entries,      // 64 pixels, entry {half, slot} at bytes 4*entry..4*entry+3
  input  logic [4:0]   pixel_x,
  input  logic         row_half,
  input  logic [3:0]   dxp4,
  input  logic         row_b,
  input  logic         valid,        // pixel in address_q is valid for this lane
  output logic [7:0]   operand
);

  logic [4:0] column;
  logic [5:0] address_q;
  logic [15:0][31:0] entry_word;
  logic [31:0] read_word;
  logic [3:0][7:0] read_pixels;
  logic [7:0] read_byte;

  // ADDRESS REGISTER
  // The low five bits of x + dx + 4 give the slot (chunk mod 8) and the byte in the chunk.
  assign column = pixel_x + {1'b0, dxp4};

  always_ff @(posedge clk) begin
    address_q <= {row_half ^ row_b, column};
  end

  // READ MUX
  assign entry_word = entries;
  assign read_word = entry_word[address_q[5:2]];
  assign read_pixels = read_word;
  assign read_byte = read_pixels[address_q[1:0]];

  // OPERAND REGISTER
  // Invalid cycles carry zero, so the products and SR add nothing for them.
  always_ff @(posedge clk) begin
    operand <= valid ? read_byte : 8'd0;
  end

endmodule
