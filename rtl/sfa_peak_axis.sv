// Parabola vertex along one axis in sixteenths, rounded half away from zero.
module sfa_peak_axis (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic signed [15:0] previous,
  input  logic signed [15:0] centre,
  input  logic signed [15:0] next,
  output logic              done,       // fraction valid from this cycle
  output logic signed [4:0] fraction    // -8 to 8
);

  // The fraction is 8 (previous - next) / d with d = previous - 2 centre + next. Because
  // the centre is the largest of the three, |8 (previous - next)| <= 8 |d|, so the
  // rounded quotient floor((16 |previous - next| + |d|) / (2 |d|)) fits in four bits.
  localparam int STEP_ABS = 1;
  localparam int STEP_SCALE = 2;
  localparam int STEP_DIVIDE = 3;
  localparam int STEP_SIGN = 7;

  logic [2:0]  step;
  logic        running;
  logic [21:0] numerator;     // d, then |d|, then 16 |n| + |d|, then the remainder
  logic [19:0] denominator;   // n, then |n|, then 2 |d|
  logic        negative;
  logic        zero;
  logic [3:0]  quotient;

  // DIVIDE STEP
  logic [1:0]  shift;
  logic [22:0] trial;
  logic [3:0]  clamped;

  assign shift = 2'(STEP_DIVIDE + 3 - int'(step));
  assign trial = {1'b0, numerator} - ({3'b0, denominator} << shift);
  assign clamped = (quotient > 4'd8) ? 4'd8 : quotient;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step <= 3'd1;
      end else if (running) begin
        step <= step + 3'd1;
        if (int'(step) == STEP_SIGN) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      numerator <= 22'(previous) + 22'(next) - 22'(centre) - 22'(centre);
      denominator <= 20'(previous) - 20'(next);
    end else if (running) begin
      case (int'(step))
        STEP_ABS: begin
          negative <= numerator[21] ^ denominator[19];
          zero <= numerator == '0;
          numerator <= numerator[21] ? -numerator : numerator;
          denominator <= denominator[19] ? -denominator : denominator;
        end
        STEP_SCALE: begin
          numerator <= {denominator[17:0], 4'b0} + numerator;
          denominator <= {numerator[18:0], 1'b0};
        end
        STEP_SIGN: begin
          if (zero) begin
            fraction <= '0;
          end else if (negative) begin
            fraction <= -5'(clamped);
          end else begin
            fraction <= 5'(clamped);
          end
        end
        default: begin
          if (!trial[22]) begin
            numerator <= trial[21:0];
          end
          quotient <= {quotient[2:0], !trial[22]};
        end
      endcase
    end
  end

endmodule
