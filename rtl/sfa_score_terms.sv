// Variance and covariance terms of one offset, formed from its sums.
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
  output logic [39:0] variance_i,
  output logic [39:0] variance_r,
  output logic [40:0] covariance,     // signed
  output logic        busy
);

  logic gated_clk;
  logic [2:0] product_busy;
  logic [2:0] product_done;
  logic multiply_busy;
  logic multiply_done;
  logic held;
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
      terms_offset <= load_offset;
      sum_ii_q <= sum_ii;
      sum_rr_q <= sum_rr;
      sum_ir_q <= sum_ir;
    end
  end

  // HAND-OFF
  // The differences are left unregistered because the engine captures them at once.
  assign variance_i = {sum_ii_q, 12'b0} - square_i;
  assign variance_r = {sum_rr_q, 12'b0} - square_r;
  assign covariance = {1'b0, sum_ir_q, 12'b0} - {1'b0, product_ir};

  assign terms_valid = multiply_done || held;
  assign ready = !multiply_busy && !terms_valid;
  assign busy = multiply_busy || terms_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= terms_valid && !terms_taken;
    end
  end

endmodule
