// Unsigned 8-bit squarer in two register stages.
module sfa_square8 (
  input  logic        clk,
  input  logic [7:0]  a,
  output logic [15:0] square
);

  logic [15:0] squares_q;
  logic [7:0]  cross_q;

  // PARTIAL PRODUCTS
  // With a = 16h + l, a^2 = 256h^2 + 32hl + l^2, and the two squares do not overlap.
  always_ff @(posedge clk) begin
    squares_q <= {8'(a[7:4]) * 8'(a[7:4]), 8'(a[3:0]) * 8'(a[3:0])};
    cross_q <= 8'(a[7:4]) * 8'(a[3:0]);
  end

  // FINAL SUM
  always_ff @(posedge clk) begin
    square <= squares_q + {3'd0, cross_q, 5'd0};
  end

endmodule
