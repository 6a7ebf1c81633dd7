// Integer square root of an 80-bit radicand, two root bits per cycle in 20 steps.
module sfa_score_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,      // accepted when idle or in the last step
  input  logic [79:0] radicand,
  output logic        busy,
  output logic        last,       // root is written at the end of this cycle
  output logic [39:0] root
);

  logic [79:0] pending;           // radicand bits not yet consumed, top first
  logic [41:0] remainder;
  logic [39:0] partial;
  logic [41:0] partial3;          // 3 * partial + 1
  logic [4:0]  count;

  // DIGIT SELECTION
  // Next digit d is the largest with (4q + d)^2 <= 16p + n, tried for d = 1, 2, 3 at once
  // as 16r + n - (8q + 1), - (16q + 4) and - (24q + 9).
  logic [45:0] shifted;
  logic [45:0] target1;
  logic [45:0] target2;
  logic [45:0] target3;
  logic [41:0] rest1;
  logic [41:0] rest2;
  logic [41:0] rest3;
  logic        fits1;
  logic        fits2;
  logic        fits3;
  logic        choose0;
  logic        choose1;
  logic        choose2;
  logic        choose3;
  logic [1:0]  digit;
  logic [41:0] next_remainder;
  logic [39:0] next_partial;
  logic [39:0] partial3_up;
  logic [39:0] partial3_down;
  logic [41:0] next_partial3;

  assign shifted = {remainder, pending[79:76]};
  assign target1 = {3'b0, partial, 3'b001};
  assign target2 = {2'b0, partial, 4'b0100};
  assign target3 = {1'b0, partial3, 3'b001};

  // The remainder after a fitting digit is below 2^42, so the differences are cut to 42 bits.
  assign rest1 = shifted[41:0] - target1[41:0];
  assign rest2 = shifted[41:0] - target2[41:0];
  assign rest3 = shifted[41:0] - target3[41:0];

  assign fits3 = shifted >= target3;
  assign fits2 = shifted >= target2;
  assign fits1 = shifted >= target1;
  assign digit = fits3 ? 2'd3 : (fits2 ? 2'd2 : (fits1 ? 2'd1 : 2'd0));

  // An AND-OR select keeps synthesis from sharing one subtractor behind the digit mux.
  assign choose3 = fits3;
  assign choose2 = fits2 && !fits3;
  assign choose1 = fits1 && !fits2;
  assign choose0 = !fits1;
  assign next_remainder = ({42{choose3}} & rest3) | ({42{choose2}} & rest2) | ({42{choose1}} & rest1)
                        | ({42{choose0}} & shifted[41:0]);

  assign next_partial = {partial[37:0], digit};

  // 3q' + 1 = 4(3q + 1) + 3d - 3
  assign partial3_up = partial3[39:0] + 40'd1;
  assign partial3_down = partial3[39:0] - 40'd1;

  always_comb begin
    case (digit)
      2'd3: next_partial3 = {partial3_up, 2'b10};
      2'd2: next_partial3 = {partial3[39:0], 2'b11};
      2'd1: next_partial3 = {partial3[39:0], 2'b00};
      default: next_partial3 = {partial3_down, 2'b01};
    endcase
  end

  // CONTROL
  assign last = busy && count == 5'd19;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= '0;
    end else if (busy) begin
      count <= count + 5'd1;
      if (last) begin
        busy <= 1'b0;
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (start) begin
      pending <= radicand;
      remainder <= '0;
      partial <= '0;
      partial3 <= 42'd1;
    end else if (busy) begin
      pending <= {pending[75:0], 4'b0};
      remainder <= next_remainder;
      partial <= next_partial;
      partial3 <= next_partial3;
    end
  end

  always_ff @(posedge clk) begin
    if (last) begin
      root <= next_partial;
    end
  end

endmodule
