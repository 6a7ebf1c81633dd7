// Unsigned 8x8 multiplier in two register stages.
module sfa_mul8x8 (
  input  logic        clk,
  input  logic [7:0]  a,
  input  logic [7:0]  b,
  output logic [15:0] product
);

  logic [11:0] low_q;
  logic [11:0] high_q;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    low_q <= 12'(a) * 12'(b[3:0]);
    high_q <= 12'(a) * 12'(b[7:4]);
  end

  // FINAL SUM
  always_ff @(posedge clk) begin
    product <= {4'd0, low_q} + {high_q, 4'd0};
  end

endmodule
