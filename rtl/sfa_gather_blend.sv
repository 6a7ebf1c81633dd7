// Bilinear blend of two 17-pixel row slices into 16 output pixels, in two register stages.
module sfa_gather_blend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [135:0] top,          // slice of source row cy(iy), pixel k at bits 8k+7..8k
  input  logic [135:0] bottom,       // slice of source row cy(iy + 1)
  input  logic [3:0]   weight_x,     // fx
  input  logic [4:0]   weight_x_left,  // 16 - fx
  input  logic [3:0]   weight_y,     // fy
  input  logic [4:0]   weight_y_top,   // 16 - fy
  output logic         busy,         // a beat is between the two stages
  output logic         out_valid,
  output logic [127:0] out_pixels
);

  // HORIZONTAL STAGE
  logic        row_valid;
  logic [11:0] top_row [16];
  logic [11:0] bottom_row [16];

  function automatic logic [11:0] blend_x(input logic [7:0] left, input logic [7:0] right,
                                          input logic [4:0] weight_left, input logic [3:0] weight_right);
    return 12'(weight_left * left) + 12'(weight_right * right);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      top_row[k] <= blend_x(top[8*k +: 8], top[8*(k+1) +: 8], weight_x_left, weight_x);
      bottom_row[k] <= blend_x(bottom[8*k +: 8], bottom[8*(k+1) +: 8], weight_x_left, weight_x);
    end
  end

  assign busy = row_valid;

  // VERTICAL STAGE
  function automatic logic [7:0] blend_y(input logic [11:0] upper, input logic [11:0] lower,
                                         input logic [4:0] weight_upper, input logic [3:0] weight_lower);
    return 8'((16'(weight_upper * upper) + 16'(weight_lower * lower) + 16'd128) >> 8);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      out_pixels[8*k +: 8] <= blend_y(top_row[k], bottom_row[k], weight_y_top, weight_y);
    end
  end

endmodule
