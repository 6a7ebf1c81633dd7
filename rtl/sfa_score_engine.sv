// Score engine: radicand product, square root and divide of one offset at a time.
module sfa_score_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        ready,
  input  logic [6:0]  start_offset,
  input  logic [39:0] variance_i,
  input  logic [39:0] variance_r,
  input  logic [40:0] covariance,    // signed
  output logic        result_valid,  // held until result_taken
  input  logic        result_taken,
  output logic [6:0]  result_offset,
  output logic [15:0] result_score,
  output logic        result_flat,
  output logic        result_sat,
  output logic        busy
);

  logic gated_clk;

  // CLOCK GATE
  sfa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // RADICAND
  logic        product_busy;
  logic        product_done;
  logic        product_held;
  logic        product_valid;
  logic [79:0] radicand;
  logic [6:0]  product_offset;
  logic [40:0] product_covariance;
  logic        product_negative;
  logic [39:0] product_magnitude;
  logic        sqrt_start;

  sfa_score_multiply #(.A_WIDTH(40), .B_WIDTH(40)) u_radicand (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .start        (start),
    .multiplicand (variance_r),
    .multiplier   (variance_i),
    .busy         (product_busy),
    .done         (product_done),
    .product      (radicand)
  );

  assign product_valid = product_done || product_held;
  assign ready = !product_busy && !product_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      product_held <= 1'b0;
    end else begin
      product_held <= product_valid && !sqrt_start;
    end
  end

  // |covariance| never exceeds the root, so 40 bits hold the magnitude.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      product_offset <= start_offset;
      product_covariance <= covariance;
    end
    if (product_busy) begin
      product_negative <= product_covariance[40];
      product_magnitude <= product_covariance[40] ? 40'(-product_covariance) : product_covariance[39:0];
    end
  end

  // SQUARE ROOT
  logic        sqrt_busy;
  logic        sqrt_last;
  logic [39:0] root;
  logic [6:0]  sqrt_offset;
  logic        sqrt_negative;
  logic [39:0] sqrt_magnitude;

  assign sqrt_start = product_valid && (!sqrt_busy || sqrt_last);

  sfa_score_sqrt u_sqrt (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .start    (sqrt_start),
    .radicand (radicand),
    .busy     (sqrt_busy),
    .last     (sqrt_last),
    .root     (root)
  );

  always_ff @(posedge gated_clk) begin
    if (sqrt_start) begin
      sqrt_offset <= product_offset;
      sqrt_negative <= product_negative;
      sqrt_magnitude <= product_magnitude;
    end
  end

  // DIVIDE
  // The divide takes 17 cycles and the root stays put for the 20 of the next square
  // root, so the divisor is read straight from the square root's output.
  logic        divide_busy;
  logic        divide_done;
  logic [15:0] quotient;
  logic [6:0]  divide_offset;
  logic        divide_negative;

  sfa_score_divide u_divide (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .start     (sqrt_last),
    .magnitude (sqrt_magnitude),
    .divisor   (root),
    .busy      (divide_busy),
    .done      (divide_done),
    .quotient  (quotient)
  );

  always_ff @(posedge gated_clk) begin
    if (sqrt_last) begin
      divide_offset <= sqrt_offset;
      divide_negative <= sqrt_negative;
    end
  end

  // RESULT
  // A result is taken within two cycles and the next one is at least 20 cycles away,
  // so the divide never waits for the result register.
  logic        flat;
  logic [15:0] signed_score;

  assign flat = root == '0;

  always_comb begin
    if (flat) begin
      signed_score = '0;
    end else if (divide_negative) begin
      signed_score = -quotient;
    end else if (quotient[15]) begin
      signed_score = 16'h7fff;
    end else begin
      signed_score = quotient;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (divide_done) begin
      result_valid <= 1'b1;
    end else if (result_taken) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (divide_done) begin
      result_offset <= divide_offset;
      result_score <= signed_score;
      result_flat <= flat;
      result_sat <= !flat && !divide_negative && quotient[15];
    end
  end

  assign busy = product_busy || product_valid || sqrt_busy || divide_busy || divide_done || result_valid;

endmodule
