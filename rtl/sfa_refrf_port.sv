// One lane's read port of the reference-row register file.
module sfa_refrf_port (
  input  logic         clk,          // lane clock
  input  logic [511:0] entries,      // 64 pixels, entry {half, slot} at bytes 4*entry..4*entry+3
  input  logic [4:0]   pixel_x,
  input  logic         row_half,
  input  logic [3:0]   dxp4,
  input  logic         row_b,
  input  logic         valid,        // pixel in the address register is valid for this lane
  output logic [7:0]   operand
);

  logic [4:0]       column;
  logic [5:0]       address;         // {half, slot, byte}
  logic [7:0]       address_high_q;  // one-hot {half, slot[2:1]}
  logic [7:0]       address_low_q;   // one-hot {slot[0], byte}
  logic [63:0][7:0] pixels;
  logic [7:0]       read_byte;

  // ADDRESS REGISTER
  // The low five bits of x + dx + 4 give the slot (chunk mod 8) and the byte in the chunk.
  // The register holds the address as two one-hot halves, so the read mux is a single
  // AND-OR level without a decoder in the read cycle.
  assign column = pixel_x + {1'b0, dxp4};
  assign address = {row_half ^ row_b, column};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      address_high_q[i] <= address[5:3] == 3'(i);
      address_low_q[i] <= address[2:0] == 3'(i);
    end
  end

  // READ MUX
  assign pixels = entries;

  always_comb begin
    read_byte = 8'd0;
    for (int i = 0; i < 64; i++) begin
      read_byte = read_byte | (pixels[i] & {8{address_high_q[i / 8] && address_low_q[i % 8]}});
    end
  end

  // OPERAND REGISTER
  // Invalid cycles carry zero, so the products and SR add nothing for them.
  always_ff @(posedge clk) begin
    operand <= valid ? read_byte : 8'd0;
  end

endmodule
