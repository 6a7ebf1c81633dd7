// Queue of allocated tile numbers for one input stream.
module sfa_feeder_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [2:0] push_tile,
  input  logic       pop,
  output logic       head_valid,
  output logic [2:0] head_tile
);

  logic [2:0] entry [8];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;

  // Each tile holds at most one entry, so eight entries never overflow
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  assign head_valid = (count != 4'd0);
  assign head_tile = entry[read_pointer];

endmodule
