// Reference stream controller writing one SRAM word per beat.
module sfa_feeder_ref (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,      // ref_valid from the port register
  input  logic [255:0] beat_data,
  output logic         ready,           // port flop of ref_ready
  input  logic         head_valid,
  input  logic [2:0]   head_tile,
  output logic         pop,
  input  logic [7:0]   ref_free,        // registered tile outputs
  output logic         write_valid,
  output logic [2:0]   write_tile,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,
  output logic         done_valid,
  output logic [2:0]   done_tile,
  output logic         loading          // head_tile has part of its window; the cycle after
                                        // the last beat is done_tile's
);

  localparam logic [7:0] LAST_BEAT = 8'd161;

  logic       ready_seen;
  logic       accept;
  logic [7:0] beat;
  logic       last_beat;
  logic       room;
  logic       last_pending;
  logic [2:0] last_tile;
  logic       ready_next;

  assign accept = beat_valid && ready_seen;
  assign last_beat = (beat == LAST_BEAT);
  assign pop = accept && last_beat;

  assign write_valid = accept;
  assign write_tile = head_tile;
  assign write_address = beat;
  assign write_data = beat_data;

  // Done one cycle after the last write to match the subfield stream
  assign done_valid = last_pending;
  assign done_tile = last_tile;
  assign loading = (beat != 8'd0);

  // Room for one more beat counting the one that may arrive now
  always_comb begin
    case ({accept, ready})
      2'b00:   room = 1'b1;
      2'b11:   room = (beat < 8'd160);
      default: room = (beat < LAST_BEAT);
    endcase
  end

  assign ready_next = head_valid && ref_free[head_tile] && room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      ready_seen <= 1'b0;
      beat <= 8'd0;
      last_pending <= 1'b0;
    end else begin
      ready <= ready_next;
      ready_seen <= ready;
      last_pending <= pop;
      if (pop) begin
        beat <= 8'd0;
      end else if (accept) begin
        beat <= beat + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      last_tile <= head_tile;
    end
  end

endmodule
