// Variance terms, radicand and covariance magnitude of one offset, formed from its sums.
module sfa_score_terms (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  output logic        ready,
  input  logic [6:0]  load_offset,
  input  logic [19:0] sum_r,
  input  logic [27:0] sum_rr,
  input  logic [27:0] sum_ir,
  input  logic [19:0] sum_i,
  input  logic [27:0] sum_ii,
  output logic        terms_valid,    // held until terms_taken
  input  logic        terms_taken,
  output logic [6:0]  terms_offset,
  output logic [79:0] radicand,
  output logic        negative,
  output logic [39:0] magnitude,      // |covariance|, never above the root
  output logic        busy
);

  logic gated_clk;
  logic [2:0] product_busy;
  logic [2:0] product_done;
  logic multiply_busy;
  logic multiply_done;
  logic [6:0]  products_offset;
  logic [27:0] sum_ii_q;
  logic [27:0] sum_rr_q;
  logic [27:0] sum_ir_q;
  logic [39:0] square_i;
  logic [39:0] square_r;
  logic [39:0] product_ir;

  // CLOCK GATE
  sfa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load || busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // PRODUCTS
  sfa_score_multiply #(.A_WIDTH(20), .B_WIDTH(20)) u_square_i (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .start        (load),
    .multiplicand (sum_i),
    .multiplier   (sum_i),
    .busy         (product_busy[0]),
    .done         (product_done[0]),
    .product      (square_i)
  );

  sfa_score_multiply #(.A_WIDTH(20), .B_WIDTH(20)) u_square_r (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .start        (load),
    .multiplicand (sum_r),
    .multiplier   (sum_r),
    .busy         (product_busy[1]),
    .done         (product_done[1]),
    .product      (square_r)
  );

  sfa_score_multiply #(.A_WIDTH(20), .B_WIDTH(20)) u_product_ir (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .start        (load),
    .multiplicand (sum_i),
    .multiplier   (sum_r),
    .busy         (product_busy[2]),
    .done         (product_done[2]),
    .product      (product_ir)
  );

  assign multiply_busy = |product_busy;
  assign multiply_done = &product_done;

  always_ff @(posedge gated_clk) begin
    if (load) begin
      products_offset <= load_offset;
      sum_ii_q <= sum_ii;
      sum_rr_q <= sum_rr;
      sum_ir_q <= sum_ir;
    end
  end

  // VARIANCES
  // The differences are left unregistered because the radicand multiplier captures them at once.
  logic        products_valid;
  logic        products_held;
  logic        products_taken;
  logic [39:0] variance_i;
  logic [39:0] variance_r;
  logic [40:0] covariance;
  logic [40:0] covariance_q;

  assign variance_i = {sum_ii_q, 12'b0} - square_i;
  assign variance_r = {sum_rr_q, 12'b0} - square_r;
  assign covariance = {1'b0, sum_ir_q, 12'b0} - {1'b0, product_ir};

  assign products_valid = multiply_done || products_held;
  assign ready = !multiply_busy && !products_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      products_held <= 1'b0;
    end else begin
      products_held <= products_valid && !products_taken;
    end
  end

  // RADICAND
  logic radicand_busy;
  logic radicand_done;
  logic radicand_held;

  assign products_taken = products_valid && !radicand_busy && !terms_valid;

  sfa_score_multiply #(.A_WIDTH(40), .B_WIDTH(40)) u_radicand (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .start        (products_taken),
    .multiplicand (variance_r),
    .multiplier   (variance_i),
    .busy         (radicand_busy),
    .done         (radicand_done),
    .product      (radicand)
  );

  always_ff @(posedge gated_clk) begin
    if (products_taken) begin
      terms_offset <= products_offset;
      covariance_q <= covariance;
    end
    if (radicand_busy) begin
      negative <= covariance_q[40];
      magnitude <= covariance_q[40] ? 40'(-covariance_q) : covariance_q[39:0];
    end
  end

  assign terms_valid = radicand_done || radicand_held;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      radicand_held <= 1'b0;
    end else begin
      radicand_held <= terms_valid && !terms_taken;
    end
  end

  assign busy = multiply_busy || products_valid || radicand_busy || terms_valid;

endmodule
