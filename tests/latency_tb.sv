module latency_tb;

  import sfa_model_pkg::*;
  import sfa_pattern_pkg::*;

  localparam int TILES = 8;
  localparam int RATED_PERIOD = 4762;
  localparam int GATHER_READS = 260;
  localparam int SEARCH_LIMIT = 12;

  // Shift cases in sixteenths: the image is made for this shift, and the
  // search keeps the first image whose model fit gives it exactly
  localparam int JOBS = 7;
  localparam int TARGET_X [JOBS] = '{-64, -8, 0, 8, 64, -64, 64};
  localparam int TARGET_Y [JOBS] = '{-64, -8, 0, 8, 64, 64, -64};

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint cycle = 0;
  longint cycle_limit = 90000;

  always #0.5 clk = ~clk;

  initial begin
    #(0.37);
    forever begin
      #2.0;
      hclk = ~hclk;
    end
  end

  // At an edge, cycle still holds the number of that edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         sf_valid = 1'b0;
  logic [255:0] sf_data = '0;
  logic [15:0]  sf_id = '0;
  logic         ref_valid = 1'b0;
  logic [255:0] ref_data = '0;
  wire          sf_ready;
  wire          ref_ready;
  wire          px_valid;
  wire  [127:0] px_data;
  wire          rec_valid;
  wire  [63:0]  rec_data;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire  [8:0]   scan_out;

  sfa_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out),
    .sf_valid  (sf_valid),
    .sf_ready  (sf_ready),
    .sf_data   (sf_data),
    .sf_id     (sf_id),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_data  (ref_data),
    .px_valid  (px_valid),
    .px_data   (px_data),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .hsel      (1'b0),
    .haddr     (8'd0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'b010),
    .hwdata    (32'd0),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // SUBFIELD SRAM READS
  // A read is captured at the edge where the macro sees ce_in high and we_in low
  logic [TILES-1:0]      sram_read;
  logic [TILES-1:0][7:0] sram_address;

  assign sram_read[0] = dut.u_sram_sf0.u_mem.ce_in && !dut.u_sram_sf0.u_mem.we_in;
  assign sram_read[1] = dut.u_sram_sf1.u_mem.ce_in && !dut.u_sram_sf1.u_mem.we_in;
  assign sram_read[2] = dut.u_sram_sf2.u_mem.ce_in && !dut.u_sram_sf2.u_mem.we_in;
  assign sram_read[3] = dut.u_sram_sf3.u_mem.ce_in && !dut.u_sram_sf3.u_mem.we_in;
  assign sram_read[4] = dut.u_sram_sf4.u_mem.ce_in && !dut.u_sram_sf4.u_mem.we_in;
  assign sram_read[5] = dut.u_sram_sf5.u_mem.ce_in && !dut.u_sram_sf5.u_mem.we_in;
  assign sram_read[6] = dut.u_sram_sf6.u_mem.ce_in && !dut.u_sram_sf6.u_mem.we_in;
  assign sram_read[7] = dut.u_sram_sf7.u_mem.ce_in && !dut.u_sram_sf7.u_mem.we_in;
  assign sram_address[0] = dut.u_sram_sf0.u_mem.addr_in;
  assign sram_address[1] = dut.u_sram_sf1.u_mem.addr_in;
  assign sram_address[2] = dut.u_sram_sf2.u_mem.addr_in;
  assign sram_address[3] = dut.u_sram_sf3.u_mem.addr_in;
  assign sram_address[4] = dut.u_sram_sf4.u_mem.addr_in;
  assign sram_address[5] = dut.u_sram_sf5.u_mem.addr_in;
  assign sram_address[6] = dut.u_sram_sf6.u_mem.addr_in;
  assign sram_address[7] = dut.u_sram_sf7.u_mem.addr_in;

  wire [TILES-1:0] grant = dut.tile_px_ready;

  // ERRORS
  int errors = 0;
  int gather_limit = 10;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // JOBS
  subfield_t   job_subfield [JOBS];
  window_t     job_window [JOBS];
  subfield_t   job_pixels [JOBS];
  fit_t        job_fit [JOBS];
  logic [15:0] job_id [JOBS];
  longint      job_release [JOBS];
  longint      sf_last_edge [JOBS];
  longint      ref_last_edge [JOBS];
  longint      record_edge [JOBS];
  int          job_tile [JOBS];
  int          job_beat_latency [JOBS][4];
  int          job_count = 0;

  // Model work runs in an always block, which Verilator optimizes, and not
  // inline in the initial block
  bit model_request = 1'b0;
  int model_job = 0;

  always @(model_request) begin
    build_job(model_job);
  end

  function automatic void build_job(int j);
    texture_t texture;
    tile_result_t result;
    subfield_t sf;
    window_t win;
    for (int attempt = 0; attempt < SEARCH_LIMIT; attempt++) begin
      texture = random_texture(1'b1);
      win = texture_window(texture);
      if (TARGET_X[j] % 16 == 0 && TARGET_Y[j] % 16 == 0) begin
        sf = window_crop(win, TARGET_X[j] / 16, TARGET_Y[j] / 16);
      end else begin
        sf = texture_subfield(texture, real'(TARGET_X[j]) / 16.0, real'(TARGET_Y[j]) / 16.0, 0);
      end
      run_tile(sf, win, result, job_pixels[j]);
      if (int'($signed(result.fit.dx16)) == TARGET_X[j] && int'($signed(result.fit.dy16)) == TARGET_Y[j]) begin
        break;
      end
    end
    job_window[j] = win;
    job_subfield[j] = sf;
    job_fit[j] = result.fit;
  endfunction

  task automatic add_job(int j);
    job_id[j] = 16'(16'h5a00 + j);
    sf_last_edge[j] = -1;
    ref_last_edge[j] = -1;
    record_edge[j] = -1;
    job_tile[j] = -1;
    for (int b = 0; b < 4; b++) begin
      job_beat_latency[j][b] = -1;
    end
    model_job = j;
    model_request = ~model_request;
    #(0.001);
    job_count = j + 1;
  endtask

  // WEST STREAMS
  // Job j may start at job_release[j], one rated period after job j - 1
  int sf_job = 0;
  int sf_beat = 0;
  int ref_job = 0;
  int ref_beat = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (sf_valid && sf_ready) begin
        if (sf_beat == SF_BEATS - 1) begin
          sf_last_edge[sf_job] = cycle;
          sf_job++;
          sf_beat = 0;
        end else begin
          sf_beat++;
        end
      end
      if (sf_job < job_count && cycle >= job_release[sf_job]) begin
        sf_valid <= 1'b1;
        sf_data <= subfield_beat(job_subfield[sf_job], sf_beat);
        sf_id <= job_id[sf_job];
      end else begin
        sf_valid <= 1'b0;
      end

      if (ref_valid && ref_ready) begin
        if (ref_beat == REF_BEATS - 1) begin
          ref_last_edge[ref_job] = cycle;
          ref_job++;
          ref_beat = 0;
        end else begin
          ref_beat++;
        end
      end
      if (ref_job < job_count && cycle >= job_release[ref_job]) begin
        ref_valid <= 1'b1;
        ref_data <= window_beat(job_window[ref_job], ref_beat);
      end else begin
        ref_valid <= 1'b0;
      end
    end
  end

  // GATHER READS
  // Every subfield read of a tile from its grant on belongs to the gather
  longint read_edge [TILES][GATHER_READS];
  int     read_address [TILES][GATHER_READS];
  int     read_count [TILES];
  bit     gathering [TILES];

  always @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (grant[t]) begin
        gathering[t] = 1'b1;
        read_count[t] = 0;
      end else if (gathering[t] && sram_read[t]) begin
        if (read_count[t] < GATHER_READS) begin
          read_edge[t][read_count[t]] = cycle;
          read_address[t][read_count[t]] = int'(sram_address[t]);
        end
        read_count[t]++;
      end
    end
  end

  function automatic int clamp_row(int row);
    return row < 0 ? 0 : (row > SF_SIDE - 1 ? SF_SIDE - 1 : row);
  endfunction

  // Source row iy of output row y, from the tile's own dy16
  function automatic int source_row(int y, int dy16);
    return (16 * y - dy16) >>> 4;
  endfunction

  // The reads must follow the specified schedule, so that read 4 + 4y + w is
  // word w of row clamp(iy + 1) for output row y
  function automatic void check_schedule(int j, int t);
    int dy16 = int'($signed(job_fit[j].dy16));
    if (read_count[t] < GATHER_READS) begin
      fail($sformatf("job %0d tile %0d: %0d gather reads by the last beat", j, t, read_count[t]));
      return;
    end
    for (int k = 0; k < GATHER_READS; k++) begin
      int row = (k < 4) ? clamp_row(source_row(0, dy16)) : clamp_row(source_row((k - 4) / 4, dy16) + 1);
      int expected = 4 * row + k % 4;
      if (read_address[t][k] != expected) begin
        fail($sformatf("job %0d tile %0d: gather read %0d at word %0d, expected %0d", j, t, k,
                       read_address[t][k], expected));
        return;
      end
    end
  endfunction

  // EAST PORT
  int     packet_job = -1;
  int     packet_tile = 0;
  int     packet_beat = 0;
  int     beat_latency_max [4] = '{-1, -1, -1, -1};

  function automatic int find_job(logic [15:0] id);
    for (int j = 0; j < job_count; j++) begin
      if (job_id[j] == id) begin
        return j;
      end
    end
    return -1;
  endfunction

  function automatic void check_record(int j);
    if (rec_data[35:0] !== {job_fit[j].sat, job_fit[j].flat, job_fit[j].edge_y, job_fit[j].edge_x,
                            job_fit[j].score, job_fit[j].dy16, job_fit[j].dx16}) begin
      fail($sformatf("job %0d record %h differs from the model", j, rec_data));
    end
    record_edge[j] = cycle;
    job_tile[j] = int'(rec_data[39:37]);
    packet_job = j;
    packet_tile = job_tile[j];
    packet_beat = 0;
  endfunction

  // Beat 4y + b uses words b - 1 to b + 1 of each source row, and the last
  // of them to be read is word min(b + 1, 3) of row clamp(iy + 1)
  function automatic void check_beat(longint port_edge);
    int y = packet_beat / 4;
    int b = packet_beat % 4;
    int last_word = (b + 1 > 3) ? 3 : b + 1;
    int read = 4 + 4 * y + last_word;
    int latency = int'(port_edge - read_edge[packet_tile][read]);
    if (read >= read_count[packet_tile]) begin
      fail($sformatf("job %0d beat %0d left before gather read %0d", packet_job, packet_beat, read));
    end
    if (px_data !== pixel_beat(job_pixels[packet_job], packet_beat)) begin
      fail($sformatf("job %0d beat %0d: pixels differ from the model", packet_job, packet_beat));
    end
    if (latency > job_beat_latency[packet_job][b]) begin
      job_beat_latency[packet_job][b] = latency;
    end
    if (latency > beat_latency_max[b]) begin
      beat_latency_max[b] = latency;
    end
    if (latency > gather_limit) begin
      fail($sformatf("job %0d beat %0d: gather path %0d cycles, limit %0d", packet_job, packet_beat,
                     latency, gather_limit));
    end
  endfunction

  int record_job;

  // A beat seen at edge n was registered at the port at edge n - 1
  always @(posedge clk) begin
    if (rst_n && rec_valid) begin
      record_job = find_job(rec_data[63:48]);
      if (record_job < 0) begin
        fail($sformatf("record with unknown ID %h", rec_data[63:48]));
      end else begin
        check_record(record_job);
      end
    end

    if (packet_job >= 0 && px_valid) begin
      check_beat(cycle - 1);
      packet_beat++;
      if (packet_beat == PX_BEATS) begin
        check_schedule(packet_job, packet_tile);
        packet_job = -1;
      end
    end else if (packet_job >= 0) begin
      fail($sformatf("packet of job %0d ended after %0d beats", packet_job, packet_beat));
      packet_job = -1;
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: still running after %0d cycles", cycle_limit));
      report();
    end
  end

  function automatic bit jobs_done();
    for (int j = 0; j < job_count; j++) begin
      if (record_edge[j] < 0) begin
        return 1'b0;
      end
    end
    return packet_job < 0;
  endfunction

  // REPORT
  function automatic void report();
    longint low = -1;
    longint high = -1;
    int tiles_used = 0;
    bit [TILES-1:0] used = '0;
    for (int j = 0; j < job_count; j++) begin
      longint latency;
      if (record_edge[j] < 0) begin
        fail($sformatf("job %0d has no record", j));
        continue;
      end
      latency = record_edge[j] - (sf_last_edge[j] > ref_last_edge[j] ? sf_last_edge[j] : ref_last_edge[j]);
      $display("shift dx16 %4d dy16 %4d (target %4d %4d)  tile %0d  gather per beat %0d %0d %0d %0d  subfield %0d",
               $signed(job_fit[j].dx16), $signed(job_fit[j].dy16), TARGET_X[j], TARGET_Y[j], job_tile[j],
               job_beat_latency[j][0], job_beat_latency[j][1], job_beat_latency[j][2], job_beat_latency[j][3],
               latency);
      if (low < 0 || latency < low) begin
        low = latency;
      end
      if (latency > high) begin
        high = latency;
      end
      if (!used[job_tile[j]]) begin
        tiles_used++;
      end
      used[job_tile[j]] = 1'b1;
    end
    $display("gather path, largest per beat index 0..3: %0d %0d %0d %0d cycles (limit %0d)",
             beat_latency_max[0], beat_latency_max[1], beat_latency_max[2], beat_latency_max[3], gather_limit);
    $display("subfield latency: %0d to %0d cycles over %0d subfields on %0d tiles", low, high, job_count, tiles_used);
    if (low != high) begin
      fail($sformatf("subfield latency varies from %0d to %0d cycles", low, high));
    end
    if (tiles_used < 2) begin
      fail("every subfield ran on one tile");
    end
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("%0d errors", errors);
      $display("LATENCY FAIL");
    end
    $finish;
  endfunction

  // MAIN
  initial begin
    void'($value$plusargs("gather_limit=%d", gather_limit));
    seed_random(32'h0005_1f2d);
    for (int j = 0; j < JOBS; j++) begin
      add_job(j);
    end

    // Both resets; the fabric resends CTRL, whose reset value enables every tile
    repeat (6) @(posedge hclk);
    #(0.05);
    hresetn = 1'b1;
    for (int j = 0; j < JOBS; j++) begin
      job_release[j] = cycle + 200 + longint'(j) * RATED_PERIOD;
    end
    #(1.08);
    rst_n = 1'b1;

    while (!jobs_done()) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    report();
  end

endmodule
