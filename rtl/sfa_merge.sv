// Result merge that grants one tile packet at a time onto the east port.
module sfa_merge (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [15:0]           score_min,

  // Tile result buses
  input  logic [7:0]            tile_px_valid,
  input  logic [7:0][127:0]     tile_px_data,
  input  logic [7:0]            tile_rec_valid,
  input  logic [7:0][51:0]      tile_rec_data,
  output logic [7:0]            tile_px_ready,

  // East port registers
  output logic                  px_valid,
  output logic [127:0]          px_data,
  output logic                  rec_valid,
  output logic [63:0]           rec_data,

  // Status
  output logic [31:0]           done_count,
  output logic [15:0]           last_id,
  output logic                  busy
);

  // MARGIN REGISTERS

  logic [7:0]        px_valid_margin;
  logic [7:0][127:0] px_data_margin;
  logic [7:0]        rec_valid_margin;
  logic [7:0][51:0]  rec_data_margin;
  logic [7:0]        grant_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_valid_margin <= 8'd0;
      rec_valid_margin <= 8'd0;
      tile_px_ready <= 8'd0;
    end else begin
      px_valid_margin <= tile_px_valid;
      rec_valid_margin <= tile_rec_valid;
      tile_px_ready <= grant_pulse;
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_margin
    logic         margin_clk;
    logic [127:0] px_data_hold;
    logic [51:0]  rec_data_hold;

    sfa_clock_gate u_margin_gate (
      .clk         (clk),
      .enable      (tile_px_valid[t] || tile_rec_valid[t] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (margin_clk)
    );

    always_ff @(posedge margin_clk) begin
      px_data_hold <= tile_px_data[t];
      rec_data_hold <= tile_rec_data[t];
    end

    assign px_data_margin[t] = px_data_hold;
    assign rec_data_margin[t] = rec_data_hold;
  end

  // ARBITRATION

  logic       packet_open;
  logic [7:0] select;
  logic [2:0] select_tile;
  logic [2:0] last_grant;
  logic       pick_valid;
  logic [2:0] pick;
  logic       record_step;
  logic       record_ready;
  logic       beat_taken;
  logic       last_beat;
  logic [7:0] beat;

  sfa_round_robin u_pick (
    .request     (rec_valid_margin),
    .last        (last_grant),
    .grant_valid (pick_valid),
    .grant       (pick)
  );

  // A packet stays open until its 256th beat has passed the merge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      select <= 8'd0;
      select_tile <= 3'd0;
      last_grant <= 3'd7;
      grant_pulse <= 8'd0;
      record_step <= 1'b0;
    end else begin
      grant_pulse <= 8'd0;
      record_step <= 1'b0;
      if (!packet_open && pick_valid) begin
        packet_open <= 1'b1;
        last_grant <= pick;
        select_tile <= pick;
        for (int t = 0; t < 8; t++) begin
          select[t] <= (pick == 3'(t));
          grant_pulse[t] <= (pick == 3'(t));
        end
        record_step <= 1'b1;
      end else if (beat_taken && last_beat) begin
        packet_open <= 1'b0;
      end
    end
  end

  // RECORD

  logic [51:0] record_pick;
  logic [51:0] record_pick_next;
  logic [63:0] record;
  logic        low_score;

  always_comb begin
    record_pick_next = 52'd0;
    for (int t = 0; t < 8; t++) begin
      if (select[t]) begin
        record_pick_next = record_pick_next | rec_data_margin[t];
      end
    end
  end

  // Picked one cycle after the grant, completed one cycle later
  always_ff @(posedge clk) begin
    if (record_step) begin
      record_pick <= record_pick_next;
    end
    if (record_ready) begin
      record <= {record_pick[51:36], done_count[7:0], select_tile, low_score, record_pick[35:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_ready <= 1'b0;
    end else begin
      record_ready <= record_step;
    end
  end

  assign low_score = $signed(record_pick[31:16]) < $signed(score_min);

  // MERGE REGISTER

  logic         merge_valid;
  logic         merge_first;
  logic [127:0] merge_data;
  logic [127:0] merge_data_next;
  logic         merge_clk;

  assign beat_taken = packet_open && |(select & px_valid_margin);
  assign last_beat = (beat == 8'd255);

  always_comb begin
    merge_data_next = 128'd0;
    for (int t = 0; t < 8; t++) begin
      if (select[t]) begin
        merge_data_next = merge_data_next | px_data_margin[t];
      end
    end
  end

  sfa_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (beat_taken || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= merge_data_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_first <= 1'b0;
      beat <= 8'd0;
    end else begin
      merge_valid <= beat_taken;
      merge_first <= beat_taken && (beat == 8'd0);
      if (beat_taken) begin
        beat <= beat + 8'd1;
      end
    end
  end

  // EAST PORT REGISTERS

  logic east_px_clk;
  logic east_rec_clk;

  sfa_clock_gate u_east_px_gate (
    .clk         (clk),
    .enable      (merge_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (east_px_clk)
  );

  sfa_clock_gate u_east_rec_gate (
    .clk         (clk),
    .enable      (merge_first || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (east_rec_clk)
  );

  always_ff @(posedge east_px_clk) begin
    px_data <= merge_data;
  end

  always_ff @(posedge east_rec_clk) begin
    rec_data <= record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      rec_valid <= 1'b0;
      done_count <= 32'd0;
      last_id <= 16'd0;
    end else begin
      px_valid <= merge_valid;
      rec_valid <= merge_first;
      if (merge_first) begin
        done_count <= done_count + 32'd1;
        last_id <= record[63:48];
      end
    end
  end

  assign busy = packet_open || merge_valid || px_valid;

endmodule
