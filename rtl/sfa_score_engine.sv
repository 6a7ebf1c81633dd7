// Score engine: square root and divide of one offset at a time.
module sfa_score_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        ready,
  input  logic [6:0]  start_offset,
  input  logic [79:0] radicand,
  input  logic        negative,
  input  logic [39:0] magnitude,     // |covariance|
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

  // SQUARE ROOT
  logic        sqrt_busy;
  logic        sqrt_last;
  logic [39:0] root;
  logic [6:0]  sqrt_offset;
  logic        sqrt_negative;
  logic [39:0] sqrt_magnitude;

  assign ready = !sqrt_busy || sqrt_last;

  sfa_score_sqrt u_sqrt (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .start    (start),
    .radicand (radicand),
    .busy     (sqrt_busy),
    .last     (sqrt_last),
    .root     (root)
  );

  always_ff @(posedge gated_clk) begin
    if (start) begin
      sqrt_offset <= start_offset;
      sqrt_negative <= negative;
      sqrt_magnitude <= magnitude;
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

  assign busy = sqrt_busy || divide_busy || divide_done || result_valid;

endmodule
