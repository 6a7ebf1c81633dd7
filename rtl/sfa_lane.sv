// Offset lane accumulating SR, SRR and SIR of one offset per group.
module sfa_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,       // lane takes an offset in the group being issued
  input  logic        valid,        // pixel of this lane in the read stage
  input  logic        first,        // first pixel of a group, read stage
  input  logic        last,         // last pixel of a group, read stage
  input  logic [7:0]  pixel,        // I, read stage
  input  logic [7:0]  operand,      // R from the lane's read port, zero when invalid
  output logic        lane_clk,
  output logic [19:0] hold_r,
  output logic [27:0] hold_rr,
  output logic [27:0] hold_ir
);

  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic        first_2;
  logic        first_3;
  logic        first_4;
  logic        last_2;
  logic        last_3;
  logic        last_4;
  logic [7:0]  pixel_2;
  logic [15:0] ir_product;
  logic [15:0] rr_product;
  logic [19:0] r_acc;
  logic [27:0] rr_acc;
  logic [27:0] ir_acc;
  logic [19:0] r_sum;
  logic [27:0] rr_sum;
  logic [27:0] ir_sum;
  logic        hold_r_clk;
  logic        hold_clk;

  // LANE CLOCK
  // The gate stays open while the lane is in the group being issued and until its last
  // pixel has left the pipeline.
  sfa_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (active || valid || valid_2 || valid_3 || valid_4 || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // STAGE FLAGS
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      first_2 <= 1'b0;
      first_3 <= 1'b0;
      first_4 <= 1'b0;
      last_2 <= 1'b0;
      last_3 <= 1'b0;
      last_4 <= 1'b0;
    end else begin
      valid_2 <= valid;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      first_2 <= valid && first;
      first_3 <= first_2;
      first_4 <= first_3;
      last_2 <= valid && last;
      last_3 <= last_2;
      last_4 <= last_3;
    end
  end

  always_ff @(posedge lane_clk) begin
    pixel_2 <= pixel;
  end

  // PRODUCTS
  sfa_mul8x8 u_ir_mul (
    .clk    (lane_clk),
    .a      (pixel_2),
    .b      (operand),
    .product(ir_product)
  );

  sfa_square8 u_rr_square (
    .clk   (lane_clk),
    .a     (operand),
    .square(rr_product)
  );

  // SR
  assign r_sum = (first_2 ? 20'd0 : r_acc) + 20'(operand);

  always_ff @(posedge lane_clk) begin
    r_acc <= r_sum;
  end

  // SRR AND SIR
  assign rr_sum = (first_4 ? 28'd0 : rr_acc) + 28'(rr_product);
  assign ir_sum = (first_4 ? 28'd0 : ir_acc) + 28'(ir_product);

  always_ff @(posedge lane_clk) begin
    rr_acc <= rr_sum;
    ir_acc <= ir_sum;
  end

  // HOLDING BANK
  // SR completes two stages before the products, so it is held by its own gate.
  sfa_clock_gate u_hold_r_gate (
    .clk        (clk),
    .enable     (last_2 || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (hold_r_clk)
  );

  sfa_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (last_4 || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_r_clk) begin
    hold_r <= r_sum;
  end

  always_ff @(posedge hold_clk) begin
    hold_rr <= rr_sum;
    hold_ir <= ir_sum;
  end

endmodule
