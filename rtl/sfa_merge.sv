// Result merge that grants one tile packet at a time onto the east port.
module sfa_merge (
  input  logic                  clk,
  input  logic                  rst_n,            // east edge copy of the core reset
  input  logic                  port_rst_n,       // core reset, clears the port valid flops
  input  logic [7:0]            slice_rst_n,      // reset copy of each tile slice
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
  // A relay register after each margin splits the way to the east edge in two.
  logic [7:0]        px_valid_relay;
  logic [7:0][127:0] px_data_relay;
  logic [7:0][51:0]  rec_data_relay;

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
    logic         rec_relayed;
    logic         px_relay_clk;
    logic         rec_relay_clk;
    logic [127:0] px_relay_data;
    logic [51:0]  rec_relay_data;

    assign px_load = grant && tile_px_valid[t];
    assign rec_load = grant && tile_rec_valid[t];
    assign rec_clear = rec_held && !grant;

    always_ff @(posedge clk) begin
      if (!slice_rst_n[t]) begin
        grant <= 1'b0;
        tile_px_ready[t] <= 1'b0;
        px_loaded <= 1'b0;
        rec_held <= 1'b0;
        px_valid_relay[t] <= 1'b0;
        rec_relayed <= 1'b0;
      end else begin
        grant <= select[t];
        tile_px_ready[t] <= select[t] && !grant;
        px_loaded <= px_load;
        rec_held <= rec_load || (rec_held && grant);
        px_valid_relay[t] <= px_loaded;
        rec_relayed <= rec_held;
      end
    end

    // Beat register, cleared in the cycle after the last beat
    sfa_clock_gate u_px_gate (
      .clk         (clk),
      .enable      (px_load || px_loaded || !slice_rst_n[t]),
      .test_enable (scan_en),
      .gated_clk   (px_clk)
    );

    always_ff @(posedge px_clk) begin
      px_data_hold <= tile_px_data[t] & {128{px_load}};
    end

    // Record register, held until the grant moves on
    sfa_clock_gate u_rec_gate (
      .clk         (clk),
      .enable      (rec_load || rec_clear || !slice_rst_n[t]),
      .test_enable (scan_en),
      .gated_clk   (rec_clk)
    );

    always_ff @(posedge rec_clk) begin
      rec_data_hold <= tile_rec_data[t] & {52{grant}};
    end

    // Relays follow the margin one cycle later and take its zero after the packet
    sfa_clock_gate u_px_relay_gate (
      .clk         (clk),
      .enable      (px_loaded || px_valid_relay[t] || !slice_rst_n[t]),
      .test_enable (scan_en),
      .gated_clk   (px_relay_clk)
    );

    always_ff @(posedge px_relay_clk) begin
      px_relay_data <= px_data_hold;
    end

    sfa_clock_gate u_rec_relay_gate (
      .clk         (clk),
      .enable      (rec_held || rec_relayed || !slice_rst_n[t]),
      .test_enable (scan_en),
      .gated_clk   (rec_relay_clk)
    );

    always_ff @(posedge rec_relay_clk) begin
      rec_relay_data <= rec_data_hold;
    end

    assign px_data_relay[t] = px_relay_data;
    assign rec_data_relay[t] = rec_relay_data;
  end

  // RECORD

  logic [3:0]  record_delay;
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
      record_north = record_north | rec_data_relay[t];
      record_south = record_south | rec_data_relay[t + 4];
    end
  end

  // The granted relay holds the record from the fourth cycle after the pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_delay <= 4'd0;
      record_ready <= 1'b0;
    end else begin
      record_delay <= {record_delay[2:0], new_packet};
      record_ready <= record_delay[3];
    end
  end

  // The low-score flag compares with SCORE_MIN as it stood during the px_ready pulse
  always_ff @(posedge clk) begin
    if (record_delay[1]) begin
      record_score_min <= score_min;
    end
    if (record_delay[3]) begin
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
      merge_north = merge_north | px_data_relay[t];
      merge_south = merge_south | px_data_relay[t + 4];
    end
  end

  assign beat_taken = |px_valid_relay;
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

  // The port valid flops take the core reset itself, so they clear at the third edge
  // after rst_n falls, ahead of the rest of the merge.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      px_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      px_valid <= merge_valid;
      rec_valid <= merge_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= 32'd0;
      last_id <= 16'd0;
    end else if (merge_first) begin
      done_count <= done_count + 32'd1;
      last_id <= record[63:48];
    end
  end

  assign busy = packet_open || merge_valid || px_valid;

endmodule
