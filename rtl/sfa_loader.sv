// Loader: subfield pixel broadcast in raster order and reference chunks into the register file.
module sfa_loader #(
  parameter int LANES = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  // subfield SRAM
  output logic                  sf_read,
  output logic [7:0]            sf_address,
  input  logic [127:0]          sf_word,        // tile input register of sfm_rdata
  // reference SRAM
  output logic                  ref_read,
  output logic [7:0]            ref_beat,
  input  logic [255:0]          ref_data,       // rfm_rdata port
  output logic                  ref_done,
  // register file
  output logic [1:0]            write_valid,
  output logic [1:0][2:0]       write_slot,
  output logic [1:0][31:0]      write_data,
  // holding bank
  input  logic                  hold_empty,
  // lanes, issue stage
  output logic [4:0]            pixel_x,
  output logic                  row_half,
  output logic [LANES-1:0][3:0] lane_dxp4,
  output logic [LANES-1:0]      lane_row_b,
  output logic [LANES-1:0]      lane_active,
  // lanes, read stage
  output logic [LANES-1:0]      lane_valid,
  output logic                  first,
  output logic                  last,
  output logic                  group0_valid,
  output logic [7:0]            pixel
);

  // ISSUE STATE
  logic                  running_q;
  logic [3:0]            group_q;
  logic [5:0]            y_q;
  logic [5:0]            x_q;
  logic                  row_half_q;
  logic                  two_rows_q;
  logic                  last_group_q;
  logic [LANES-1:0][3:0] dxp4_q;
  logic [LANES-1:0]      row_b_q;
  logic [LANES-1:0]      active_q;

  // SUBFIELD WORDS
  logic                  sf_reading_q;
  logic [3:0]            sf_group_q;
  logic [7:0]            sf_word_q;
  logic                  sf_pending_1_q;
  logic                  sf_pending_2_q;
  logic                  sf_held_q;      // sf_word holds a word not yet taken
  logic [15:0][7:0]      word_q;
  logic                  word_valid_q;
  logic                  word_clk;

  // REFERENCE READS
  logic [1:0]            ref_request;
  logic [1:0][7:0]       ref_request_beat;
  logic [1:0]            ref_grant;
  logic [1:0]            ref_return_1_q;
  logic [1:0]            ref_return_2_q;
  logic                  ref_priority_q;
  logic [1:0]            fill_ahead;
  logic [1:0]            fill_current;
  logic [1:0][4:0]       fill_count;
  logic [1:0]            fill_finished;

  // TABLE OF THE NEXT GROUP
  logic [3:0]            table_group;
  logic [3:0]            group_total;
  logic                  next_start_half;
  logic                  next_two_rows;
  logic                  next_last;
  logic [LANES-1:0][3:0] next_dxp4;
  logic [LANES-1:0]      next_row_b;
  logic [LANES-1:0]      next_active;

  logic [1:0]            half_used;
  logic [4:0]            chunks_needed;
  logic [1:0]            half_ready;
  logic                  row_end;
  logic                  group_end;
  logic                  issue_go;
  logic                  word_done;
  logic                  load_word;

  assign table_group = start ? 4'd0 : group_q + 4'd1;

  sfa_group_table #(
    .LANES(LANES)
  ) u_table (
    .group       (table_group),
    .group_total (group_total),
    .first_offset(),
    .size        (),
    .first_row   (),
    .start_half  (next_start_half),
    .two_rows    (next_two_rows),
    .last        (next_last),
    .lane_dxp4   (next_dxp4),
    .lane_row_b  (next_row_b),
    .lane_active (next_active)
  );

  // ISSUE CONDITION
  // A pixel issues when its word is loaded and every half it reads holds chunks 0 to
  // (x + 8) >> 2 of its row, which covers dx = +4.
  assign half_used[0] = !row_half_q || two_rows_q;
  assign half_used[1] = row_half_q || two_rows_q;
  assign chunks_needed = 5'(x_q[5:2]) + 5'd3;

  for (genvar h = 0; h < 2; h++) begin : g_ready
    assign half_ready[h] = !half_used[h] || fill_ahead[h] || (fill_current[h] && fill_count[h] >= chunks_needed);
  end

  assign row_end = x_q == 6'd63;
  assign group_end = row_end && y_q == 6'd63;
  assign issue_go = running_q && word_valid_q && (&half_ready) && (!group_end || hold_empty);

  // ISSUE POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      group_q <= 4'd0;
      y_q <= 6'd0;
      x_q <= 6'd0;
      row_half_q <= 1'b0;
      two_rows_q <= 1'b0;
      last_group_q <= 1'b0;
      dxp4_q <= '0;
      row_b_q <= '0;
      active_q <= '0;
    end else if (start) begin
      running_q <= 1'b1;
      group_q <= 4'd0;
      y_q <= 6'd0;
      x_q <= 6'd0;
      row_half_q <= next_start_half;
      two_rows_q <= next_two_rows;
      last_group_q <= next_last;
      dxp4_q <= next_dxp4;
      row_b_q <= next_row_b;
      active_q <= next_active;
    end else if (issue_go) begin
      x_q <= x_q + 6'd1;
      if (row_end) begin
        y_q <= y_q + 6'd1;
        row_half_q <= !row_half_q;
      end
      if (group_end && last_group_q) begin
        running_q <= 1'b0;
        active_q <= '0;
      end else if (group_end) begin
        group_q <= table_group;
        row_half_q <= next_start_half;
        two_rows_q <= next_two_rows;
        last_group_q <= next_last;
        dxp4_q <= next_dxp4;
        row_b_q <= next_row_b;
        active_q <= next_active;
      end
    end
  end

  assign pixel_x = x_q[4:0];
  assign row_half = row_half_q;
  assign lane_dxp4 = dxp4_q;
  assign lane_row_b = row_b_q;
  assign lane_active = active_q;

  // READ STAGE FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      first <= 1'b0;
      last <= 1'b0;
      group0_valid <= 1'b0;
    end else begin
      lane_valid <= issue_go ? active_q : '0;
      first <= issue_go && x_q == 6'd0 && y_q == 6'd0;
      last <= issue_go && group_end;
      group0_valid <= issue_go && group_q == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    pixel <= word_q[x_q[3:0]];
  end

  // SUBFIELD READS
  // One read is in flight at a time. Its word waits in the input register until the
  // pixel word register is free.
  assign sf_read = sf_reading_q && !sf_pending_1_q && !sf_pending_2_q && !sf_held_q;
  assign sf_address = sf_word_q;
  assign word_done = issue_go && x_q[3:0] == 4'd15;
  assign load_word = sf_held_q && (!word_valid_q || word_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sf_reading_q <= 1'b0;
      sf_group_q <= 4'd0;
      sf_word_q <= 8'd0;
      sf_pending_1_q <= 1'b0;
      sf_pending_2_q <= 1'b0;
      sf_held_q <= 1'b0;
      word_valid_q <= 1'b0;
    end else if (start) begin
      sf_reading_q <= 1'b1;
      sf_group_q <= 4'd0;
      sf_word_q <= 8'd0;
      sf_held_q <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      sf_pending_1_q <= sf_read;
      sf_pending_2_q <= sf_pending_1_q;
      if (sf_read) begin
        sf_word_q <= sf_word_q + 8'd1;
        if (sf_word_q == 8'd255) begin
          sf_group_q <= sf_group_q + 4'd1;
          if (sf_group_q == group_total - 4'd1) begin
            sf_reading_q <= 1'b0;
          end
        end
      end

      if (sf_pending_2_q) begin
        sf_held_q <= 1'b1;
      end else if (load_word) begin
        sf_held_q <= 1'b0;
      end

      if (load_word) begin
        word_valid_q <= 1'b1;
      end else if (word_done) begin
        word_valid_q <= 1'b0;
      end
    end
  end

  sfa_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (load_word || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= sf_word;
  end

  // REFERENCE FILL
  for (genvar h = 0; h < 2; h++) begin : g_fill
    sfa_ref_fill #(
      .LANES(LANES),
      .HALF (h[0])
    ) u_fill (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .start       (start),
      .issue_column(x_q[5:2]),
      .row_step    (issue_go && row_end),
      .read_request(ref_request[h]),
      .read_beat   (ref_request_beat[h]),
      .read_grant  (ref_grant[h]),
      .read_return (ref_return_2_q[h]),
      .read_data   (ref_data),
      .write_valid (write_valid[h]),
      .write_slot  (write_slot[h]),
      .write_data  (write_data[h]),
      .row_ahead   (fill_ahead[h]),
      .row_current (fill_current[h]),
      .chunk_count (fill_count[h]),
      .finished    (fill_finished[h])
    );
  end

  // REFERENCE READ ARBITER
  // Round robin between the halves. Data returns two cycles after the grant leaves the tile.
  assign ref_grant[0] = ref_request[0] && (!ref_request[1] || !ref_priority_q);
  assign ref_grant[1] = ref_request[1] && !ref_grant[0];
  assign ref_read = |ref_grant;
  assign ref_beat = ref_grant[1] ? ref_request_beat[1] : ref_request_beat[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_priority_q <= 1'b0;
      ref_return_1_q <= 2'b00;
      ref_return_2_q <= 2'b00;
    end else begin
      if (ref_read) begin
        ref_priority_q <= ref_grant[0];
      end
      ref_return_1_q <= ref_grant;
      ref_return_2_q <= ref_return_1_q;
    end
  end

  assign ref_done = (&fill_finished) && !(|ref_return_1_q) && !(|ref_return_2_q);

endmodule
