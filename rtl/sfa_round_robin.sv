// Round-robin pick among eight requesters, starting after the last grant.
module sfa_round_robin (
  input  logic [7:0] request,
  input  logic [2:0] last,
  output logic       grant_valid,
  output logic [2:0] grant
);

  logic [7:0] above_last;
  logic [7:0] request_above;
  logic [2:0] first_above;
  logic [2:0] first_any;

  // Requesters numbered above the last grant
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      above_last[i] = (3'(i) > last);
    end
  end

  assign request_above = request & above_last;

  // Lowest set bit, searched from the top down
  always_comb begin
    first_above = 3'd0;
    first_any = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (request_above[i]) begin
        first_above = 3'(i);
      end
      if (request[i]) begin
        first_any = 3'(i);
      end
    end
  end

  assign grant_valid = |request;
  assign grant = (|request_above) ? first_above : first_any;

endmodule
