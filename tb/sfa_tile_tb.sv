module sfa_tile_tb #(
  parameter int LANES = 9
);

  import sfa_model_pkg::*;
  import sfa_pattern_pkg::*;

  localparam int JOBS = 2;

  // Inputs from initial blocks change 50 ps after the edge, since the
  // simulator can let the tile see a nonblocking update made there at the
  // same edge
  localparam real DRIVE_DELAY_NS = 0.05;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;

  initial begin
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // TILE
  logic         job_valid = 1'b0;
  logic [15:0]  job_id = '0;
  logic [127:0] sfm_rdata = '0;
  logic [255:0] rfm_rdata = '0;
  logic         px_ready = 1'b0;
  wire          job_free;
  wire          sf_free;
  wire          ref_free;
  wire          sfm_rd;
  wire  [7:0]   sfm_addr;
  wire          rfm_rd;
  wire  [7:0]   rfm_addr;
  wire          rec_valid;
  wire  [51:0]  rec_data;
  wire          px_valid;
  wire  [127:0] px_data;
  wire  [3:0]   scan_out;

  sfa_tile #(
    .LANES (LANES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out),
    .job_valid (job_valid),
    .job_id    (job_id),
    .job_free  (job_free),
    .sf_free   (sf_free),
    .ref_free  (ref_free),
    .sfm_rd    (sfm_rd),
    .sfm_addr  (sfm_addr),
    .sfm_rdata (sfm_rdata),
    .rfm_rd    (rfm_rd),
    .rfm_addr  (rfm_addr),
    .rfm_rdata (rfm_rdata),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .px_ready  (px_ready),
    .px_valid  (px_valid),
    .px_data   (px_data)
  );

  // JOBS
  subfield_t   job_subfield [JOBS];
  window_t     job_window [JOBS];
  subfield_t   job_pixels [JOBS];
  fit_t        job_fit [JOBS];
  logic [15:0] job_ids [JOBS];
  int          model_job = 0;
  bit          model_request = 1'b0;
  bit          model_done = 1'b0;

  // Model work in an always block, which the simulator compiles with optimization
  always @(model_request) begin
    texture_t texture;
    tile_result_t result;
    if (model_job % 2 == 0) begin
      texture = random_texture(1'b0);
      job_window[model_job] = texture_window(texture);
      job_subfield[model_job] = texture_subfield(texture, real'(random_range(-60, 60)) / 16.0,
                                                 real'(random_range(-60, 60)) / 16.0, 3);
    end else begin
      job_window[model_job] = random_window();
      job_subfield[model_job] = window_crop(job_window[model_job], random_range(-4, 4), random_range(-4, 4));
    end
    run_tile(job_subfield[model_job], job_window[model_job], result, job_pixels[model_job]);
    job_fit[model_job] = result.fit;
    job_ids[model_job] = 16'(32'h5a00 + LANES * 32'h0101 + model_job * 32'h0923);
    model_done = model_request;
  end

  // SRAMS
  // Each port belongs to the tile while its free output is low; a read held
  // in cycle c gives data in cycle c + 1
  logic [127:0] sf_memory [256];
  logic [255:0] ref_memory [256];

  always @(posedge clk) begin
    if (sfm_rd) begin
      if (sf_free) begin
        fail("subfield SRAM read while the feeder owns the port");
      end
      sfm_rdata <= sf_memory[sfm_addr];
    end
    if (rfm_rd) begin
      if (ref_free) begin
        fail("reference SRAM read while the feeder owns the port");
      end
      if (rfm_addr >= 8'(REF_BEATS)) begin
        fail($sformatf("reference SRAM read of word %0d", rfm_addr));
      end
      rfm_rdata <= ref_memory[rfm_addr];
    end
  end

  // The feeder overwrites a memory as soon as the tile releases it, so a
  // late read by the tile shows up as a wrong result
  task automatic load_window(int j);
    for (int b = 0; b < REF_BEATS; b++) begin
      ref_memory[b] = window_beat(job_window[j], b);
    end
    for (int b = REF_BEATS; b < 256; b++) begin
      ref_memory[b] = {8{32'hdead_beef}};
    end
  endtask

  task automatic load_subfield(int j);
    for (int b = 0; b < SF_BEATS; b++) begin
      logic [255:0] beat = subfield_beat(job_subfield[j], b);
      sf_memory[2 * b] = beat[127:0];
      sf_memory[2 * b + 1] = beat[255:128];
    end
  endtask

  // MERGE SIDE
  int packet_job = -1;
  int packet_beat = 0;
  int granted_job = -1;
  longint start_cycle [JOBS];
  longint record_cycle [JOBS];

  always @(posedge clk) begin
    if (packet_job >= 0) begin
      if (!px_valid) begin
        fail($sformatf("packet of job %0d stopped after %0d beats", packet_job, packet_beat));
        packet_job = -1;
      end else begin
        logic [127:0] expected;
        expected = pixel_beat(job_pixels[packet_job], packet_beat);
        if (px_data !== expected) begin
          fail($sformatf("job %0d beat %0d: px_data %h, expected %h", packet_job, packet_beat, px_data, expected));
        end
        packet_beat++;
        if (packet_beat == PX_BEATS) begin
          packet_job = -1;
        end
      end
    end else if (px_valid) begin
      if (granted_job < 0) begin
        fail("px_valid without a granted packet");
      end else begin
        packet_job = granted_job;
        granted_job = -1;
        packet_beat = 0;
        if (px_data !== pixel_beat(job_pixels[packet_job], 0)) begin
          fail($sformatf("job %0d beat 0: px_data %h", packet_job, px_data));
        end
        packet_beat = 1;
      end
    end
  end

  // Grants each request after a wait that grows with the job, checking the
  // record stays up until then
  initial begin
    forever begin
      logic [51:0] expected;
      int j;
      wait (rec_valid);
      @(posedge clk);
      j = -1;
      for (int k = 0; k < JOBS; k++) begin
        if (rec_data[51:36] == job_ids[k]) begin
          j = k;
        end
      end
      if (j < 0) begin
        fail($sformatf("record %h with an unknown ID", rec_data));
        j = 0;
      end
      record_cycle[j] = cycle;
      expected = tile_record(job_fit[j], job_ids[j]);
      if (rec_data !== expected) begin
        fail($sformatf("job %0d record %h, expected %h", j, rec_data, expected));
      end
      repeat (3 + j * 5) begin
        @(posedge clk);
        if (!rec_valid || rec_data !== expected || px_valid) begin
          fail("record changed or pixels left before the grant");
        end
      end
      #(DRIVE_DELAY_NS);
      px_ready = 1'b1;
      granted_job = j;
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      px_ready = 1'b0;
      repeat (3) @(posedge clk);
      if (rec_valid) begin
        fail("rec_valid still high 4 cycles after the grant");
      end
    end
  end

  // MAIN
  initial begin
    seed_random(32'(LANES) * 32'd977 + 32'd5);
    for (int j = 0; j < JOBS; j++) begin
      model_job = j;
      model_request = ~model_request;
      wait (model_done == model_request);
    end

    repeat (4) @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;

    for (int j = 0; j < JOBS; j++) begin
      // Window first, as soon as the reference SRAM is free
      wait (ref_free && job_free);
      @(posedge clk);
      load_window(j);
      wait (sf_free);
      @(posedge clk);
      load_subfield(j);
      #(DRIVE_DELAY_NS);
      job_id = job_ids[j];
      job_valid = 1'b1;
      start_cycle[j] = cycle;
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      job_valid = 1'b0;
      // The job input is registered, so the tile takes its ports a few cycles later
      repeat (4) @(posedge clk);
      if (job_free || sf_free || ref_free) begin
        fail("tile still free 4 cycles after job_valid");
      end
    end

    fork
      begin
        wait (packet_job < 0 && granted_job < 0 && record_cycle[JOBS - 1] > 0 && sf_free && job_free && ref_free);
        repeat (8) @(posedge clk);
      end
      begin
        repeat (160000) @(posedge clk);
        fail("watchdog: jobs not finished after 160,000 cycles");
      end
    join_any

    for (int j = 0; j < JOBS; j++) begin
      $display("LANES = %0d job %0d: dx16 %0d dy16 %0d score %0d, record %0d cycles after job_valid",
               LANES, j, $signed(job_fit[j].dx16), $signed(job_fit[j].dy16), $signed(job_fit[j].score),
               record_cycle[j] - start_cycle[j]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
