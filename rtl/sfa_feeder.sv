// Feeder that allocates tiles and loads their SRAM pairs from the west streams.
module sfa_feeder (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            slice_rst_n,      // reset copy of each tile slice
  input  logic                  scan_en,

  // Configuration
  input  logic                  enable,
  input  logic [7:0]            mask,

  // West streams
  input  logic                  sf_valid,
  input  logic [255:0]          sf_data,
  input  logic [15:0]           sf_id,
  output logic                  sf_ready_reg,
  input  logic                  ref_valid,
  input  logic [255:0]          ref_data,
  output logic                  ref_ready_reg,

  // Tile job control
  input  logic [7:0]            tile_job_free,
  input  logic [7:0]            tile_sf_free,
  input  logic [7:0]            tile_ref_free,
  output logic [7:0]            job_valid,
  output logic [3:0][15:0]      job_id,           // per half row

  // SRAM write buses, per half row
  output logic [7:0]            sf_write,
  output logic [3:0][7:0]       sf_address,
  output logic [3:0][127:0]     sf_write_data,
  output logic [7:0]            ref_write,
  output logic [3:0][7:0]       ref_address,
  output logic [3:0][255:0]     ref_write_data,

  // Status
  output logic [7:0]            tile_busy
);

  // PORT REGISTERS

  logic         sf_valid_reg;
  logic [255:0] sf_data_reg;
  logic [15:0]  sf_id_reg;
  logic         ref_valid_reg;
  logic [255:0] ref_data_reg;
  logic         sf_port_clk;
  logic         ref_port_clk;

  always_ff @(posedge clk) begin
    sf_valid_reg <= sf_valid;
    ref_valid_reg <= ref_valid;
  end

  // Data registers load only while ready is high, so a beat stays put for both subfield words
  sfa_clock_gate u_sf_port_gate (
    .clk         (clk),
    .enable      (sf_ready_reg || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sf_port_clk)
  );

  sfa_clock_gate u_ref_port_gate (
    .clk         (clk),
    .enable      (ref_ready_reg || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ref_port_clk)
  );

  always_ff @(posedge sf_port_clk) begin
    sf_data_reg <= sf_data;
    sf_id_reg <= sf_id;
  end

  always_ff @(posedge ref_port_clk) begin
    ref_data_reg <= ref_data;
  end

  // TILE STATUS REGISTERS
  // Each flag takes two registers on its way from the tile: a return stage, which the
  // floorplan places midway for the east halves' tiles, and the feeder's own. All three
  // flags of a tile take the same two cycles. A tile lowers them together, and only when
  // job_valid reaches it, after the feeder has written both of its SRAMs; the feeder
  // allocates the tile again only once it has seen job_free low, and by then it sees
  // sf_free and ref_free low too. A rise seen late only starts a load later.

  logic [7:0] job_free_stage;
  logic [7:0] sf_free_stage;
  logic [7:0] ref_free_stage;
  logic [7:0] job_free_reg;
  logic [7:0] sf_free_reg;
  logic [7:0] ref_free_reg;

  // The return stages take the reset copy of their tile's slice, beside which they stand.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!slice_rst_n[t]) begin
        job_free_stage[t] <= 1'b0;
        sf_free_stage[t] <= 1'b0;
        ref_free_stage[t] <= 1'b0;
      end else begin
        job_free_stage[t] <= tile_job_free[t];
        sf_free_stage[t] <= tile_sf_free[t];
        ref_free_stage[t] <= tile_ref_free[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_free_reg <= 8'd0;
      sf_free_reg <= 8'd0;
      ref_free_reg <= 8'd0;
    end else begin
      job_free_reg <= job_free_stage;
      sf_free_reg <= sf_free_stage;
      ref_free_reg <= ref_free_stage;
    end
  end

  // ALLOCATION

  logic       alloc_valid;
  logic [2:0] alloc_tile;
  logic [7:0] job_started;
  logic [7:0] job_complete;

  sfa_feeder_alloc u_alloc (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .mask        (mask),
    .job_free    (job_free_reg),
    .job_sent    (job_complete),
    .alloc_valid (alloc_valid),
    .alloc_tile  (alloc_tile),
    .started     (job_started)
  );

  logic       sf_head_valid;
  logic [2:0] sf_head_tile;
  logic       sf_pop;
  logic       ref_head_valid;
  logic [2:0] ref_head_tile;
  logic       ref_pop;

  sfa_feeder_queue u_sf_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (alloc_valid),
    .push_tile  (alloc_tile),
    .pop        (sf_pop),
    .head_valid (sf_head_valid),
    .head_tile  (sf_head_tile)
  );

  sfa_feeder_queue u_ref_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (alloc_valid),
    .push_tile  (alloc_tile),
    .pop        (ref_pop),
    .head_valid (ref_head_valid),
    .head_tile  (ref_head_tile)
  );

  // STREAM CONTROLLERS

  logic         sf_first_beat;
  logic         sf_write_valid;
  logic [2:0]   sf_write_tile;
  logic [7:0]   sf_write_address;
  logic [127:0] sf_write_word;
  logic         sf_done_valid;
  logic [2:0]   sf_done_tile;
  logic         sf_loading;

  sfa_feeder_sf u_sf (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (sf_valid_reg),
    .beat_data     (sf_data_reg),
    .ready         (sf_ready_reg),
    .head_valid    (sf_head_valid),
    .head_tile     (sf_head_tile),
    .pop           (sf_pop),
    .sf_free       (sf_free_reg),
    .first_beat    (sf_first_beat),
    .write_valid   (sf_write_valid),
    .write_tile    (sf_write_tile),
    .write_address (sf_write_address),
    .write_data    (sf_write_word),
    .done_valid    (sf_done_valid),
    .done_tile     (sf_done_tile),
    .loading       (sf_loading)
  );

  logic         ref_write_valid;
  logic [2:0]   ref_write_tile;
  logic [7:0]   ref_write_address;
  logic [255:0] ref_write_word;
  logic         ref_done_valid;
  logic [2:0]   ref_done_tile;
  logic         ref_loading;

  sfa_feeder_ref u_ref (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (ref_valid_reg),
    .beat_data     (ref_data_reg),
    .ready         (ref_ready_reg),
    .head_valid    (ref_head_valid),
    .head_tile     (ref_head_tile),
    .pop           (ref_pop),
    .ref_free      (ref_free_reg),
    .write_valid   (ref_write_valid),
    .write_tile    (ref_write_tile),
    .write_address (ref_write_address),
    .write_data    (ref_write_word),
    .done_valid    (ref_done_valid),
    .done_tile     (ref_done_tile),
    .loading       (ref_loading)
  );

  // JOB COMPLETION

  logic [7:0]       sf_done;
  logic [7:0]       ref_done;
  logic [7:0][15:0] subfield_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sf_done <= 8'd0;
      ref_done <= 8'd0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (sf_done_valid && sf_done_tile == 3'(t)) begin
          sf_done[t] <= 1'b1;
        end else if (job_complete[t]) begin
          sf_done[t] <= 1'b0;
        end
        if (ref_done_valid && ref_done_tile == 3'(t)) begin
          ref_done[t] <= 1'b1;
        end else if (job_complete[t]) begin
          ref_done[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (sf_first_beat && sf_head_tile == 3'(t)) begin
        subfield_id[t] <= sf_id_reg;
      end
    end
  end

  assign job_complete = sf_done & ref_done;

  // ROW REGISTERS

  // One register stage per row carries the buses from the west edge along the row.
  logic [7:0]        row_sf_write;
  logic [1:0][7:0]   row_sf_address;
  logic [1:0][127:0] row_sf_data;
  logic [7:0]        row_ref_write;
  logic [1:0][7:0]   row_ref_address;
  logic [1:0][255:0] row_ref_data;
  logic [7:0]        row_job_valid;
  logic [1:0][15:0]  row_job_id;

  for (genvar r = 0; r < 2; r++) begin : g_row
    logic        sf_row_enable;
    logic        ref_row_enable;
    logic        sf_row_clk;
    logic        ref_row_clk;
    logic [15:0] completed_id;

    assign sf_row_enable = sf_write_valid && (sf_write_tile[2] == 1'(r));
    assign ref_row_enable = ref_write_valid && (ref_write_tile[2] == 1'(r));

    sfa_clock_gate u_sf_row_gate (
      .clk         (clk),
      .enable      (sf_row_enable || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (sf_row_clk)
    );

    sfa_clock_gate u_ref_row_gate (
      .clk         (clk),
      .enable      (ref_row_enable || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (ref_row_clk)
    );

    always_ff @(posedge sf_row_clk) begin
      row_sf_address[r] <= sf_write_address;
      row_sf_data[r] <= sf_write_word;
    end

    always_ff @(posedge ref_row_clk) begin
      row_ref_address[r] <= ref_write_address;
      row_ref_data[r] <= ref_write_word;
    end

    always_comb begin
      completed_id = 16'd0;
      for (int k = 0; k < 4; k++) begin
        if (job_complete[4 * r + k]) begin
          completed_id = completed_id | subfield_id[4 * r + k];
        end
      end
    end

    always_ff @(posedge clk) begin
      row_job_id[r] <= completed_id;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_sf_write[4 * r +: 4] <= 4'd0;
        row_ref_write[4 * r +: 4] <= 4'd0;
        row_job_valid[4 * r +: 4] <= 4'd0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          row_sf_write[4 * r + k] <= sf_write_valid && (sf_write_tile == 3'(4 * r + k));
          row_ref_write[4 * r + k] <= ref_write_valid && (ref_write_tile == 3'(4 * r + k));
        end
        row_job_valid[4 * r +: 4] <= job_complete[4 * r +: 4];
      end
    end
  end

  // HALF-ROW REGISTERS

  // Half row h holds slices 2h and 2h + 1. The west halves take the row buses as they
  // are. The east halves get one more stage, so no bus crosses a whole row in one
  // cycle. job_valid and job_id get that stage in every half, which keeps the job
  // start the same for every tile and one cycle behind the last write it covers.
  for (genvar h = 0; h < 4; h++) begin : g_half
    always_ff @(posedge clk) begin
      job_id[h] <= row_job_id[h / 2];
    end

    for (genvar k = 0; k < 2; k++) begin : g_slice
      always_ff @(posedge clk) begin
        if (!slice_rst_n[2 * h + k]) begin
          job_valid[2 * h + k] <= 1'b0;
        end else begin
          job_valid[2 * h + k] <= row_job_valid[2 * h + k];
        end
      end
    end

    if (h % 2 == 0) begin : g_west
      assign sf_write[2 * h +: 2] = row_sf_write[2 * h +: 2];
      assign sf_address[h] = row_sf_address[h / 2];
      assign sf_write_data[h] = row_sf_data[h / 2];
      assign ref_write[2 * h +: 2] = row_ref_write[2 * h +: 2];
      assign ref_address[h] = row_ref_address[h / 2];
      assign ref_write_data[h] = row_ref_data[h / 2];
    end else begin : g_east
      logic         sf_half_clk;
      logic         ref_half_clk;
      logic [7:0]   sf_half_address;
      logic [127:0] sf_half_data;
      logic [7:0]   ref_half_address;
      logic [255:0] ref_half_data;
      logic [1:0]   sf_half_write;
      logic [1:0]   ref_half_write;

      always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
          if (!slice_rst_n[2 * h + k]) begin
            sf_half_write[k] <= 1'b0;
            ref_half_write[k] <= 1'b0;
          end else begin
            sf_half_write[k] <= row_sf_write[2 * h + k];
            ref_half_write[k] <= row_ref_write[2 * h + k];
          end
        end
      end

      sfa_clock_gate u_sf_half_gate (
        .clk         (clk),
        .enable      ((|row_sf_write[2 * h +: 2]) || !slice_rst_n[2 * h]),
        .test_enable (scan_en),
        .gated_clk   (sf_half_clk)
      );

      sfa_clock_gate u_ref_half_gate (
        .clk         (clk),
        .enable      ((|row_ref_write[2 * h +: 2]) || !slice_rst_n[2 * h]),
        .test_enable (scan_en),
        .gated_clk   (ref_half_clk)
      );

      always_ff @(posedge sf_half_clk) begin
        sf_half_address <= row_sf_address[h / 2];
        sf_half_data <= row_sf_data[h / 2];
      end

      always_ff @(posedge ref_half_clk) begin
        ref_half_address <= row_ref_address[h / 2];
        ref_half_data <= row_ref_data[h / 2];
      end

      assign sf_write[2 * h +: 2] = sf_half_write;
      assign ref_write[2 * h +: 2] = ref_half_write;
      assign sf_address[h] = sf_half_address;
      assign sf_write_data[h] = sf_half_data;
      assign ref_address[h] = ref_half_address;
      assign ref_write_data[h] = ref_half_data;
    end
  end

  // STATUS

  // A tile allocated in advance counts as busy only once its data starts to arrive. In
  // the cycle after a stream's last beat the queue head already names the next tile, so
  // that cycle counts for the tile just written (done_tile), until its done flag sets.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tile_busy[t] = !(job_free_reg[t] && sf_free_reg[t] && ref_free_reg[t])
                   || sf_done[t]
                   || ref_done[t]
                   || job_started[t]
                   || (sf_loading && sf_head_tile == 3'(t))
                   || (ref_loading && ref_head_tile == 3'(t))
                   || (sf_done_valid && sf_done_tile == 3'(t))
                   || (ref_done_valid && ref_done_tile == 3'(t));
    end
  end

endmodule
