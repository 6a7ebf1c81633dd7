// Correlation tile: offset-lane array, register file, score, peak fit and gather.
module sfa_tile #(
  parameter int LANES = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         job_valid,
  input  logic [15:0]  job_id,
  output logic         job_free,
  output logic         sf_free,
  output logic         ref_free,
  output logic         sfm_rd,
  output logic [7:0]   sfm_addr,
  input  logic [127:0] sfm_rdata,
  output logic         rfm_rd,
  output logic [7:0]   rfm_addr,
  input  logic [255:0] rfm_rdata,
  output logic         rec_valid,
  output logic [51:0]  rec_data,
  input  logic         px_ready,
  output logic         px_valid,
  output logic [127:0] px_data
);

  // BOUNDARY INPUTS
  // scan_en is not registered, because it is the test enable of the clock gates and a scan
  // flop cannot carry it. rst_n is registered like every other input, so its fanout tree
  // starts from a flop and not from the 600 ps port budget.
  logic         reset_n_q;
  logic         job_valid_q;
  logic [15:0]  job_id_q;
  logic         px_ready_q;
  logic         sfm_capture_q;
  logic         sfm_capture_clk;
  logic [127:0] sfm_rdata_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      job_valid_q <= 1'b0;
      px_ready_q <= 1'b0;
      sfm_capture_q <= 1'b0;
    end else begin
      job_valid_q <= job_valid;
      px_ready_q <= px_ready;
      sfm_capture_q <= sfm_rd;
    end
  end

  // The ID is only sent with job_valid and is held for the whole job.
  always_ff @(posedge clk) begin
    if (job_valid) begin
      job_id_q <= job_id;
    end
  end

  // Subfield data is captured in the cycle after each read leaves the tile.
  sfa_clock_gate u_sfm_gate (
    .clk        (clk),
    .enable     (sfm_capture_q || !reset_n_q),
    .test_enable(scan_en),
    .gated_clk  (sfm_capture_clk)
  );

  always_ff @(posedge sfm_capture_clk) begin
    sfm_rdata_q <= sfm_rdata;
  end

  // JOB CONTROL
  logic job_start;
  logic ctrl_job_free;
  logic ctrl_sf_free;
  logic ctrl_ref_free;
  logic record_load;
  logic ctrl_rec_valid;
  logic gather_start;
  logic gather_done;
  logic ref_done;
  logic fit_valid;

  sfa_tile_ctrl u_ctrl (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .job_valid   (job_valid_q),
    .ref_done    (ref_done),
    .fit_valid   (fit_valid),
    .grant       (px_ready_q),
    .gather_done (gather_done),
    .job_start   (job_start),
    .job_free    (ctrl_job_free),
    .sf_free     (ctrl_sf_free),
    .ref_free    (ctrl_ref_free),
    .record_load (record_load),
    .rec_valid   (ctrl_rec_valid),
    .gather_start(gather_start)
  );

  // LOADER
  logic                   loader_sf_read;
  logic [7:0]             loader_sf_address;
  logic                   loader_ref_read;
  logic [7:0]             loader_ref_beat;
  logic [1:0]             write_valid;
  logic [1:0][2:0]        write_slot;
  logic [1:0][31:0]       write_data;
  logic                   hold_empty;
  logic [4:0]             pixel_x;
  logic                   row_half;
  logic [LANES-1:0][3:0]  lane_dxp4;
  logic [LANES-1:0]       lane_row_b;
  logic [LANES-1:0]       lane_active;
  logic [LANES-1:0]       lane_valid;
  logic                   group_first;
  logic                   group_last;
  logic                   group0_valid;
  logic [7:0]             pixel;

  sfa_loader #(
    .LANES(LANES)
  ) u_loader (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .start       (job_start),
    .sf_read     (loader_sf_read),
    .sf_address  (loader_sf_address),
    .sf_word     (sfm_rdata_q),
    .ref_read    (loader_ref_read),
    .ref_beat    (loader_ref_beat),
    .ref_data    (rfm_rdata),
    .ref_done    (ref_done),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_data  (write_data),
    .hold_empty  (hold_empty),
    .pixel_x     (pixel_x),
    .row_half    (row_half),
    .lane_dxp4   (lane_dxp4),
    .lane_row_b  (lane_row_b),
    .lane_active (lane_active),
    .lane_valid  (lane_valid),
    .first       (group_first),
    .last        (group_last),
    .group0_valid(group0_valid),
    .pixel       (pixel)
  );

  // REGISTER FILE
  logic [LANES-1:0]      lane_clk;
  logic [LANES-1:0][7:0] operand;

  sfa_refrf #(
    .LANES(LANES)
  ) u_refrf (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .scan_en    (scan_en),
    .write_valid(write_valid),
    .write_slot (write_slot),
    .write_data (write_data),
    .lane_clk   (lane_clk),
    .pixel_x    (pixel_x),
    .row_half   (row_half),
    .lane_dxp4  (lane_dxp4),
    .lane_row_b (lane_row_b),
    .lane_valid (lane_valid),
    .operand    (operand)
  );

  // LANES
  logic [LANES-1:0][19:0] hold_r;
  logic [LANES-1:0][27:0] hold_rr;
  logic [LANES-1:0][27:0] hold_ir;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    sfa_lane u_lane (
      .clk     (clk),
      .rst_n   (reset_n_q),
      .scan_en (scan_en),
      .active  (lane_active[k]),
      .valid   (lane_valid[k]),
      .first   (group_first),
      .last    (group_last),
      .pixel   (pixel),
      .operand (operand[k]),
      .lane_clk(lane_clk[k]),
      .hold_r  (hold_r[k]),
      .hold_rr (hold_rr[k]),
      .hold_ir (hold_ir[k])
    );
  end

  // SUBFIELD SUMS
  logic [19:0] sum_i;
  logic [27:0] sum_ii;

  sfa_pixel_sums u_pixel_sums (
    .clk    (clk),
    .rst_n  (reset_n_q),
    .scan_en(scan_en),
    .valid  (group0_valid),
    .first  (group_first),
    .pixel  (pixel),
    .sum_i  (sum_i),
    .sum_ii (sum_ii)
  );

  // HOLDING BANK DRAIN
  // The holding bank is complete four cycles after the last pixel leaves the read stage.
  logic [3:0]  last_delay_q;
  logic        sum_valid;
  logic        sum_ready;
  logic [6:0]  sum_offset;
  logic [19:0] sum_r;
  logic [27:0] sum_rr;
  logic [27:0] sum_ir;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      last_delay_q <= 4'd0;
    end else begin
      last_delay_q <= {last_delay_q[2:0], group_last};
    end
  end

  sfa_sum_drain #(
    .LANES(LANES)
  ) u_drain (
    .clk       (clk),
    .rst_n     (reset_n_q),
    .start     (job_start),
    .hold_load (last_delay_q[3]),
    .hold_r    (hold_r),
    .hold_rr   (hold_rr),
    .hold_ir   (hold_ir),
    .hold_empty(hold_empty),
    .sum_valid (sum_valid),
    .sum_ready (sum_ready),
    .sum_offset(sum_offset),
    .sum_r     (sum_r),
    .sum_rr    (sum_rr),
    .sum_ir    (sum_ir)
  );

  // SCORE
  logic        score_valid;
  logic [6:0]  score_offset;
  logic [15:0] score;
  logic        score_flat;
  logic        score_sat;

  sfa_score u_score (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .sum_valid   (sum_valid),
    .sum_ready   (sum_ready),
    .sum_offset  (sum_offset),
    .sum_r       (sum_r),
    .sum_rr      (sum_rr),
    .sum_ir      (sum_ir),
    .sum_i       (sum_i),
    .sum_ii      (sum_ii),
    .score_valid (score_valid),
    .score_offset(score_offset),
    .score       (score),
    .score_flat  (score_flat),
    .score_sat   (score_sat),
    .busy        ()
  );

  // PEAK AND FIT
  logic [7:0]  fit_dx16;
  logic [7:0]  fit_dy16;
  logic [15:0] fit_score;
  logic        fit_edge_x;
  logic        fit_edge_y;
  logic        fit_flat;
  logic        fit_sat;

  sfa_peak_fit u_peak_fit (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .job_start   (job_start),
    .score_valid (score_valid),
    .score_offset(score_offset),
    .score       (score),
    .score_flat  (score_flat),
    .score_sat   (score_sat),
    .fit_valid   (fit_valid),
    .fit_dx16    (fit_dx16),
    .fit_dy16    (fit_dy16),
    .fit_score   (fit_score),
    .fit_edge_x  (fit_edge_x),
    .fit_edge_y  (fit_edge_y),
    .fit_flat    (fit_flat),
    .fit_sat     (fit_sat)
  );

  // GATHER
  logic         gather_sf_rd;
  logic [7:0]   gather_sf_addr;
  logic         gather_px_valid;
  logic [127:0] gather_px_data;

  sfa_gather u_gather (
    .clk     (clk),
    .rst_n   (reset_n_q),
    .scan_en (scan_en),
    .start   (gather_start),
    .dx16    (rec_data[7:0]),
    .dy16    (rec_data[15:8]),
    .sf_rd   (gather_sf_rd),
    .sf_addr (gather_sf_addr),
    .sf_rdata(sfm_rdata_q),
    .px_valid(gather_px_valid),
    .px_data (gather_px_data),
    .done    (gather_done)
  );

  // BOUNDARY OUTPUTS
  // While the tile is in reset the feeder keeps both SRAM ports and no allocation is offered.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      job_free <= 1'b0;
      sf_free <= 1'b1;
      ref_free <= 1'b1;
      sfm_rd <= 1'b0;
      rfm_rd <= 1'b0;
      rec_valid <= 1'b0;
      px_valid <= 1'b0;
    end else begin
      job_free <= ctrl_job_free;
      sf_free <= ctrl_sf_free;
      ref_free <= ctrl_ref_free;
      sfm_rd <= loader_sf_read || gather_sf_rd;
      rfm_rd <= loader_ref_read;
      rec_valid <= ctrl_rec_valid;
      px_valid <= gather_px_valid;
    end
  end

  always_ff @(posedge clk) begin
    sfm_addr <= gather_sf_rd ? gather_sf_addr : loader_sf_address;
    rfm_addr <= loader_ref_beat;
    px_data <= gather_px_data;
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      rec_data <= {job_id_q, fit_sat, fit_flat, fit_edge_y, fit_edge_x, fit_score, fit_dy16, fit_dx16};
    end
  end

  // Scan chains are stitched after placement.
  assign scan_out = 4'd0;

endmodule
