// Bilinear resampler that reads the subfield row by row and emits one 16-pixel beat per cycle.
module sfa_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [7:0]   dx16,
  input  logic [7:0]   dy16,
  output logic         sf_rd,
  output logic [7:0]   sf_addr,
  input  logic [127:0] sf_rdata,
  output logic         px_valid,
  output logic [127:0] px_data,
  output logic         done
);

  localparam int READS = 260;      // preload row and 64 output rows of four words
  localparam int FIRST_BEAT = 8;   // step of the first slice that is an output beat
  localparam int LAST_SLICE = READS + 3;

  logic gated_clk;
  logic running;
  logic slice_beat;
  logic blend_busy;

  // CLOCK GATE
  sfa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || running || slice_beat || blend_busy || px_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // JOB SETTINGS
  // With p = 16x - dx16, the source column is x + shift_x and the weight fx is the same
  // for every pixel, and likewise in y, so both are fixed for the whole job.
  logic [7:0] offset_x;
  logic [7:0] offset_y;
  logic [3:0] weight_x;
  logic [3:0] weight_y;
  logic [3:0] slice_shift;         // slice starts at pixel 11 + slice_shift of the window
  logic signed [3:0] start_shift_y;

  assign offset_x = -dx16;
  assign offset_y = -dy16;
  assign start_shift_y = signed'(offset_y[7:4]);

  always_ff @(posedge gated_clk) begin
    if (start) begin
      weight_x <= offset_x[3:0];
      weight_y <= offset_y[3:0];
      slice_shift <= offset_x[7:4] + 4'd5;
    end
  end

  // READ SEQUENCE
  // The source row counts from shift_y and is clamped into the subfield. The clamped
  // row is read again for every output row that needs it.
  logic [8:0]        step;
  logic [1:0]        read_word;
  logic signed [7:0] read_row;
  logic signed [7:0] next_row;
  logic [5:0]        clamped_row;

  function automatic logic [5:0] clamp_row(input logic signed [7:0] row);
    if (row < 0) begin
      return 6'd0;
    end else if (row > 63) begin
      return 6'd63;
    end else begin
      return row[5:0];
    end
  endfunction

  assign next_row = start ? 8'(start_shift_y) : read_row + 8'sd1;
  assign clamped_row = clamp_row(next_row);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      sf_rd <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= running && step == 9'(READS - 1);
      if (start) begin
        running <= 1'b1;
        sf_rd <= 1'b1;
        step <= '0;
      end else if (running) begin
        step <= step + 9'd1;
        if (step == 9'(READS - 1)) begin
          sf_rd <= 1'b0;
        end
        if (step == 9'(LAST_SLICE)) begin
          running <= 1'b0;
        end
      end
    end
  end

  // The address is reset so that the tile's read port never shows an unknown value.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sf_addr <= '0;
      read_word <= '0;
    end else if (start || (running && read_word == 2'd3)) begin
      read_row <= next_row;
      sf_addr <= {clamped_row, 2'd0};
      read_word <= 2'd0;
    end else if (running) begin
      read_word <= read_word + 2'd1;
      sf_addr[1:0] <= read_word + 2'd1;
    end
  end

  // ROW BUFFER
  // Read s is in sf_rdata during step s + 3. At step k the window is words k - 5, k - 4
  // and k - 3 of the read stream, centred on word k mod 4 of a source row, and the slice
  // of that word goes to the newest slice register. The slice four steps older is the
  // same word of the previous source row.
  logic [127:0] newer_word;
  logic [39:0]  older_tail;        // pixels 11 to 15 of the older word, the only ones a slice uses
  logic [135:0] slices [5];
  logic [1:0]   centre_word;
  logic [39:0]  left_tail;
  logic [127:0] right_words;
  logic [295:0] window;            // pixels 11 to 47 of the three words
  logic [135:0] slice;

  assign centre_word = step[1:0];
  assign left_tail = (centre_word == 2'd0) ? {5{newer_word[7:0]}} : older_tail;
  assign right_words = (centre_word == 2'd3) ? {16{newer_word[127:120]}} : sf_rdata;
  assign window = {right_words, newer_word, left_tail};

  assign slice = 136'(window >> {slice_shift, 3'b0});

  always_ff @(posedge gated_clk) begin
    if (running) begin
      newer_word <= sf_rdata;
      older_tail <= newer_word[127:88];
      slices[0] <= slice;
      for (int k = 1; k < 5; k++) begin
        slices[k] <= slices[k-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slice_beat <= 1'b0;
    end else begin
      slice_beat <= running && step >= 9'(FIRST_BEAT) && step <= 9'(LAST_SLICE);
    end
  end

  // INTERPOLATION
  sfa_gather_blend u_blend (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .in_valid      (slice_beat),
    .top           (slices[4]),
    .bottom        (slices[0]),
    .weight_x      (weight_x),
    .weight_y      (weight_y),
    .busy          (blend_busy),
    .out_valid     (px_valid),
    .out_pixels    (px_data)
  );

endmodule
