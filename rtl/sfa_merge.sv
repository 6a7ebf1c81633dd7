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

  // ARBITRATION

  logic [7:0] rec_request;
  logic       packet_open;
  logic [7:0] select;
  logic [2:0] select_tile;
  logic [2:0] last_grant;
  logic       pick_valid;
  logic [2:0] pick;
  logic       new_packet;
  logic       beat_taken;
  logic       last_beat;
  logic [7:0] beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_request <= 8'd0;
    end else begin
      rec_request <= tile_rec_valid;
    end
  end

  sfa_round_robin u_pick (
    .request     (rec_request),
    .last        (last_grant),
    .grant_valid (pick_valid),
    .grant       (pick)
  );

  assign new_packet = !packet_open && pick_valid;

  // A packet stays open until its 256th beat has passed the merge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      select <= 8'd0;
      select_tile <= 3'd0;
      last_grant <= 3'd7;
    end else begin
      if (new_packet) begin
        packet_open <= 1'b1;
        last_grant <= pick;
        select_tile <= pick;
        for (int t = 0; t < 8; t++) begin
          select[t] <= (pick == 3'(t));
        end
      end else if (beat_taken && last_beat) begin
        packet_open <= 1'b0;
        select <= 8'd0;
      end
    end
  end

  // MARGIN REGISTERS

  // Each tile applies its own grant at its margin register, so the margins of the
  // other tiles hold zero and the merge register is a plain OR of all eight. The
  // grant copy follows select one cycle later, which gives the arbiter's result a
  // whole cycle to cross the die. select is clear in every pick cycle, so the grant
  // copy is low in the cycle after a pick and its rising edge makes the px_ready pulse.
  logic [7:0]        px_valid_margin;
  logic [7:0][127:0] px_data_margin;
  logic [7:0][51:0]  rec_data_margin;

  for (genvar t = 0; t < 8; t++) begin : g_margin
    logic         grant;
    logic         px_load;
    logic         px_loaded;
    logic         rec_load;
    logic         rec_held;
    logic         rec_clear;
    logic         px_clk;
    logic         rec_clk;
    logic [127:0] px_data_hold;
    logic [51:0]  rec_data_hold;

    // Load nothing in reset, so a packet cut by the reset leaves the east port as soon as before
    assign px_load = grant && tile_px_valid[t] && rst_n;
    assign rec_load = grant && tile_rec_valid[t];
    assign rec_clear = rec_held && !grant;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant <= 1'b0;
        tile_px_ready[t] <= 1'b0;
        px_loaded <= 1'b0;
        rec_held <= 1'b0;
      end else begin
        grant <= select[t];
        tile_px_ready[t] <= select[t] && !grant;
        px_loaded <= px_load;
        rec_held <= rec_load || (rec_held && grant);
      end
    end

    // Beat register, cleared in the cycle after the last beat
    sfa_clock_gate u_px_gate (
      .clk         (clk),
      .enable      (px_load || px_loaded || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (px_clk)
    );

    always_ff @(posedge px_clk) begin
      px_data_hold <= tile_px_data[t] & {128{px_load}};
    end

    // Record register, held until the grant moves on
    sfa_clock_gate u_rec_gate (
      .clk         (clk),
      .enable      (rec_load || rec_clear || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (rec_clk)
    );

    always_ff @(posedge rec_clk) begin
      rec_data_hold <= tile_rec_data[t] & {52{grant}};
    end

    assign px_valid_margin[t] = px_loaded;
    assign px_data_margin[t] = px_data_hold;
    assign rec_data_margin[t] = rec_data_hold;
  end

  // RECORD

  logic [2:0]  record_delay;
  logic        record_ready;
  logic [51:0] record_north;
  logic [51:0] record_south;
  logic [51:0] record_pick;
  logic [63:0] record;
  logic [15:0] record_score_min;
  logic        low_score;

  always_comb begin
    record_north = 52'd0;
    record_south = 52'd0;
    for (int t = 0; t < 4; t++) begin
      record_north = record_north | rec_data_margin[t];
      record_south = record_south | rec_data_margin[t + 4];
    end
  end

  // The granted margin holds the record from the third cycle after the pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_delay <= 3'd0;
      record_ready <= 1'b0;
    end else begin
      record_delay <= {record_delay[1:0], new_packet};
      record_ready <= record_delay[2];
    end
  end

  // The low-score flag compares with SCORE_MIN as it stood during the px_ready pulse
  always_ff @(posedge clk) begin
    if (record_delay[1]) begin
      record_score_min <= score_min;
    end
    if (record_delay[2]) begin
      record_pick <= record_north | record_south;
    end
    if (record_ready) begin
      record <= {record_pick[51:36], done_count[7:0], select_tile, low_score, record_pick[35:0]};
    end
  end

  assign low_score = $signed(record_pick[31:16]) < $signed(record_score_min);

  // MERGE REGISTER

  logic         merge_valid;
  logic         merge_first;
  logic [127:0] merge_north;
  logic [127:0] merge_south;
  logic [127:0] merge_data;
  logic         merge_clk;

  // North row is tiles 0 to 3, south row 4 to 7, joined at the east edge
  always_comb begin
    merge_north = 128'd0;
    merge_south = 128'd0;
    for (int t = 0; t < 4; t++) begin
      merge_north = merge_north | px_data_margin[t];
      merge_south = merge_south | px_data_margin[t + 4];
    end
  end

  assign beat_taken = |px_valid_margin;
  assign last_beat = (beat == 8'd255);

  sfa_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (beat_taken || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= merge_north | merge_south;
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
