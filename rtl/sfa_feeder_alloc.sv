// Tile allocator of the feeder with one allocated bit per tile.
module sfa_feeder_alloc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [7:0] mask,
  input  logic [7:0] job_free,     // registered tile outputs
  input  logic [7:0] job_sent,     // pulse when job_valid leaves for a tile
  output logic       alloc_valid,
  output logic [2:0] alloc_tile,
  output logic [7:0] started      // job_valid sent, tile has not taken it yet
);

  logic [7:0] eligible;
  logic [7:0] allocated;
  logic [2:0] last;
  logic       pick_valid;
  logic [2:0] pick;

  // Pick among free tiles
  assign eligible = {8{enable}} & mask & job_free & ~allocated;

  sfa_round_robin u_pick (
    .request     (eligible),
    .last        (last),
    .grant_valid (pick_valid),
    .grant       (pick)
  );

  assign alloc_valid = pick_valid;
  assign alloc_tile = pick;

  // Allocated until the tile drops job_free after its job_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= 8'd0;
      started <= 8'd0;
      last <= 3'd7;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (pick_valid && pick == 3'(t)) begin
          allocated[t] <= 1'b1;
        end else if (started[t] && !job_free[t]) begin
          allocated[t] <= 1'b0;
        end
        if (job_sent[t]) begin
          started[t] <= 1'b1;
        end else if (started[t] && !job_free[t]) begin
          started[t] <= 1'b0;
        end
      end
      if (pick_valid) begin
        last <= pick;
      end
    end
  end

endmodule
