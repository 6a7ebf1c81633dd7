// Normalized cross-correlation score unit with two engines on alternate offsets.
module sfa_score (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sum_valid,
  output logic        sum_ready,
  input  logic [6:0]  sum_offset,
  input  logic [19:0] sum_r,
  input  logic [27:0] sum_rr,
  input  logic [27:0] sum_ir,
  input  logic [19:0] sum_i,
  input  logic [27:0] sum_ii,
  output logic        score_valid,
  output logic [6:0]  score_offset,
  output logic [15:0] score,
  output logic        score_flat,
  output logic        score_sat,
  output logic        busy
);

  // TERMS
  logic        terms_valid;
  logic        terms_taken;
  logic [6:0]  terms_offset;
  logic [79:0] radicand;
  logic        negative;
  logic [39:0] magnitude;
  logic        terms_busy;

  sfa_score_terms u_terms (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (sum_valid && sum_ready),
    .ready        (sum_ready),
    .load_offset  (sum_offset),
    .sum_r        (sum_r),
    .sum_rr       (sum_rr),
    .sum_ir       (sum_ir),
    .sum_i        (sum_i),
    .sum_ii       (sum_ii),
    .terms_valid  (terms_valid),
    .terms_taken  (terms_taken),
    .terms_offset (terms_offset),
    .radicand     (radicand),
    .negative     (negative),
    .magnitude    (magnitude),
    .busy         (terms_busy)
  );

  // ENGINES
  logic       turn;                 // engine that takes the next offset
  logic [1:0] engine_ready;
  logic [1:0] engine_start;
  logic [1:0] result_valid;
  logic [1:0] result_taken;
  logic [6:0] result_offset [2];
  logic [15:0] result_score [2];
  logic [1:0] result_flat;
  logic [1:0] result_sat;
  logic [1:0] engine_busy;

  assign terms_taken = terms_valid && engine_ready[turn];
  assign engine_start[0] = terms_taken && !turn;
  assign engine_start[1] = terms_taken && turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (terms_taken) begin
      turn <= !turn;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_engine
    sfa_score_engine u_engine (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .start         (engine_start[e]),
      .ready         (engine_ready[e]),
      .start_offset  (terms_offset),
      .radicand      (radicand),
      .negative      (negative),
      .magnitude     (magnitude),
      .result_valid  (result_valid[e]),
      .result_taken  (result_taken[e]),
      .result_offset (result_offset[e]),
      .result_score  (result_score[e]),
      .result_flat   (result_flat[e]),
      .result_sat    (result_sat[e]),
      .busy          (engine_busy[e])
    );
  end

  // OUTPUT
  assign result_taken[0] = result_valid[0];
  assign result_taken[1] = result_valid[1] && !result_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= |result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid[0]) begin
      score_offset <= result_offset[0];
      score <= result_score[0];
      score_flat <= result_flat[0];
      score_sat <= result_sat[0];
    end else if (result_valid[1]) begin
      score_offset <= result_offset[1];
      score <= result_score[1];
      score_flat <= result_flat[1];
      score_sat <= result_sat[1];
    end
  end

  assign busy = terms_busy || (|engine_busy) || score_valid;

endmodule
