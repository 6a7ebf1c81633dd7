// Subfield stream controller writing two SRAM words per beat.
module sfa_feeder_sf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,      // sf_valid from the port register
  input  logic [255:0] beat_data,       // held by the gated port register until the next ready
  output logic         ready,           // port flop of sf_ready
  input  logic         head_valid,
  input  logic [2:0]   head_tile,
  output logic         pop,
  input  logic [7:0]   sf_free,         // registered tile outputs
  output logic         first_beat,      // subfield ID of head_tile is in the port register
  output logic         write_valid,
  output logic [2:0]   write_tile,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         done_valid,
  output logic [2:0]   done_tile,
  output logic         loading          // head_tile has part of its subfield; the high word
                                        // of the last beat is done_tile's
);

  logic       ready_seen;               // ready during the cycle the port register sampled
  logic       accept;
  logic [6:0] beat;
  logic       last_beat;
  logic       high_half;
  logic       high_last;
  logic [2:0] high_tile;
  logic [6:0] high_beat;
  logic       ready_next;

  assign accept = beat_valid && ready_seen;
  assign last_beat = (beat == 7'd127);
  assign pop = accept && last_beat;
  assign first_beat = accept && (beat == 7'd0);

  // Low word on the beat, high word in the next cycle
  assign write_valid = accept || high_half;
  assign write_tile = high_half ? high_tile : head_tile;
  assign write_address = high_half ? {high_beat, 1'b1} : {beat, 1'b0};
  assign write_data = high_half ? beat_data[255:128] : beat_data[127:0];

  assign done_valid = high_half && high_last;
  assign done_tile = high_tile;
  assign loading = (beat != 7'd0);

  // Ready at most every other cycle, never past the last beat
  assign ready_next = head_valid && sf_free[head_tile] && !ready && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      ready_seen <= 1'b0;
      beat <= 7'd0;
      high_half <= 1'b0;
    end else begin
      ready <= ready_next;
      ready_seen <= ready;
      high_half <= accept;
      if (accept) begin
        beat <= beat + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      high_tile <= head_tile;
      high_beat <= beat;
      high_last <= last_beat;
    end
  end

endmodule
