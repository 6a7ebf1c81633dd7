// Sequential unsigned multiplier that retires eight product bits per cycle.
module sfa_score_multiply #(
  parameter int A_WIDTH = 40,
  parameter int B_WIDTH = 40
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic [A_WIDTH-1:0]         multiplicand,
  input  logic [B_WIDTH-1:0]         multiplier,
  output logic                       busy,
  output logic                       done,     // product valid from this cycle
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int STEP = 8;
  localparam int STEPS = (B_WIDTH + STEP - 1) / STEP;
  localparam int WIDTH = A_WIDTH + STEP;
  localparam int LOW_WIDTH = STEP * (STEPS - 1);
  localparam int FINAL_WIDTH = WIDTH + 1;

  logic [A_WIDTH-1:0]    operand;
  logic [STEP*STEPS-1:0] digits;
  logic [A_WIDTH-1:0]    acc_sum;
  logic [A_WIDTH-1:0]    acc_carry;
  logic [STEP-1:0]       low_sum;
  logic [STEP-1:0]       low_carry;
  logic                  low_cin;
  logic [LOW_WIDTH-1:0]  retired;
  logic [3:0]            count;
  logic                  last_step;

  // CARRY-SAVE STEP
  logic [WIDTH-1:0] rows [STEP+2];
  logic [WIDTH-1:0] level1 [7];
  logic [WIDTH-1:0] level2 [5];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] next_sum;
  logic [WIDTH-1:0] next_carry;

  function automatic logic [WIDTH-1:0] csa_sum(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                               input logic [WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  // The top carry is dropped on purpose: every partial sum is below 2**WIDTH.
  function automatic logic [WIDTH-1:0] csa_carry(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                 input logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  always_comb begin
    for (int j = 0; j < STEP; j++) begin
      rows[j] = digits[j] ? ({{STEP{1'b0}}, operand} << j) : '0;
    end
    rows[STEP] = {{STEP{1'b0}}, acc_sum};
    rows[STEP+1] = {{STEP{1'b0}}, acc_carry};
  end

  always_comb begin
    level1[0] = csa_sum(rows[0], rows[1], rows[2]);
    level1[1] = csa_carry(rows[0], rows[1], rows[2]);
    level1[2] = csa_sum(rows[3], rows[4], rows[5]);
    level1[3] = csa_carry(rows[3], rows[4], rows[5]);
    level1[4] = csa_sum(rows[6], rows[7], rows[8]);
    level1[5] = csa_carry(rows[6], rows[7], rows[8]);
    level1[6] = rows[9];

    level2[0] = csa_sum(level1[0], level1[1], level1[2]);
    level2[1] = csa_carry(level1[0], level1[1], level1[2]);
    level2[2] = csa_sum(level1[3], level1[4], level1[5]);
    level2[3] = csa_carry(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];

    level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    next_sum = csa_sum(level4[0], level4[1], level4[2]);
    next_carry = csa_carry(level4[0], level4[1], level4[2]);
  end

  // FINAL ADD
  logic [FINAL_WIDTH-1:0] final_total;
  logic [STEP:0]          low_total;

  assign low_total = {1'b0, low_sum} + {1'b0, low_carry} + {{STEP{1'b0}}, low_cin};
  assign final_total = {1'b0, acc_sum, low_sum} + {1'b0, acc_carry, low_carry} + {{WIDTH{1'b0}}, low_cin};

  // CONTROL
  assign last_step = count == 4'(STEPS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end else if (busy) begin
        count <= count + 4'd1;
        if (last_step) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (start) begin
      operand <= multiplicand;
      digits <= {{(STEP*STEPS-B_WIDTH){1'b0}}, multiplier};
      acc_sum <= '0;
      acc_carry <= '0;
      low_sum <= '0;
      low_carry <= '0;
      low_cin <= 1'b0;
    end else if (busy && !last_step) begin
      digits <= digits >> STEP;
      acc_sum <= next_sum[WIDTH-1:STEP];
      acc_carry <= next_carry[WIDTH-1:STEP];
      low_sum <= next_sum[STEP-1:0];
      low_carry <= next_carry[STEP-1:0];
      low_cin <= low_total[STEP];
      if (count != '0) begin
        retired <= {low_total[STEP-1:0], retired[LOW_WIDTH-1:STEP]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && last_step) begin
      product <= (A_WIDTH+B_WIDTH)'({final_total, retired});
    end
  end

endmodule
