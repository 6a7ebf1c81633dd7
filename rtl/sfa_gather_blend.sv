// Bilinear blend of two 17-pixel row slices into 16 output pixels, in two register stages.
module sfa_gather_blend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [135:0] top,        // slice of source row cy(iy), pixel k at bits 8k+7..8k
  input  logic [135:0] bottom,     // slice of source row cy(iy + 1)
  input  logic [3:0]   weight_x,   // fx
  input  logic [3:0]   weight_y,   // fy
  output logic         busy,       // a beat is between the two stages
  output logic         out_valid,
  output logic [127:0] out_pixels
);

  // The blend is done in y first and then in x, which needs 17 + 16 products instead
  // of 32 + 16. Each is written as 16 a + f (b - a), so a single 4-bit weight suffices,
  // and the result equals the four-term sum exactly. The true sums are never negative
  // and fit the result width, so the arithmetic is done modulo that width.
  function automatic logic [11:0] blend_y(input logic [7:0] upper, input logic [7:0] lower,
                                          input logic [3:0] weight);
    logic signed [8:0] step;
    step = 9'(lower) - 9'(upper);
    return 12'({upper, 4'b0}) + 12'(signed'({1'b0, weight}) * step);
  endfunction

  function automatic logic [7:0] blend_x(input logic [11:0] left, input logic [11:0] right,
                                         input logic [3:0] weight);
    logic signed [12:0] step;
    step = 13'(right) - 13'(left);
    return 8'((16'({left, 4'b0}) + 16'(signed'({1'b0, weight}) * step) + 16'd128) >> 8);
  endfunction

  // VERTICAL STAGE
  logic        column_valid;
  logic [11:0] columns [17];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 17; k++) begin
      columns[k] <= blend_y(top[8*k +: 8], bottom[8*k +: 8], weight_y);
    end
  end

  assign busy = column_valid;

  // HORIZONTAL STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      out_pixels[8*k +: 8] <= blend_x(columns[k], columns[k+1], weight_x);
    end
  end

endmodule
