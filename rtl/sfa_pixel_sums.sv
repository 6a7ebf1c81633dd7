// Subfield sums SI and SII, taken over the first group of a job.
module sfa_pixel_sums (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,     // pixel of group 0, read stage
  input  logic        first,     // first pixel of the job, read stage
  input  logic [7:0]  pixel,
  output logic [19:0] sum_i,
  output logic [27:0] sum_ii
);

  logic        sums_clk;
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic        first_2;
  logic        first_3;
  logic        first_4;
  logic [7:0]  pixel_2;
  logic [15:0] ii_product;

  // CLOCK
  // The gate closes after group 0, which holds both sums until the next job.
  sfa_clock_gate u_gate (
    .clk        (clk),
    .enable     (valid || valid_2 || valid_3 || valid_4 || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      first_2 <= 1'b0;
      first_3 <= 1'b0;
      first_4 <= 1'b0;
    end else begin
      valid_2 <= valid;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      first_2 <= valid && first;
      first_3 <= first_2;
      first_4 <= first_3;
    end
  end

  // Pixels of later groups are replaced by zero while the pipeline drains.
  always_ff @(posedge sums_clk) begin
    pixel_2 <= valid ? pixel : 8'd0;
  end

  // SI
  always_ff @(posedge sums_clk) begin
    sum_i <= (first_2 ? 20'd0 : sum_i) + 20'(pixel_2);
  end

  // SII
  sfa_square8 u_ii_square (
    .clk   (sums_clk),
    .a     (pixel_2),
    .square(ii_product)
  );

  always_ff @(posedge sums_clk) begin
    sum_ii <= (first_4 ? 28'd0 : sum_ii) + 28'(ii_product);
  end

endmodule
