// Hands the held sums of a group to the score unit one offset at a time.
module sfa_sum_drain #(
  parameter int LANES = 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   hold_load,    // holding bank has just taken a group
  input  logic [LANES-1:0][19:0] hold_r,
  input  logic [LANES-1:0][27:0] hold_rr,
  input  logic [LANES-1:0][27:0] hold_ir,
  output logic                   hold_empty,
  output logic                   sum_valid,
  input  logic                   sum_ready,
  output logic [6:0]             sum_offset,
  output logic [19:0]            sum_r,
  output logic [27:0]            sum_rr,
  output logic [27:0]            sum_ir
);

  logic       busy_q;
  logic [3:0] group_q;
  logic [3:0] lane_q;
  logic [LANES-1:0] lane_select_q;  // one-hot copy of lane_q for the output mux
  logic [19:0] select_r;
  logic [27:0] select_rr;
  logic [27:0] select_ir;
  logic [6:0] first_offset;
  logic [3:0] size;
  logic       take;

  sfa_group_table #(
    .LANES(LANES)
  ) u_table (
    .group       (group_q),
    .group_total (),
    .first_offset(first_offset),
    .size        (size),
    .first_row   (),
    .start_half  (),
    .two_rows    (),
    .last        (),
    .lane_dxp4   (),
    .lane_row_b  (),
    .lane_active ()
  );

  // SEQUENCE
  assign take = busy_q && (!sum_valid || sum_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      group_q <= 4'd0;
      lane_q <= 4'd0;
      lane_select_q <= '0;
      sum_valid <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b0;
      group_q <= 4'd0;
      lane_q <= 4'd0;
      sum_valid <= 1'b0;
    end else begin
      if (hold_load) begin
        busy_q <= 1'b1;
        lane_q <= 4'd0;
        lane_select_q <= LANES'(1);
      end else if (take) begin
        lane_q <= lane_q + 4'd1;
        lane_select_q <= lane_select_q << 1;
        if (lane_q == size - 4'd1) begin
          busy_q <= 1'b0;
          group_q <= group_q + 4'd1;
        end
      end

      if (take) begin
        sum_valid <= 1'b1;
      end else if (sum_ready) begin
        sum_valid <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTERS
  always_comb begin
    select_r = 20'd0;
    select_rr = 28'd0;
    select_ir = 28'd0;
    for (int k = 0; k < LANES; k++) begin
      select_r = select_r | (hold_r[k] & {20{lane_select_q[k]}});
      select_rr = select_rr | (hold_rr[k] & {28{lane_select_q[k]}});
      select_ir = select_ir | (hold_ir[k] & {28{lane_select_q[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sum_offset <= first_offset + 7'(lane_q);
      sum_r <= select_r;
      sum_rr <= select_rr;
      sum_ir <= select_ir;
    end
  end

  assign hold_empty = !busy_q;

endmodule
