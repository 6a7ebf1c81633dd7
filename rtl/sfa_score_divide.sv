// Restoring divide of magnitude * 2^15 by a divisor no smaller than the magnitude.
module sfa_score_divide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [39:0] magnitude,
  input  logic [39:0] divisor,    // held by the caller until done
  output logic        busy,
  output logic        done,       // quotient valid from this cycle
  output logic [15:0] quotient    // 0 to 32768
);

  logic [40:0] remainder;
  logic [3:0]  count;
  logic        first;

  // STEP
  // The first step compares the magnitude itself, which gives quotient bit 15.
  logic [40:0] shifted;
  logic [41:0] difference;
  logic        bit_set;

  assign shifted = first ? remainder : {remainder[39:0], 1'b0};
  assign difference = {1'b0, shifted} - {2'b0, divisor};
  assign bit_set = !difference[41];

  // CONTROL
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
        if (count == 4'd15) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    first <= start;
    if (start) begin
      remainder <= {1'b0, magnitude};
    end else if (busy) begin
      remainder <= bit_set ? difference[40:0] : shifted;
      quotient <= {quotient[14:0], bit_set};
    end
  end

endmodule
