module sfa_tb;

  import sfa_model_pkg::*;
  import sfa_pattern_pkg::*;

  localparam int MAX_JOBS = 48;
  localparam int TILES = 8;
  localparam int RATED_PERIOD = 4762;
  localparam int TILE_PERIOD_LIMIT = 38095;
  localparam real COMPUTE_RESET_NS = 24.0;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam real SCORE_MIN_SETTLE_NS = 200.0;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_SCORE_MIN = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_DONE_COUNT = 8'h0c;
  localparam logic [7:0] ADDR_LAST_ID = 8'h10;
  localparam logic [7:0] ADDR_ERROR = 8'h14;

  localparam logic [31:0] CTRL_RESET = 32'h0000_ff01;
  localparam logic [31:0] SCORE_MIN_RESET = 32'h0000_8000;
  localparam logic [31:0] CTRL_FOUR_TILES = 32'h0000_0f01;
  localparam logic [31:0] CTRL_DISABLED = 32'h0000_ff00;

  // The tie job's texture, found by a search of seeds. Its scores along y are
  // 32399, 32426 and 32421, so the fit is 8 * 22 / 32 = 5.5 sixteenths.
  localparam int unsigned TIE_SEED = 330;
  localparam real TIE_GAIN_Y = 0.2;

  typedef enum int {
    JOB_TEXTURE,      // random texture, subpixel shift, noise
    JOB_SHIFT,        // texture along the axes, known subpixel shift
    JOB_INTEGER,      // exact copy at an integer offset
    JOB_BRIGHT,       // all-zero window, one bright pixel at (3, 0)
    JOB_LINES,        // y-invariant vertical lines
    JOB_BLANK,
    JOB_WHITE,
    JOB_ANTI,         // inverted copy
    JOB_NOISE,        // unrelated noise
    JOB_SATURATED,    // texture at up to 4 times full contrast, clipped
    JOB_TIE           // flat peak along y whose fit is a rounding tie
  } job_kind_t;

  typedef enum int {
    JOB_NEW,          // streams not complete
    JOB_SENT,         // both streams complete, waiting for the record
    JOB_DONE,
    JOB_LOST          // cut by a compute reset, or dropped by the test
  } job_state_t;

  // CLOCKS
  real clk_period_ns = 1.0;
  real hclk_period_ns = 4.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint cycle = 0;
  longint cycle_limit = 200000;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // An odd phase keeps hclk edges away from clk edges. A test can lengthen
  // one low phase by hclk_stretch_ns to move hclk against clk.
  real hclk_stretch_ns = 0.0;

  initial begin
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    #(0.37 * hclk_period_ns / 4.0);
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
      if (!hclk && hclk_stretch_ns > 0.0) begin
        #(hclk_stretch_ns);
        hclk_stretch_ns = 0.0;
      end
    end
  end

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
  logic         hsel = 1'b0;
  logic [7:0]   haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  wire          hready;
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

  // Single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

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
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // ERRORS AND VERDICT
  string test_name = "workload";
  int unsigned seed = 1;
  bit list_records = 1'b0;
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0t ps, cycle %0d: %s", $time, cycle, message);
    end
  endfunction

  // JOBS
  job_kind_t   job_kind [MAX_JOBS];
  string       job_label [MAX_JOBS];
  int          job_shift_x [MAX_JOBS];
  int          job_shift_y [MAX_JOBS];
  logic [15:0] job_id [MAX_JOBS];
  subfield_t   job_subfield [MAX_JOBS];
  window_t     job_window [MAX_JOBS];
  subfield_t   job_pixels [MAX_JOBS];
  fit_t        job_fit [MAX_JOBS];
  job_state_t  job_state [MAX_JOBS];
  longint      job_release [MAX_JOBS];
  logic [7:0]  job_tiles_allowed [MAX_JOBS];
  longint      sf_last_cycle [MAX_JOBS];
  longint      ref_last_cycle [MAX_JOBS];
  longint      record_cycle [MAX_JOBS];
  int          job_tile [MAX_JOBS];
  int          job_count = 0;
  logic [7:0]  tiles_allowed = 8'hff;

  // Heavy model work runs in an always block, which Verilator compiles
  // with optimization, and not inline in the initial block, which it does not
  int  model_job = 0;
  bit  model_request = 1'b0;

  always @(model_request) begin
    build_job(model_job);
  end

  function automatic void build_job(int j);
    texture_t texture;
    tile_result_t result;
    subfield_t sf;
    window_t win;
    case (job_kind[j])
      JOB_TEXTURE: begin
        // Contrast from 1/22 to 1.2 and a mean anywhere from 48 to 208. At
        // low contrast a sum off by a few units moves the score by codes.
        real contrast = $pow(2.0, random_real(-4.5, 0.3));
        real mean = random_real(48.0, 208.0);
        texture = random_texture(1'b0);
        win = texture_window(restyle_texture(texture, contrast, mean));
        texture = restyle_texture(texture, contrast * random_real(0.6, 1.4), mean + random_real(-30.0, 30.0));
        sf = texture_subfield(texture, real'(job_shift_x[j]) / 16.0, real'(job_shift_y[j]) / 16.0,
                              int'(3.0 * contrast + 0.5));
      end
      JOB_SHIFT: begin
        texture = random_texture(1'b1);
        win = texture_window(texture);
        sf = texture_subfield(texture, real'(job_shift_x[j]) / 16.0, real'(job_shift_y[j]) / 16.0, 0);
      end
      JOB_INTEGER: begin
        texture = random_texture(1'b0);
        win = texture_window(texture);
        sf = window_crop(win, job_shift_x[j], job_shift_y[j]);
      end
      JOB_BRIGHT: begin
        win = constant_window(0);
        sf = constant_subfield(0);
        sf[3] = 8'd255;
      end
      JOB_LINES: begin
        win = line_window();
        sf = window_crop(win, job_shift_x[j], 0);
      end
      JOB_BLANK: begin
        win = constant_window(97);
        sf = constant_subfield(97);
      end
      JOB_WHITE: begin
        win = constant_window(255);
        sf = constant_subfield(255);
      end
      JOB_ANTI: begin
        texture = random_texture(1'b0);
        win = texture_window(texture);
        sf = invert_subfield(window_crop(win, job_shift_x[j], job_shift_y[j]));
      end
      JOB_SATURATED: begin
        texture = restyle_texture(random_texture(1'b0), random_real(1.5, 4.0), random_real(100.0, 156.0));
        win = texture_window(texture);
        sf = texture_subfield(texture, real'(job_shift_x[j]) / 16.0, real'(job_shift_y[j]) / 16.0, 0);
      end
      JOB_TIE: begin
        texture = scale_waves_y(random_texture(1'b1), TIE_GAIN_Y);
        win = texture_window(texture);
        sf = texture_subfield(texture, real'(job_shift_x[j]) / 16.0, real'(job_shift_y[j]) / 16.0, 0);
      end
      default: begin
        win = random_window();
        sf = random_subfield();
      end
    endcase
    job_window[j] = win;
    job_subfield[j] = sf;
    run_tile(sf, win, result, job_pixels[j]);
    job_fit[j] = result.fit;
    if (job_kind[j] == JOB_TIE && !y_fit_tie(result.score, result.flat)) begin
      fail($sformatf("job %0d was built for a rounding tie along y, and its fit is not one", j));
    end
  endfunction

  // The y fit 8 n / d lies exactly halfway between sixteenths, at 1.5, 3.5,
  // 5.5 or 7.5, which are the ties whose remainder is zero before the last
  // divide step
  function automatic bit y_fit_tie(input score_array_t score, input flag_array_t flat);
    int peak;
    int upper;
    int lower;
    int curvature;
    int difference;
    peak = peak_offset(score);
    if (flat[peak] || offset_dy(peak) == 4 || offset_dy(peak) == -4) begin
      return 1'b0;
    end
    upper = score[peak - 9];
    lower = score[peak + 9];
    curvature = upper - 2 * score[peak] + lower;
    difference = upper - lower;
    return curvature != 0 && (16 * iabs(difference)) % iabs(curvature) == 0
           && (16 * iabs(difference) / iabs(curvature)) % 4 == 3;
  endfunction

  task automatic add_job(job_kind_t kind, int shift_x, int shift_y, string label = "");
    int j = job_count;
    int unsigned saved_state = random_state;
    if (j >= MAX_JOBS) begin
      fail("job table full");
      return;
    end
    job_kind[j] = kind;
    job_label[j] = label;
    job_shift_x[j] = shift_x;
    job_shift_y[j] = shift_y;
    job_id[j] = 16'(32'h3c5a + j * 32'h0923 + seed * 32'h0101);
    job_state[j] = JOB_NEW;
    job_release[j] = 0;
    job_tiles_allowed[j] = tiles_allowed;
    sf_last_cycle[j] = -1;
    ref_last_cycle[j] = -1;
    record_cycle[j] = -1;
    job_tile[j] = -1;
    // The tie job draws its texture from its own seed, and the run's random
    // numbers go on as if it had drawn none
    if (kind == JOB_TIE) begin
      seed_random(TIE_SEED);
    end
    model_job = j;
    model_request = ~model_request;
    // The model runs in this time step, so 1 ps later the job is ready
    #(0.001);
    if (kind == JOB_TIE) begin
      random_state = saved_state;
    end
    job_count = j + 1;
  endtask

  // PEAK SCHEDULE
  // Job j of a run mostly lands on tile j mod 8, so round r = base + j / 8
  // puts that tile's peak in column (r + t) mod 9 and row (2r + 5t) mod 9,
  // plus a fraction of up to 7/16 px either way. Each test takes its own
  // base, so over the runs every tile sees its peak, and the fit its
  // neighbours, in every lane and every group.
  int schedule_base = 0;

  task automatic add_texture_jobs(int count);
    repeat (count) begin
      int round = schedule_base + job_count / TILES;
      int tile = job_count % TILES;
      int column = (round + tile) % 9 - 4;
      int row = (2 * round + 5 * tile) % 9 - 4;
      add_job(JOB_TEXTURE, 16 * column + random_range(-7, 7), 16 * row + random_range(-7, 7));
    end
  endtask

  function automatic int find_job(logic [15:0] id);
    for (int j = 0; j < job_count; j++) begin
      if (job_id[j] == id) begin
        return j;
      end
    end
    return -1;
  endfunction

  function automatic bit jobs_settled();
    for (int j = 0; j < job_count; j++) begin
      if (job_state[j] == JOB_NEW || job_state[j] == JOB_SENT) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Median of the peak scores of jobs first..last, a threshold that flags about half of them
  function automatic logic [15:0] median_score(int first, int last);
    int scores [$];
    for (int j = first; j <= last; j++) begin
      scores.push_back(int'($signed(job_fit[j].score)));
    end
    scores.sort();
    return 16'(scores[scores.size() / 2]);
  endfunction

  // TIMING RANDOMNESS
  // Kept apart from the image generator, so images do not depend on timing
  int unsigned timing_state = 32'h9e37_79b9;

  function automatic int timing_random(int span);
    timing_state = timing_state ^ (timing_state << 13);
    timing_state = timing_state ^ (timing_state >> 17);
    timing_state = timing_state ^ (timing_state << 5);
    return int'(timing_state % span);
  endfunction

  // WEST STREAMS
  int sf_job = 0;
  int sf_beat = 0;
  int ref_job = 0;
  int ref_beat = 0;
  int sf_gap_percent = 0;
  int ref_gap_percent = 0;
  bit sf_hold = 1'b0;
  bit ref_hold = 1'b0;
  bit stream_reset_done = 1'b0;
  longint sf_beats_accepted = 0;
  longint ref_beats_accepted = 0;

  function automatic void stream_done(int j);
    if (sf_last_cycle[j] >= 0 && ref_last_cycle[j] >= 0 && job_state[j] == JOB_NEW) begin
      job_state[j] = JOB_SENT;
    end
  endfunction

  // A compute reset loses every job with a beat sent and no record, and the
  // sources restart after them on a subfield boundary
  function automatic void streams_restart();
    int restart = sf_job + (sf_beat != 0 ? 1 : 0);
    if (ref_job + (ref_beat != 0 ? 1 : 0) > restart) begin
      restart = ref_job + (ref_beat != 0 ? 1 : 0);
    end
    for (int j = 0; j < restart; j++) begin
      if (job_state[j] == JOB_NEW || job_state[j] == JOB_SENT) begin
        job_state[j] = JOB_LOST;
      end
    end
    sf_job = restart;
    ref_job = restart;
    sf_beat = 0;
    ref_beat = 0;
  endfunction

  // The sources drop the jobs they have not started
  function automatic void drop_unsent_jobs();
    for (int j = sf_job; j < job_count; j++) begin
      job_state[j] = JOB_LOST;
    end
    sf_job = job_count;
    ref_job = job_count;
  endfunction

  function automatic bit stream_may_send(int j, bit hold, int gap_percent);
    if (j >= job_count || hold || cycle < job_release[j]) begin
      return 1'b0;
    end
    return gap_percent == 0 || timing_random(100) >= gap_percent;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      sf_valid <= 1'b0;
      ref_valid <= 1'b0;
      if (!stream_reset_done) begin
        streams_restart();
        stream_reset_done = 1'b1;
      end
    end else begin
      stream_reset_done = 1'b0;

      // Subfield beats
      if (sf_valid && sf_ready) begin
        sf_beats_accepted++;
        if (sf_beat == SF_BEATS - 1) begin
          sf_last_cycle[sf_job] = cycle;
          stream_done(sf_job);
          sf_job++;
          sf_beat = 0;
        end else begin
          sf_beat++;
        end
      end
      if (stream_may_send(sf_job, sf_hold, sf_gap_percent)) begin
        logic [255:0] data;
        for (int k = 0; k < 32; k++) begin
          data[8 * k +: 8] = job_subfield[sf_job][32 * sf_beat + k];
        end
        sf_valid <= 1'b1;
        sf_data <= data;
        // Only beat 0 carries the ID, so the others carry noise
        sf_id <= (sf_beat == 0) ? job_id[sf_job] : 16'(timing_random(65536));
      end else begin
        sf_valid <= 1'b0;
      end

      // Window beats
      if (ref_valid && ref_ready) begin
        ref_beats_accepted++;
        if (ref_beat == REF_BEATS - 1) begin
          ref_last_cycle[ref_job] = cycle;
          stream_done(ref_job);
          ref_job++;
          ref_beat = 0;
        end else begin
          ref_beat++;
        end
      end
      if (stream_may_send(ref_job, ref_hold, ref_gap_percent)) begin
        logic [255:0] data;
        for (int k = 0; k < 32; k++) begin
          data[8 * k +: 8] = job_window[ref_job][32 * ref_beat + k];
        end
        ref_valid <= 1'b1;
        ref_data <= data;
      end else begin
        ref_valid <= 1'b0;
      end
    end
  end

  // The sources present beat 0 in the first cycle after the reset ends
  always @(posedge rst_n) begin
    if (sf_job < job_count && !sf_hold) begin
      logic [255:0] data;
      for (int k = 0; k < 32; k++) begin
        data[8 * k +: 8] = job_subfield[sf_job][k];
      end
      sf_valid <= 1'b1;
      sf_data <= data;
      sf_id <= job_id[sf_job];
    end
    if (ref_job < job_count && !ref_hold) begin
      logic [255:0] data;
      for (int k = 0; k < 32; k++) begin
        data[8 * k +: 8] = job_window[ref_job][k];
      end
      ref_valid <= 1'b1;
      ref_data <= data;
    end
  end

  // WEST PORT RULES
  bit sf_ready_before = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && (sf_ready || ref_ready)) begin
      fail("sf_ready or ref_ready high during the compute reset");
    end
    if (sf_ready && sf_ready_before) begin
      fail("sf_ready high in two consecutive cycles");
    end
    sf_ready_before = sf_ready;
  end

  // The gate after the ready flops acts at once, between clock edges
  always @(negedge rst_n) begin
    #(0.1);
    if (!rst_n && (sf_ready || ref_ready)) begin
      fail("sf_ready or ref_ready still high 100 ps after rst_n fell");
    end
  end

  // The compute copy of CTRL.enable is 0 until the fabric's resend arrives.
  // The release passes four clk flops to rst_n_core and then a two-flop
  // synchronizer on hclk, at least one hclk period, before the fabric can
  // send, so both ready outputs must stay low for the first eight clk edges.
  localparam int RELEASE_QUIET_EDGES = 8;
  int release_edges = RELEASE_QUIET_EDGES;

  always @(posedge rst_n) begin
    release_edges = 0;
  end

  always @(posedge clk) begin
    if (rst_n && release_edges < RELEASE_QUIET_EDGES) begin
      release_edges++;
      if (sf_ready || ref_ready) begin
        fail($sformatf("sf_ready or ref_ready high at clk edge %0d after rst_n rose, before the resend", release_edges));
      end
    end
  end

  // EAST PORT
  int     packet_job = -1;
  int     packet_beat = 0;
  int     records_since_reset = 0;
  int     records_total = 0;
  logic [15:0] last_record_id = '0;
  // rst_n is low from time 0, with no falling edge: power-up opens the reset window too.
  // Until that first reset window closes, px_valid and rec_valid show the flops' power-up
  // state, which gate-level runs start at random, so the stream checks wait for it.
  bit     reset_window = 1'b1;
  bit     power_up = 1'b1;
  int     reset_edges = 0;
  longint beats_total = 0;
  int     pixel_errors = 0;

  // SCORE_MIN in force on the compute side, as a history of changes
  real        score_min_time [$];
  logic [15:0] score_min_value [$];

  function automatic void score_min_changed(logic [15:0] value);
    score_min_time.push_back($realtime);
    score_min_value.push_back(value);
  endfunction

  function automatic bit low_flag_allowed(fit_t fit, bit flag);
    int last = score_min_value.size() - 1;
    real now = $realtime;
    for (int k = last; k >= 0; k--) begin
      if (score_min_time[k] <= now) begin
        if (flag == low_score(fit, score_min_value[k])) begin
          return 1'b1;
        end
        // An update still crossing may or may not apply yet
        if (k > 0 && now - score_min_time[k] < SCORE_MIN_SETTLE_NS) begin
          return flag == low_score(fit, score_min_value[k - 1]);
        end
        return 1'b0;
      end
    end
    return flag == low_score(fit, 16'h8000);
  endfunction

  always @(negedge rst_n) begin
    reset_window = 1'b1;
    reset_edges = 0;
  end

  always @(posedge clk) begin
    if (reset_window) begin
      reset_edges++;
      // Outputs may stay high until the third edge after rst_n falls
      if (reset_edges >= 4) begin
        if (px_valid || rec_valid) begin
          fail("px_valid or rec_valid high from the third clk edge after rst_n fell");
        end
        packet_job = -1;
        records_since_reset = 0;
        if (rst_n) begin
          reset_window = 1'b0;
        end
      end
    end

    if (power_up && !reset_window) begin
      power_up = 1'b0;
    end

    if (!power_up && packet_job >= 0 && !px_valid) begin
      if (reset_window) begin
        packet_job = -1;
      end else begin
        fail($sformatf("packet of job %0d ended after %0d beats", packet_job, packet_beat));
        packet_job = -1;
      end
    end

    if (power_up) begin
      // the outputs are not checked before the first reset has taken effect
    end else if (rec_valid) begin
      if (packet_job >= 0) begin
        fail($sformatf("rec_valid during beat %0d of the packet of job %0d", packet_beat, packet_job));
      end
      if (!px_valid) begin
        fail("rec_valid without px_valid");
      end
      check_record();
    end else if (px_valid && packet_job < 0) begin
      fail("px_valid outside a packet");
    end

    if (!power_up && px_valid && packet_job >= 0) begin
      check_beat();
    end
  end

  function automatic void check_record();
    logic [15:0] id;
    int j;
    int tile;
    fit_t fit;
    id = rec_data[63:48];
    tile = int'(rec_data[39:37]);
    j = find_job(id);
    if (j < 0) begin
      fail($sformatf("record with unknown subfield ID %h", id));
      return;
    end
    if (job_state[j] == JOB_DONE) begin
      fail($sformatf("second record for job %0d", j));
      return;
    end
    if (job_state[j] == JOB_NEW) begin
      fail($sformatf("record for job %0d before both of its streams were complete", j));
    end
    if (job_state[j] == JOB_LOST && !reset_window) begin
      fail($sformatf("record for job %0d, which a compute reset cut", j));
    end

    fit = job_fit[j];
    if (rec_data[35:0] !== {fit.sat, fit.flat, fit.edge_y, fit.edge_x, fit.score, fit.dy16, fit.dx16}) begin
      fail($sformatf("job %0d record %h: dx16 %0d dy16 %0d score %0d flags %b, expected dx16 %0d dy16 %0d score %0d flags %b",
                     j, rec_data, $signed(rec_data[7:0]), $signed(rec_data[15:8]), $signed(rec_data[31:16]),
                     rec_data[35:32], $signed(fit.dx16), $signed(fit.dy16), $signed(fit.score),
                     {fit.sat, fit.flat, fit.edge_y, fit.edge_x}));
    end
    if (!low_flag_allowed(fit, rec_data[36])) begin
      fail($sformatf("job %0d low-score flag %0d for score %0d", j, rec_data[36], $signed(fit.score)));
    end
    if (!job_tiles_allowed[j][tile]) begin
      fail($sformatf("job %0d on tile %0d, outside mask %h", j, tile, job_tiles_allowed[j]));
    end
    if (rec_data[47:40] !== 8'(records_since_reset)) begin
      fail($sformatf("record sequence number %0d, expected %0d", rec_data[47:40], 8'(records_since_reset)));
    end
    for (int k = 0; k < job_count; k++) begin
      if (k != j && job_state[k] == JOB_DONE && job_tile[k] == tile && record_cycle[k] > 0
          && cycle - record_cycle[k] < 36864) begin
        fail($sformatf("tile %0d sent jobs %0d and %0d only %0d cycles apart", tile, k, j, cycle - record_cycle[k]));
      end
    end

    job_state[j] = JOB_DONE;
    job_tile[j] = tile;
    record_cycle[j] = cycle;
    records_since_reset++;
    records_total++;
    last_record_id = id;
    packet_job = j;
    packet_beat = 0;
    if (list_records) begin
      $display("record job %0d tile %0d shift (%0d, %0d) dx16 %0d dy16 %0d score %0d flags %b", j, tile,
               job_shift_x[j], job_shift_y[j], $signed(rec_data[7:0]), $signed(rec_data[15:8]),
               $signed(rec_data[31:16]), rec_data[36:32]);
    end
    if (job_label[j] != "") begin
      $display("case %s: dx16 %0d dy16 %0d score %0d edge x %0d edge y %0d flat %0d sat %0d low %0d tile %0d",
               job_label[j], $signed(rec_data[7:0]), $signed(rec_data[15:8]), $signed(rec_data[31:16]),
               rec_data[32], rec_data[33], rec_data[34], rec_data[35], rec_data[36], tile);
    end
  endfunction

  function automatic void check_beat();
    logic [127:0] expected;
    int base = 16 * packet_beat;
    for (int k = 0; k < 16; k++) begin
      expected[8 * k +: 8] = job_pixels[packet_job][base + k];
    end
    if (px_data !== expected) begin
      pixel_errors++;
      if (pixel_errors <= 4) begin
        fail($sformatf("job %0d beat %0d: px_data %h, expected %h", packet_job, packet_beat, px_data, expected));
      end else begin
        errors++;
      end
    end
    beats_total++;
    packet_beat++;
    if (packet_beat == PX_BEATS) begin
      packet_job = -1;
    end
  endfunction

  // AHB-LITE MASTER
  localparam int AHB_MAX = 128;
  bit          ahb_write_flag [AHB_MAX];
  logic [7:0]  ahb_address [AHB_MAX];
  logic [2:0]  ahb_size [AHB_MAX];
  logic [1:0]  ahb_trans [AHB_MAX];
  logic [31:0] ahb_wdata [AHB_MAX];
  logic [31:0] ahb_rdata [AHB_MAX];
  bit          ahb_error [AHB_MAX];
  int          ahb_waits [AHB_MAX];
  bit          ahb_done [AHB_MAX];
  longint      ahb_cycle [AHB_MAX];    // clk cycle of the last data-phase edge
  int          ahb_count = 0;
  bit          ahb_release_reset = 1'b0;

  // Where the last fabric reset met a run: the transfers in the address and
  // data phases at its first hclk edge, and the response in that cycle
  bit          reset_met = 1'b0;
  int          reset_met_address = -1;
  int          reset_met_data = -1;
  bit          reset_met_wait = 1'b0;
  bit          reset_met_error = 1'b0;

  function automatic void ahb_queue(bit write, logic [7:0] address, logic [31:0] data,
                                    logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10);
    ahb_write_flag[ahb_count] = write;
    ahb_address[ahb_count] = address;
    ahb_wdata[ahb_count] = data;
    ahb_size[ahb_count] = size;
    ahb_trans[ahb_count] = trans;
    ahb_waits[ahb_count] = 0;
    ahb_done[ahb_count] = 1'b0;
    ahb_count++;
  endfunction

  // An idle bus carries noise on every address-phase signal but htrans, so
  // a slave that decodes them outside the address phase is seen to fail
  function automatic void ahb_idle();
    hsel = 1'(timing_random(2));
    htrans = 2'b00;
    hwrite = 1'(timing_random(2));
    haddr = 8'(timing_random(256));
    hsize = 3'(timing_random(8));
  endfunction

  // Inputs from initial blocks change 50 ps after the edge, by blocking
  // assignments. The simulator can let the design see a nonblocking update
  // that a resumed initial block makes at an edge in that same edge, one
  // cycle early.
  localparam real DRIVE_DELAY_NS = 0.05;

  // Runs the queued transfers back to back, each address phase overlapping
  // the data phase before it
  task automatic ahb_run();
    int next = 0;
    int in_address = -1;
    int in_data = -1;
    bit ready;
    reset_met = 1'b0;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    if (ahb_release_reset) begin
      hresetn = 1'b1;
      ahb_release_reset = 1'b0;
    end
    forever begin
      if (in_address < 0 && next < ahb_count) begin
        hsel = 1'b1;
        haddr = ahb_address[next];
        htrans = ahb_trans[next];
        hwrite = ahb_write_flag[next];
        hsize = ahb_size[next];
        in_address = next;
        next++;
      end else if (in_address < 0) begin
        ahb_idle();
      end
      @(posedge hclk);
      ready = hreadyout;

      // A fabric reset abandons both transfers on the bus and the rest of the
      // queue, and the master drives IDLE while it lasts
      if (!hresetn) begin
        reset_met = 1'b1;
        reset_met_address = in_address;
        reset_met_data = in_data;
        reset_met_wait = !ready;
        reset_met_error = hresp;
        #(DRIVE_DELAY_NS);
        ahb_idle();
        break;
      end

      if (in_data >= 0 && !ready) begin
        ahb_waits[in_data]++;
      end
      if (ready && in_data >= 0) begin
        ahb_rdata[in_data] = hrdata;
        ahb_error[in_data] = hresp;
        ahb_done[in_data] = 1'b1;
        ahb_cycle[in_data] = cycle;
      end
      #(DRIVE_DELAY_NS);
      if (ready) begin
        in_data = in_address;
        in_address = -1;
        if (in_data >= 0) begin
          hwdata = ahb_wdata[in_data];
        end else if (next >= ahb_count) begin
          ahb_idle();
          break;
        end
      end
    end
    for (int n = 0; n < ahb_count; n++) begin
      if (ahb_done[n] && ahb_write_flag[n] && !ahb_error[n] && ahb_trans[n][1] && ahb_size[n] == 3'b010
          && ahb_address[n] == ADDR_SCORE_MIN) begin
        score_min_changed(ahb_wdata[n][15:0]);
      end
    end
    ahb_count = 0;
  endtask

  task automatic ahb_write(logic [7:0] address, logic [31:0] data, bit expect_error = 1'b0);
    ahb_queue(1'b1, address, data);
    ahb_run();
    if (ahb_error[0] != expect_error) begin
      fail($sformatf("AHB write of %h to %h: response %0d, expected %0d", data, address, ahb_error[0], expect_error));
    end
  endtask

  task automatic ahb_read(logic [7:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    ahb_queue(1'b0, address, '0);
    ahb_run();
    data = ahb_rdata[0];
    if (ahb_error[0] != expect_error) begin
      fail($sformatf("AHB read of %h: response %0d, expected %0d", address, ahb_error[0], expect_error));
    end
  endtask

  task automatic ahb_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  // Waits until the crossing has taken the last update (STATUS[10] clear)
  task automatic wait_update_taken();
    logic [31:0] status;
    int polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      polls++;
    end while (status[10] && polls < 50);
    if (status[10]) begin
      fail("configuration update still pending after 50 polls");
    end
  endtask

  // AHB-LITE RULES
  bit hreadyout_before = 1'b1;
  bit hresp_before = 1'b0;
  int hresetn_low_edges = 0;
  // A sample is trusted once an edge of hresetn has cleared the slave: the response
  // flops hold their power-up state until then. The rule on two cycles in a row
  // needs both samples trusted. A sample at the first edge of hresetn low shows the
  // state before the clear, so it is not compared with the one after it.
  bit response_cleared = 1'b0;
  bit response_cleared_before = 1'b0;

  // The first edge of hresetn clears the slave, so the response is checked from the second on
  always @(posedge hclk) begin
    if (hresetn && hresetn_low_edges >= 1 && (!hreadyout || hresp)) begin
      fail("response not OKAY in the first cycle after hresetn");
    end
    hresetn_low_edges = hresetn ? 0 : hresetn_low_edges + 1;
    if (hresetn_low_edges >= 2) begin
      response_cleared = 1'b1;
    end
    if (hresetn_low_edges >= 2 && !hreadyout) begin
      fail("hreadyout low during hresetn");
    end
    if (hresetn_low_edges >= 2 && hresp) begin
      fail("hresp high during hresetn");
    end
    if (response_cleared) begin
      if (hreadyout && hresp && !(response_cleared_before && hresp_before && !hreadyout_before)) begin
        fail("ERROR response without its first cycle");
      end
      if (response_cleared_before && !hreadyout_before && hresp_before && !(hreadyout && hresp)) begin
        fail("ERROR response without its second cycle");
      end
    end
    response_cleared_before = response_cleared && hresetn_low_edges != 1;
    hreadyout_before = hreadyout;
    hresp_before = hresp;
  end

  // RESETS
  // rst_n falls and rises between clk edges, at a phase drawn from the seed.
  // New jobs are made once the sources have dropped the old ones, so the
  // sources can present beat 0 in the first cycle after the release.
  task automatic compute_reset(real length_ns, int new_jobs = 0);
    realtime fall;
    @(posedge clk);
    #(0.13 + 0.1 * real'(timing_random(8)));
    rst_n = 1'b0;
    fall = $realtime;
    @(posedge clk);
    #(0.01);
    if (new_jobs > 0) begin
      drop_unsent_jobs();
      add_texture_jobs(new_jobs);
    end
    #(length_ns - ($realtime - fall));
    rst_n = 1'b1;
  endtask

  // Leaves hresetn low for cycles edges, the last of which is the next
  // ahb_run's, which issues its first transfer in the first cycle after it
  task automatic fabric_reset_hold(int cycles);
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b0;
    repeat (cycles - 1) @(posedge hclk);
    ahb_release_reset = 1'b1;
    score_min_changed(SCORE_MIN_RESET[15:0]);
  endtask

  task automatic fabric_reset(int cycles);
    fabric_reset_hold(cycles);
    ahb_run();
  endtask

  // Jobs whose results a test does not wait for
  function automatic void abandon_jobs();
    for (int j = 0; j < job_count; j++) begin
      if (job_state[j] == JOB_NEW || job_state[j] == JOB_SENT) begin
        job_state[j] = JOB_LOST;
      end
    end
  endfunction

  // Jobs first..last go again from the start, their streams not yet sent
  function automatic void requeue_jobs(int first, int last);
    for (int j = first; j <= last; j++) begin
      job_state[j] = JOB_NEW;
      sf_last_cycle[j] = -1;
      ref_last_cycle[j] = -1;
    end
    sf_job = first;
    ref_job = first;
  endfunction

  task automatic start_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
    #(1.08);
    rst_n = 1'b1;
    score_min_changed(SCORE_MIN_RESET[15:0]);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_records(int count);
    while (records_since_reset < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_streams(int sf_count, int ref_count);
    while (sf_job < sf_count || ref_job < ref_count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_jobs(longint timeout);
    longint deadline = cycle + timeout;
    while (!jobs_settled() && cycle < deadline) begin
      @(posedge clk);
    end
    if (!jobs_settled()) begin
      for (int j = 0; j < job_count; j++) begin
        if (job_state[j] == JOB_NEW || job_state[j] == JOB_SENT) begin
          fail($sformatf("job %0d (state %s) has no record after %0d cycles", j, job_state[j].name(), timeout));
        end
      end
    end
    while (packet_job >= 0 && cycle < deadline + PX_BEATS) begin
      @(posedge clk);
    end
    wait_cycles(8);
  endtask

  // Checks the records of jobs first..last follow round-robin order over mask
  function automatic void check_round_robin(int first, int last, logic [7:0] mask);
    int previous = -1;
    for (int j = first; j <= last; j++) begin
      if (job_state[j] != JOB_DONE) begin
        continue;
      end
      if (previous >= 0) begin
        int expected = job_tile[previous];
        do begin
          expected = (expected + 1) % TILES;
        end while (!mask[expected]);
        if (job_tile[j] != expected) begin
          fail($sformatf("job %0d on tile %0d, expected tile %0d after job %0d", j, job_tile[j], expected, previous));
        end
        if (record_cycle[j] < record_cycle[previous]) begin
          fail($sformatf("job %0d left before job %0d", j, previous));
        end
      end
      previous = j;
    end
  endfunction

  // Compares DONE_COUNT, LAST_ID and STATUS with what the east port showed
  task automatic check_status_registers(bit expect_idle);
    logic [31:0] status;
    #(100.0);
    ahb_expect(ADDR_DONE_COUNT, 32'(records_since_reset));
    ahb_expect(ADDR_LAST_ID, records_since_reset == 0 ? 32'd0 : {16'd0, last_record_id});
    ahb_read(ADDR_STATUS, status);
    if (expect_idle && (status[8:0] !== 9'h100 || status[10:9] !== 2'b00)) begin
      fail($sformatf("STATUS %h when idle", status));
    end
  endtask

  function automatic void latency_report(int first, int last, bit must_be_constant);
    longint low = -1;
    longint high = -1;
    for (int j = first; j <= last; j++) begin
      longint latency;
      if (job_state[j] != JOB_DONE) begin
        continue;
      end
      latency = record_cycle[j] - (sf_last_cycle[j] > ref_last_cycle[j] ? sf_last_cycle[j] : ref_last_cycle[j]);
      if (low < 0 || latency < low) begin
        low = latency;
      end
      if (latency > high) begin
        high = latency;
      end
    end
    $display("latency from the later last input beat to rec_valid: %0d to %0d cycles", low, high);
    if (must_be_constant && low != high) begin
      fail($sformatf("latency varies from %0d to %0d cycles", low, high));
    end
    if (must_be_constant) begin
      $display("FIGURE latency_cycles %0d", high);
    end
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("records %0d, pixel beats %0d, subfield beats %0d, window beats %0d, cycles %0d",
             records_total, beats_total, sf_beats_accepted, ref_beats_accepted, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > cycle_limit && !finished) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // TESTS
  task automatic test_workload();
    longint period_high = 0;
    longint period_low = 0;
    int periods = 0;
    cycle_limit = 90000;
    add_texture_jobs(16);
    start_up();
    ahb_write(ADDR_SCORE_MIN, {16'd0, median_score(0, 15)});

    wait_cycles(20000);
    begin
      logic [31:0] status;
      ahb_read(ADDR_STATUS, status);
      if (status[8:0] !== 9'h0ff) begin
        fail($sformatf("STATUS %h with every tile working", status));
      end
    end

    wait_jobs(80000);
    check_status_registers(1'b1);
    check_round_robin(0, job_count - 1, 8'hff);

    for (int j = 0; j + TILES < job_count; j++) begin
      longint period;
      if (job_state[j] != JOB_DONE || job_state[j + TILES] != JOB_DONE || job_tile[j] != job_tile[j + TILES]) begin
        fail($sformatf("jobs %0d and %0d did not run on one tile", j, j + TILES));
        continue;
      end
      period = record_cycle[j + TILES] - record_cycle[j];
      $display("tile %0d period %0d cycles", job_tile[j], period);
      if (periods == 0 || period > period_high) begin
        period_high = period;
      end
      if (periods == 0 || period < period_low) begin
        period_low = period;
      end
      periods++;
    end
    if (periods > 0) begin
      $display("tile period %0d to %0d cycles at %0.3f ns", period_low, period_high, clk_period_ns);
      $display("FIGURE tile_period_cycles %0d", period_high);
      $display("FIGURE subfields_per_second %0d",
               longint'(real'(TILES) * 1.0e9 / (real'(period_high) * clk_period_ns)));
      if (period_high > TILE_PERIOD_LIMIT) begin
        fail($sformatf("tile period %0d cycles is over the limit of %0d", period_high, TILE_PERIOD_LIMIT));
      end
    end
    latency_report(0, job_count - 1, 1'b0);
  endtask

  // Peak columns and rows of the second batch of the rated run. With the
  // other runs, every lane of every tile then lies next to a checked peak in
  // some group before the last.
  localparam int PEAK_COLUMN [TILES] = '{3, 3, -3, 3, 0, -2, 1, -1};
  localparam int PEAK_ROW [TILES] = '{-2, 1, -1, 2, 0, 3, -3, 0};
  localparam int TIE_TILE = 4;

  // The review cases at the rated arrival period, so the latency must be
  // the same whatever the data. A second batch takes one job a tile:
  // saturated textures, whose variances use the top bits of the radicand
  // multiplier, and the tie.
  task automatic test_rated();
    longint base;
    cycle_limit = 120000;
    add_job(JOB_BRIGHT, 0, 0, "zero reference, bright pixel at (3, 0)");
    add_job(JOB_LINES, 0, 0, "vertical lines");
    add_job(JOB_BLANK, 0, 0, "blank");
    add_job(JOB_WHITE, 0, 0, "all 255");
    add_job(JOB_ANTI, 0, 0, "anti-correlated");
    add_job(JOB_INTEGER, 4, 1, "edge at dx +4");
    add_job(JOB_INTEGER, -4, -4, "corner at (-4, -4)");
    add_job(JOB_SHIFT, 24, -36, "shift (+1.5, -2.25)");
    for (int t = 0; t < TILES; t++) begin
      if (t == TIE_TILE) begin
        add_job(JOB_TIE, 5, 6, "fit along y on the tie of 5.5 sixteenths");
      end else begin
        add_job(JOB_SATURATED, 16 * PEAK_COLUMN[t] + random_range(-7, 7), 16 * PEAK_ROW[t] + random_range(-7, 7));
      end
    end
    start_up();
    ahb_write(ADDR_SCORE_MIN, 32'h0000_0000);
    base = cycle + 100;
    for (int j = 0; j < job_count; j++) begin
      job_release[j] = base + longint'(j) * RATED_PERIOD;
    end
    wait_jobs(115000);
    check_round_robin(0, job_count - 1, 8'hff);
    for (int j = 0; j < job_count; j++) begin
      if (job_tile[j] != j % TILES) begin
        fail($sformatf("job %0d ran on tile %0d, expected tile %0d", j, job_tile[j], j % TILES));
      end
    end
    latency_report(0, job_count - 1, 1'b1);
    for (int j = 0; j < job_count; j++) begin
      if (job_kind[j] == JOB_SHIFT) begin
        int error_x = int'($signed(job_fit[j].dx16)) - job_shift_x[j];
        int error_y = int'($signed(job_fit[j].dy16)) - job_shift_y[j];
        if (error_x < -1 || error_x > 1 || error_y < -1 || error_y > 1) begin
          fail($sformatf("case %s found (%0d, %0d) sixteenths", job_label[j], $signed(job_fit[j].dx16), $signed(job_fit[j].dy16)));
        end
      end
    end
    check_status_registers(1'b1);
  endtask

  // Compute reset alone: while loading, then in the middle of the packets
  // of the jobs that followed
  task automatic test_reset_compute();
    logic [15:0] threshold;
    logic [31:0] data;
    cycle_limit = 50000;
    schedule_base = 5;
    add_texture_jobs(8);
    start_up();
    wait_cycles(300 + timing_random(1500));

    fork
      compute_reset(COMPUTE_RESET_NS, 8);
      sample_reset_status();
    join
    if (status_reset_seen == 0) begin
      fail("STATUS[9] never set during a 24 ns compute reset");
    end

    // First hclk cycle after the release: an error while the fabric still
    // sees the reset, else the cleared count
    ahb_queue(1'b0, ADDR_DONE_COUNT, '0);
    ahb_run();
    if (!ahb_error[0] && ahb_rdata[0] != 0) begin
      fail($sformatf("DONE_COUNT %0d right after the compute reset", ahb_rdata[0]));
    end
    ahb_write(ADDR_ERROR, 32'h7);
    threshold = median_score(8, 15);
    ahb_write(ADDR_SCORE_MIN, {16'd0, threshold});

    // Mask down to four tiles and leave an error standing. The fabric keeps
    // both through the next compute reset and sends CTRL again.
    wait_streams(16, 16);
    ahb_write(ADDR_CTRL, CTRL_FOUR_TILES);
    ahb_read(8'h40, data, 1'b1);
    tiles_allowed = CTRL_FOUR_TILES[15:8];

    wait_records(1 + timing_random(5));
    wait_cycles(timing_random(250));
    $display("compute reset at cycle %0d after %0d records of this round", cycle, records_since_reset);
    compute_reset(COMPUTE_RESET_NS, 8);

    // First hclk cycle after the release
    ahb_queue(1'b0, ADDR_CTRL, '0);
    ahb_queue(1'b0, ADDR_SCORE_MIN, '0);
    ahb_queue(1'b0, ADDR_ERROR, '0);
    ahb_queue(1'b0, ADDR_DONE_COUNT, '0);
    ahb_run();
    if (ahb_error[0] || ahb_error[1] || ahb_error[2] || ahb_rdata[0] !== CTRL_FOUR_TILES
        || ahb_rdata[1] !== {16'd0, threshold} || ahb_rdata[2] !== 32'h1) begin
      fail($sformatf("after the compute reset CTRL %h SCORE_MIN %h ERROR %h, expected %h, %h and 1",
                     ahb_rdata[0], ahb_rdata[1], ahb_rdata[2], CTRL_FOUR_TILES, {16'd0, threshold}));
    end
    if (!ahb_error[3] && ahb_rdata[3] != 0) begin
      fail($sformatf("DONE_COUNT %0d right after the second compute reset", ahb_rdata[3]));
    end
    check_status_registers(1'b0);

    // The new jobs go to the four tiles of the mask that was sent again, and
    // their results are not awaited
    wait_cycles(2600);
    if (sf_job != 20 || ref_job != 20) begin
      fail($sformatf("%0d subfields and %0d windows taken after the second compute reset, expected 4 each",
                     sf_job - 16, ref_job - 16));
    end
    ahb_read(ADDR_STATUS, data);
    if (data[8:0] !== {1'b0, CTRL_FOUR_TILES[15:8]}) begin
      fail($sformatf("STATUS %h with four jobs started on tiles 0 to 3", data));
    end
    abandon_jobs();
  endtask

  // STATUS shows exactly count busy tiles, consecutive in round-robin order
  task automatic check_busy_run(int count);
    logic [31:0] status;
    logic [15:0] doubled;
    bit found = 1'b0;
    ahb_read(ADDR_STATUS, status);
    doubled = {status[7:0], status[7:0]};
    for (int t = 0; t < TILES; t++) begin
      if (doubled[t +: 8] == 8'((1 << count) - 1)) begin
        found = 1'b1;
      end
    end
    if (!found || status[8]) begin
      fail($sformatf("STATUS %h with %0d tiles holding data", status, count));
    end
  endtask

  // A fabric reset alone, with an AHB write and reads in the first cycle after it
  task automatic fabric_reset_with_access(logic [15:0] threshold, int cycles);
    $display("fabric reset of %0d hclk cycles at cycle %0d", cycles, cycle);
    fabric_reset_hold(cycles);
    ahb_queue(1'b1, ADDR_SCORE_MIN, {16'd0, threshold});
    ahb_queue(1'b0, ADDR_SCORE_MIN, '0);
    ahb_queue(1'b0, ADDR_CTRL, '0);
    ahb_queue(1'b0, ADDR_ERROR, '0);
    ahb_run();
    if (ahb_error[0] || ahb_rdata[1] !== {16'd0, threshold}) begin
      fail($sformatf("SCORE_MIN write in the first cycle after hresetn: response %0d, reads %h",
                     ahb_error[0], ahb_rdata[1]));
    end
    if (ahb_rdata[2] !== CTRL_RESET || ahb_rdata[3] !== 32'd0) begin
      fail($sformatf("after hresetn CTRL %h ERROR %h", ahb_rdata[2], ahb_rdata[3]));
    end
  endtask

  // Fabric reset of the minimum length with reads of CTRL, SCORE_MIN and
  // ERROR in the first cycle after it
  string fabric_reset_label = "";

  task automatic fabric_reset_and_read();
    fabric_reset_hold(FABRIC_RESET_CYCLES);
    ahb_queue(1'b0, ADDR_CTRL, '0);
    ahb_queue(1'b0, ADDR_SCORE_MIN, '0);
    ahb_queue(1'b0, ADDR_ERROR, '0);
    ahb_run();
    if (ahb_error[0] || ahb_error[1] || ahb_error[2] || ahb_rdata[0] !== CTRL_RESET
        || ahb_rdata[1] !== SCORE_MIN_RESET || ahb_rdata[2] !== 32'd0) begin
      fail($sformatf("%s: first reads after hresetn give CTRL %h SCORE_MIN %h ERROR %h, responses %0d%0d%0d",
                     fabric_reset_label, ahb_rdata[0], ahb_rdata[1], ahb_rdata[2],
                     ahb_error[0], ahb_error[1], ahb_error[2]));
    end
  endtask

  // hresetn falls a given number of hclk edges after rst_n
  int fabric_reset_delay = 0;

  task automatic fabric_reset_beside_compute();
    @(negedge rst_n);
    repeat (fabric_reset_delay) @(posedge hclk);
    fabric_reset_and_read();
  endtask

  // Both resets together while the tiles compute, each at its minimum
  // length, in either order of release. Then the fabric reset alone, with an
  // update crossing, and again while packets leave.
  task automatic test_reset_both();
    logic [15:0] threshold;
    cycle_limit = 55000;
    schedule_base = 1;
    add_texture_jobs(8);
    start_up();
    ahb_write(ADDR_SCORE_MIN, 32'h0000_1234);
    ahb_write(ADDR_CTRL, 32'h0000_5501);
    wait_cycles(2000 + timing_random(4000));
    fabric_reset_delay = timing_random(4);
    fabric_reset_label = "both resets";
    $display("both resets at cycle %0d, hresetn %0d hclk edges after rst_n", cycle, fabric_reset_delay);
    fork
      compute_reset(COMPUTE_RESET_NS, 8);
      fabric_reset_beside_compute();
    join

    // First hclk cycle after the later release
    ahb_queue(1'b0, ADDR_CTRL, '0);
    ahb_queue(1'b0, ADDR_SCORE_MIN, '0);
    ahb_queue(1'b0, ADDR_ERROR, '0);
    ahb_queue(1'b0, ADDR_DONE_COUNT, '0);
    ahb_run();
    if (ahb_rdata[0] !== CTRL_RESET || ahb_rdata[1] !== SCORE_MIN_RESET || ahb_rdata[2] !== 32'd0) begin
      fail($sformatf("after both resets CTRL %h SCORE_MIN %h ERROR %h", ahb_rdata[0], ahb_rdata[1], ahb_rdata[2]));
    end
    if (!ahb_error[3] && ahb_rdata[3] != 0) begin
      fail($sformatf("DONE_COUNT %0d right after both resets", ahb_rdata[3]));
    end
    ahb_write(ADDR_ERROR, 32'h7);
    threshold = median_score(8, 15);
    ahb_write(ADDR_SCORE_MIN, {16'd0, threshold});

    // Fabric reset alone
    wait_cycles(3000 + timing_random(20000));
    ahb_write(ADDR_SCORE_MIN, {16'd0, threshold});
    repeat (timing_random(8)) @(posedge hclk);
    fabric_reset_with_access(threshold, FABRIC_RESET_CYCLES);
    wait_records(1 + timing_random(4));
    wait_cycles(timing_random(250));
    fabric_reset_with_access(threshold, FABRIC_RESET_CYCLES);

    wait_jobs(42000);
    check_status_registers(1'b1);
    check_round_robin(8, 15, 8'hff);
  endtask

  // STATUS CROSSING SWEEPS
  // A fabric reset restarts the status capture on both sides, so a reset k
  // cycles after its release meets a fixed phase of the captures that follow.
  // A capture round takes 12 clk cycles, and k runs over more than three.
  // Reads go back to back, one every two hclk cycles, so a snapshot that
  // lasts a single round is still seen.

  localparam int STATUS_SWEEP_CLK_CYCLES = 40;
  localparam int STATUS_SWEEP_HCLK_CYCLES = 12;
  localparam int SNAPSHOT_ROUNDS = 5;
  localparam int STATUS_POLLS = 16;

  // STATUS, DONE_COUNT and LAST_ID in turn, in one burst. Until the first
  // capture after a reset arrives a field may still read 0. It must then
  // show the expected value in every later round.
  task automatic expect_status_snapshot(string label, logic [8:0] state, logic [31:0] count, logic [15:0] id);
    bit settled = 1'b0;
    for (int round = 0; round < SNAPSHOT_ROUNDS; round++) begin
      ahb_queue(1'b0, ADDR_STATUS, '0);
      ahb_queue(1'b0, ADDR_DONE_COUNT, '0);
      ahb_queue(1'b0, ADDR_LAST_ID, '0);
    end
    ahb_run();
    for (int round = 0; round < SNAPSHOT_ROUNDS; round++) begin
      logic [31:0] status = ahb_rdata[3 * round];
      logic [31:0] done = ahb_rdata[3 * round + 1];
      logic [31:0] last = ahb_rdata[3 * round + 2];
      bit fresh = status[8:0] === state && done === count && last === {16'd0, id};
      if (ahb_error[3 * round] || ahb_error[3 * round + 1] || ahb_error[3 * round + 2]) begin
        fail($sformatf("%s: error response to a status read in round %0d", label, round));
      end
      if ((status[8:0] !== 9'd0 && status[8:0] !== state) || status[9] || (done !== 32'd0 && done !== count)
          || (last !== 32'd0 && last !== {16'd0, id}) || (settled && !fresh)) begin
        fail($sformatf("%s: round %0d reads STATUS %h DONE_COUNT %0d LAST_ID %h, expected %h, %0d and %h",
                       label, round, status, done, last, state, count, id));
      end
      settled = settled || fresh;
    end
    if (!settled) begin
      fail($sformatf("%s: no fresh status snapshot in %0d rounds of reads", label, SNAPSHOT_ROUNDS));
    end
  endtask

  // Loads the window of job 0 part way, so that one tile is busy
  task automatic hold_one_window();
    longint deadline = cycle + 3000;
    requeue_jobs(0, job_count - 1);
    ref_hold = 1'b0;
    while ((ref_job != 0 || ref_beat < 20) && cycle < deadline) begin
      @(posedge clk);
    end
    ref_hold = 1'b1;
    wait_cycles(60);
    check_busy_run(1);
  endtask

  // Compute reset k clk cycles after a fabric reset, with one tile busy in
  // the captured status. The snapshot must clear while the fabric sees the
  // reset, and the busy tile must not come back after it. The tiles leave
  // reset a few cycles after the status crossing, so the first snapshot may
  // show all eight busy, which no state before the reset could.
  task automatic sweep_status_compute_reset();
    for (int phase = 0; phase < STATUS_SWEEP_CLK_CYCLES; phase++) begin
      string label = $sformatf("compute reset %0d clk cycles into the status capture", phase);
      bit seen_idle = 1'b0;
      hold_one_window();
      fabric_reset(FABRIC_RESET_CYCLES);
      @(posedge clk);
      #(real'(phase) * clk_period_ns + 0.21);
      rst_n = 1'b0;
      #(COMPUTE_RESET_NS);
      rst_n = 1'b1;
      requeue_jobs(0, job_count - 1);

      for (int poll = 0; poll < STATUS_POLLS; poll++) begin
        ahb_queue(1'b0, ADDR_STATUS, '0);
      end
      ahb_run();
      for (int poll = 0; poll < STATUS_POLLS; poll++) begin
        logic [31:0] status = ahb_rdata[poll];
        if ((status[9] && status[8:0] !== 9'd0)
            || (!status[9] && status[8:0] !== 9'd0 && status[8:0] !== 9'h0ff && status[8:0] !== 9'h100)
            || (seen_idle && status[9:0] !== 10'h100)) begin
          fail($sformatf("%s: STATUS %h in poll %0d", label, status, poll));
        end
        seen_idle = seen_idle || status[9:0] === 10'h100;
      end
      if (!seen_idle) begin
        fail($sformatf("%s: STATUS not idle in %0d polls after the reset", label, STATUS_POLLS));
      end
      expect_status_snapshot(label, 9'h100, 32'd0, 16'd0);
    end
    ahb_expect(ADDR_ERROR, 32'd0);
  endtask

  // Fabric reset k hclk cycles after another, with reads from the first cycle
  // after it. DONE_COUNT, LAST_ID and the idle bit continue through it.
  task automatic sweep_status_fabric_reset();
    for (int phase = 0; phase < STATUS_SWEEP_HCLK_CYCLES; phase++) begin
      fabric_reset(FABRIC_RESET_CYCLES);
      repeat (phase) @(posedge hclk);
      fabric_reset_hold(FABRIC_RESET_CYCLES);
      expect_status_snapshot($sformatf("fabric reset %0d hclk cycles into the status capture", phase),
                             9'h100, 32'(records_since_reset), last_record_id);
    end
  endtask

  // CONFIGURATION CROSSING SWEEPS
  // A compute reset empties the stream queues, and the allocator fills them
  // again only from the compute copy of CTRL, so ref_ready shows whether that
  // copy lets a tile be taken.

  localparam int ALLOCATION_WAIT_CYCLES = 100;

  task automatic expect_allocation(string label, bit expected);
    int waited = 0;
    while (!ref_ready && !sf_ready && waited < ALLOCATION_WAIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if ((ref_ready || sf_ready) != expected) begin
      fail($sformatf("%s: %s", label, expected ? "no tile allocated" : "a tile allocated against CTRL"));
    end
  endtask

  // The compute copy of CTRL, seen through the allocation of one window
  task automatic probe_compute_ctrl(string label, logic [31:0] ctrl);
    logic [31:0] status;
    bit allocates = ctrl[0] && ctrl[15:8] != 8'd0;
    expect_allocation(label, allocates);
    if (allocates) begin
      hold_one_window();
      ahb_read(ADDR_STATUS, status);
      if ((status[7:0] & ~ctrl[15:8]) != 8'd0) begin
        fail($sformatf("%s: STATUS %h, a tile outside the mask of CTRL %h is busy", label, status, ctrl));
      end
    end
  endtask

  // Polls STATUS until it shows the idle state after a compute reset.
  // Before that it may read 0, or all tiles busy from the first snapshot.
  task automatic wait_status_idle(string label);
    logic [31:0] status;
    int polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      polls++;
      if ((status[9] && status[8:0] !== 9'd0)
          || (!status[9] && status[8:0] !== 9'd0 && status[8:0] !== 9'h0ff && status[8:0] !== 9'h100)) begin
        fail($sformatf("%s: STATUS %h in poll %0d", label, status, polls));
      end
    end while (status[9:0] !== 10'h100 && polls < STATUS_POLLS);
    if (status[9:0] !== 10'h100) begin
      fail($sformatf("%s: STATUS not idle in %0d polls after the resets", label, STATUS_POLLS));
    end
  endtask

  // Both resets at their minimum lengths, rst_n in each clk cycle 0 to 31
  // after a CTRL or SCORE_MIN write and hresetn from two hclk cycles ahead
  // of it to three behind, so either reset can end last. Both sides must
  // then hold the reset values.
  int both_compute_delay = 0;
  int both_fabric_delay = 0;

  task automatic both_sweep_compute();
    #(real'(both_compute_delay) * clk_period_ns + 0.21);
    rst_n = 1'b0;
    #(COMPUTE_RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic both_sweep_fabric();
    repeat (both_fabric_delay) @(posedge hclk);
    fabric_reset_and_read();
  endtask

  task automatic sweep_both_resets();
    for (int fabric = 0; fabric < 8; fabric++) begin
      for (int compute = 4 * fabric - 8; compute < 4 * fabric + 12; compute++) begin
        string label;
        if (compute < 0 || compute >= 32) begin
          continue;
        end
        label = $sformatf("both resets %0d clk and %0d hclk cycles after a write", compute, fabric);
        ahb_write(ADDR_CTRL, CTRL_DISABLED);
        wait_update_taken();
        if (compute % 2 == 0) begin
          ahb_write(ADDR_CTRL, {16'd0, 8'(1 << (compute / 2 % 8)), 8'd0});
        end else begin
          ahb_write(ADDR_SCORE_MIN, 32'h0000_1357 ^ 32'(compute));
        end

        both_compute_delay = compute;
        both_fabric_delay = fabric;
        fabric_reset_label = label;
        fork
          both_sweep_compute();
          both_sweep_fabric();
        join

        wait_update_taken();
        ahb_expect(ADDR_CTRL, CTRL_RESET);
        ahb_expect(ADDR_SCORE_MIN, SCORE_MIN_RESET);
        wait_status_idle(label);
        expect_status_snapshot(label, 9'h100, 32'd0, 16'd0);
        expect_allocation(label, 1'b1);
      end
    end
    ahb_expect(ADDR_ERROR, 32'd0);
  endtask

  // Resets of either side and of both in each cycle of a configuration
  // crossing, then of either side in each cycle of a status capture
  task automatic test_reset_crossing();
    logic [15:0] threshold;
    logic [31:0] data;
    logic [31:0] ctrl;
    cycle_limit = 125000;
    schedule_base = 3;
    add_texture_jobs(8);
    threshold = median_score(0, 7);
    sf_hold = 1'b1;
    ref_hold = 1'b1;
    start_up();

    // Compute reset 0 to 31 clk cycles after a SCORE_MIN or CTRL write. The
    // CTRL values enable a single tile, clear the enable or clear the mask,
    // so the allocation after the reset shows the compute copy.
    ctrl = CTRL_RESET;
    for (int phase = 0; phase < 32; phase++) begin
      int step = phase / 2;
      logic [31:0] value;
      logic [7:0] address = (phase % 2 == 0) ? ADDR_SCORE_MIN : ADDR_CTRL;
      if (phase % 2 == 0) begin
        value = {16'd0, threshold ^ 16'(phase)};
      end else if (step % 2 == 0) begin
        value = 32'h0000_0001 | (32'h0000_0100 << (step / 2));
      end else if (step % 4 == 1) begin
        value = CTRL_DISABLED;
      end else begin
        value = 32'h0000_0001;
      end
      ahb_write(address, value);
      #(real'(phase) * clk_period_ns + 0.21);
      rst_n = 1'b0;
      #(COMPUTE_RESET_NS);
      rst_n = 1'b1;
      wait_update_taken();
      ahb_expect(address, value);
      if (address == ADDR_CTRL) begin
        ctrl = value;
      end
      probe_compute_ctrl($sformatf("compute reset %0d clk cycles after a write", phase), ctrl);
    end

    // Fabric reset 0 to 11 hclk cycles after a write. Enable is cleared on
    // both sides and the queues are emptied first, so an allocation after
    // the reset shows that the compute side took the reset value of CTRL.
    for (int phase = 0; phase < 12; phase++) begin
      string label = $sformatf("fabric reset %0d hclk cycles after a write", phase);
      ahb_write(ADDR_CTRL, CTRL_DISABLED);
      wait_update_taken();
      compute_reset(COMPUTE_RESET_NS);
      wait_update_taken();
      expect_allocation(label, 1'b0);

      ahb_write(phase % 2 == 0 ? ADDR_SCORE_MIN : ADDR_CTRL, 32'h0000_5a01 ^ 32'(phase));
      repeat (phase) @(posedge hclk);
      fabric_reset(FABRIC_RESET_CYCLES);
      wait_update_taken();
      ahb_expect(ADDR_CTRL, CTRL_RESET);
      ahb_expect(ADDR_SCORE_MIN, SCORE_MIN_RESET);
      expect_allocation(label, 1'b1);
    end

    sweep_both_resets();
    $display("sweep of both resets done at cycle %0d", cycle);

    sweep_status_compute_reset();
    $display("status sweep of the compute reset done at cycle %0d", cycle);

    // The last update is cut by a compute reset in mid-crossing, and the
    // records must still show it
    ahb_write(ADDR_CTRL, CTRL_RESET);
    wait_update_taken();
    ahb_write(ADDR_SCORE_MIN, {16'd0, threshold});
    #(3.0 * clk_period_ns + 0.21);
    rst_n = 1'b0;
    #(COMPUTE_RESET_NS);
    rst_n = 1'b1;
    // Jobs start only now, so none is cut
    requeue_jobs(0, job_count - 1);

    // Windows alone, each held in mid-load, so every tile in turn is busy
    // only because its window is arriving
    ref_hold = 1'b0;
    for (int k = 0; k < TILES; k++) begin
      while (ref_job < k || ref_beat < 20) begin
        @(posedge clk);
      end
      ref_hold = 1'b1;
      wait_cycles(60);
      check_busy_run(k + 1);
      ref_hold = 1'b0;
    end
    sf_hold = 1'b0;
    wait_update_taken();
    ahb_expect(ADDR_SCORE_MIN, {16'd0, threshold});
    ahb_read(ADDR_ERROR, data);
    $display("crossing iterations done at cycle %0d, error register %h", cycle, data);
    wait_jobs(42000);
    sweep_status_fabric_reset();
    check_status_registers(1'b1);
  endtask

  // Branches of a fork use no variables of the task around them, since the
  // simulator fails to place such variables when it traces or covers

  int status_reset_seen = 0;

  task automatic sample_reset_status();
    logic [31:0] data;
    status_reset_seen = 0;
    wait_cycles(3);
    repeat (4) begin
      ahb_read(ADDR_STATUS, data);
      if (data[9]) begin
        status_reset_seen++;
      end
    end
  endtask

  task automatic access_during_reset();
    logic [31:0] data;
    #(30.0);
    ahb_expect(ADDR_STATUS, 32'h0000_0200, 32'h0000_0200);
    ahb_read(ADDR_DONE_COUNT, data, 1'b1);
    ahb_read(ADDR_LAST_ID, data, 1'b1);
    ahb_expect(ADDR_ERROR, 32'h0000_0004);
    // Configuration written during the reset completes without the hold
    ahb_write(ADDR_CTRL, CTRL_RESET);
    if (ahb_waits[0] != 1) begin
      fail($sformatf("CTRL write during the compute reset took %0d wait states", ahb_waits[0]));
    end
    ahb_write(ADDR_SCORE_MIN, 32'h0000_0777);
  endtask

  // Every register, reserved bits, errors, wait states and the view of a
  // compute reset
  task automatic test_ahb();
    logic [31:0] data;
    cycle_limit = 12000;
    start_up();

    ahb_expect(ADDR_CTRL, CTRL_RESET);
    ahb_expect(ADDR_SCORE_MIN, SCORE_MIN_RESET);
    ahb_expect(ADDR_DONE_COUNT, 32'd0);
    ahb_expect(ADDR_LAST_ID, 32'd0);
    ahb_expect(ADDR_ERROR, 32'd0);
    ahb_expect(ADDR_STATUS, 32'h0000_0100, 32'h0000_03ff);

    // One wait state for every NONSEQ transfer
    ahb_read(ADDR_CTRL, data);
    if (ahb_waits[0] != 1) begin
      fail($sformatf("read took %0d wait states, expected 1", ahb_waits[0]));
    end

    // Reserved bits
    ahb_write(ADDR_CTRL, 32'hffff_ffff);
    wait_update_taken();
    ahb_expect(ADDR_CTRL, 32'h0000_ff01);
    ahb_write(ADDR_SCORE_MIN, 32'hffff_1234);
    wait_update_taken();
    ahb_expect(ADDR_SCORE_MIN, 32'h0000_1234);
    ahb_write(ADDR_CTRL, 32'h0000_3c00);
    wait_update_taken();
    ahb_expect(ADDR_CTRL, 32'h0000_3c00);

    // Write, then read the same register in the next address phase
    ahb_queue(1'b1, ADDR_SCORE_MIN, 32'h0000_8765);
    ahb_queue(1'b0, ADDR_SCORE_MIN, '0);
    ahb_run();
    if (ahb_rdata[1] !== 32'h0000_8765 || ahb_error[0] || ahb_error[1]) begin
      fail($sformatf("read after write returned %h", ahb_rdata[1]));
    end

    // A second update while the first is crossing is held with wait states
    ahb_queue(1'b1, ADDR_CTRL, 32'h0000_0f01);
    ahb_queue(1'b1, ADDR_SCORE_MIN, 32'h0000_4000);
    ahb_queue(1'b1, ADDR_CTRL, 32'h0000_f001);
    ahb_queue(1'b0, ADDR_STATUS, '0);
    ahb_run();
    if (ahb_waits[1] < 2 || ahb_waits[2] < 2) begin
      fail($sformatf("updates in flight held for only %0d and %0d wait states", ahb_waits[1], ahb_waits[2]));
    end
    if (!ahb_rdata[3][10]) begin
      fail("STATUS[10] clear right after an update");
    end
    $display("updates held for %0d and %0d wait states", ahb_waits[1], ahb_waits[2]);
    wait_update_taken();
    ahb_expect(ADDR_CTRL, 32'h0000_f001);
    ahb_expect(ADDR_SCORE_MIN, 32'h0000_4000);

    // IDLE and BUSY transfers and a deselected slave change nothing
    ahb_queue(1'b1, ADDR_SCORE_MIN, 32'h0000_0bad, 3'b010, 2'b00);
    ahb_queue(1'b1, ADDR_SCORE_MIN, 32'h0000_0bad, 3'b010, 2'b01);
    ahb_run();
    if (ahb_error[0] || ahb_error[1]) begin
      fail("IDLE or BUSY transfer got an error");
    end
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hsel = 1'b0;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = ADDR_SCORE_MIN;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    htrans = 2'b00;
    hwdata = 32'h0000_0bad;
    @(posedge hclk);
    ahb_expect(ADDR_SCORE_MIN, 32'h0000_4000);

    // Errors: size, read-only, unmapped, and their ERROR bits
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb_queue(1'b0, ADDR_CTRL, '0, 3'(size));
      ahb_run();
      if (!ahb_error[0] || ahb_waits[0] != 2) begin
        fail($sformatf("read of size %0d: error %0d after %0d wait states", size, ahb_error[0], ahb_waits[0]));
      end
    end
    ahb_queue(1'b1, ADDR_SCORE_MIN, 32'h0000_0001, 3'b001);
    ahb_run();
    ahb_expect(ADDR_SCORE_MIN, 32'h0000_4000);
    ahb_expect(ADDR_ERROR, 32'h0000_0002);
    ahb_write(ADDR_ERROR, 32'h0000_0002);
    ahb_expect(ADDR_ERROR, 32'h0000_0000);

    ahb_write(ADDR_STATUS, 32'h0, 1'b1);
    ahb_write(ADDR_DONE_COUNT, 32'h5, 1'b1);
    ahb_write(ADDR_LAST_ID, 32'h5, 1'b1);
    ahb_expect(ADDR_ERROR, 32'h0000_0002);
    ahb_expect(ADDR_DONE_COUNT, 32'd0);
    for (int address = 'h18; address < 'h100; address += 'h14) begin
      ahb_read(8'(address), data, 1'b1);
    end
    ahb_write(8'hfc, 32'h1, 1'b1);
    ahb_read(8'h02, data, 1'b1);
    ahb_expect(ADDR_ERROR, 32'h0000_0003);
    ahb_write(ADDR_ERROR, 32'h0000_0001);
    ahb_expect(ADDR_ERROR, 32'h0000_0002);
    ahb_write(ADDR_ERROR, 32'hffff_fffe);
    ahb_expect(ADDR_ERROR, 32'h0000_0000);

    // Erroneous access followed at once by a good one
    ahb_queue(1'b1, 8'h40, 32'h1);
    ahb_queue(1'b1, ADDR_SCORE_MIN, 32'h0000_2222);
    ahb_run();
    if (!ahb_error[0] || ahb_error[1]) begin
      fail("error then write: wrong responses");
    end
    wait_update_taken();
    ahb_expect(ADDR_SCORE_MIN, 32'h0000_2222);
    ahb_write(ADDR_ERROR, 32'h7);

    // A long compute reset as the fabric sees it
    fork
      compute_reset(200.0);
      access_during_reset();
    join
    wait_update_taken();
    ahb_expect(ADDR_STATUS, 32'h0000_0100, 32'h0000_07ff);
    ahb_expect(ADDR_DONE_COUNT, 32'd0);
    ahb_expect(ADDR_CTRL, CTRL_RESET);
    ahb_expect(ADDR_SCORE_MIN, 32'h0000_0777);
    ahb_expect(ADDR_ERROR, 32'h0000_0004);
  endtask

  // FABRIC RESET IN A TRANSFER
  // Three transfers run back to back, and the middle one is under test. A
  // fabric reset of the minimum length starts in each hclk cycle of the
  // burst in turn, until two resets in a row find the bus idle.

  typedef enum int {
    BURST_WRITE,        // CTRL write, one wait state
    BURST_HELD_WRITE,   // CTRL write held behind a SCORE_MIN update
    BURST_READ,         // SCORE_MIN read
    BURST_ERROR         // write to STATUS, answered with ERROR
  } burst_kind_t;

  typedef enum int {
    MET_BEFORE,         // reset in the first transfer
    MET_ADDRESS,
    MET_WAIT,
    MET_LAST,           // last data-phase cycle, hreadyout high
    MET_AFTER
  } burst_phase_t;

  localparam int BURST_START_LIMIT = 24;
  localparam int BURST_KINDS = 4;
  localparam int BURST_PHASES = 5;

  logic [31:0] model_ctrl;
  logic [31:0] model_score_min;
  logic [31:0] model_error;
  int          burst_reset_start = 0;
  int          burst_hits [BURST_KINDS][BURST_PHASES];
  int          burst_error_cycles [BURST_KINDS];

  task automatic burst_reset();
    repeat (burst_reset_start) @(posedge hclk);
    fabric_reset_hold(FABRIC_RESET_CYCLES);
  endtask

  function automatic logic [31:0] model_read(logic [7:0] address);
    case (address)
      ADDR_CTRL: return model_ctrl;
      ADDR_SCORE_MIN: return model_score_min;
      default: return model_error;
    endcase
  endfunction

  function automatic logic [7:0] random_register();
    case (timing_random(3))
      0: return ADDR_CTRL;
      1: return ADDR_SCORE_MIN;
      default: return ADDR_ERROR;
    endcase
  endfunction

  function automatic logic [31:0] random_ctrl();
    logic [31:0] value = {16'd0, 8'(timing_random(256)), 7'd0, 1'(timing_random(2))};
    return value == CTRL_RESET ? CTRL_DISABLED : value;
  endfunction

  // CTRL values under which no tile is allocated, enable clear or an empty mask
  function automatic logic [31:0] random_idle_ctrl();
    if (timing_random(2) == 0) begin
      return {16'd0, 8'(timing_random(256)), 8'd0};
    end
    return 32'h0000_0001;
  endfunction

  function automatic logic [31:0] random_score_min();
    logic [15:0] value = 16'(timing_random(65536));
    return {16'd0, value == SCORE_MIN_RESET[15:0] ? 16'h7fff : value};
  endfunction

  // Random CTRL, SCORE_MIN and ERROR, with the crossing idle. Before a CTRL
  // write a compute reset empties the stream queues under a CTRL that lets
  // no tile be taken, so an allocation after the fabric reset shows that the
  // compute copy holds the reset value.
  task automatic burst_start_state(burst_kind_t kind, string label);
    logic [31:0] data;
    bit write_kind = kind == BURST_WRITE || kind == BURST_HELD_WRITE;
    model_ctrl = write_kind ? random_idle_ctrl() : random_ctrl();
    model_score_min = random_score_min();
    model_error = 32'd0;
    ahb_write(ADDR_CTRL, model_ctrl);
    ahb_write(ADDR_SCORE_MIN, model_score_min);
    if (write_kind) begin
      wait_update_taken();
      compute_reset(COMPUTE_RESET_NS);
    end

    if (timing_random(2) == 1) begin
      ahb_read(8'h40 + 8'(4 * timing_random(16)), data, 1'b1);
      model_error[0] = 1'b1;
    end
    if (timing_random(2) == 1) begin
      ahb_queue(1'b0, random_register(), '0, 3'b001);
      ahb_run();
      if (!ahb_error[0]) begin
        fail($sformatf("%s: halfword read got no error", label));
      end
      model_error[1] = 1'b1;
    end
    wait_update_taken();
    if (write_kind && (ref_ready || sf_ready)) begin
      fail($sformatf("%s: a tile allocated under CTRL %h before the reset", label, model_ctrl));
    end
    repeat (timing_random(3)) @(posedge hclk);
  endtask

  task automatic burst_queue(burst_kind_t kind);
    logic [31:0] ctrl;
    if (kind == BURST_HELD_WRITE) begin
      ahb_queue(1'b1, ADDR_SCORE_MIN, random_score_min());
    end else begin
      ahb_queue(1'b0, random_register(), '0);
    end
    case (kind)
      BURST_READ: ahb_queue(1'b0, ADDR_SCORE_MIN, '0);
      BURST_ERROR: ahb_queue(1'b1, ADDR_STATUS, 32'(timing_random(65536)));
      default: begin
        do begin
          ctrl = random_idle_ctrl();
        end while (ctrl == model_ctrl);
        ahb_queue(1'b1, ADDR_CTRL, ctrl);
      end
    endcase
    ahb_queue(1'b0, random_register(), '0);
  endtask

  // The transfers that completed before the reset, in order, against the
  // register model
  function automatic void burst_check_done(burst_kind_t kind, string label);
    for (int n = 0; n < 3 && ahb_done[n]; n++) begin
      bit error = kind == BURST_ERROR && n == 1;
      if (ahb_error[n] != error) begin
        fail($sformatf("%s: transfer %0d before the reset got response %0d", label, n, ahb_error[n]));
      end
      if (error) begin
        model_error[1] = 1'b1;
      end else if (!ahb_write_flag[n] && ahb_rdata[n] !== model_read(ahb_address[n])) begin
        fail($sformatf("%s: read of %h before the reset returned %h, expected %h", label,
                       ahb_address[n], ahb_rdata[n], model_read(ahb_address[n])));
      end else if (ahb_write_flag[n] && ahb_address[n] == ADDR_CTRL) begin
        model_ctrl = ahb_wdata[n] & 32'h0000_ff01;
      end else if (ahb_write_flag[n]) begin
        model_score_min = ahb_wdata[n] & 32'h0000_ffff;
      end
    end
  endfunction

  function automatic burst_phase_t burst_phase();
    if (reset_met && reset_met_address == 1) begin
      return MET_ADDRESS;
    end
    if (reset_met && reset_met_data == 1) begin
      return reset_met_wait ? MET_WAIT : MET_LAST;
    end
    return ahb_done[1] ? MET_AFTER : MET_BEFORE;
  endfunction

  // Accesses from the first cycle after the reset
  task automatic burst_after_reset(burst_kind_t kind, string label);
    logic [31:0] value;
    case (kind)
      BURST_READ: begin
        value = random_score_min();
        ahb_queue(1'b1, ADDR_SCORE_MIN, value);
        ahb_queue(1'b0, ADDR_SCORE_MIN, '0);
        ahb_queue(1'b0, ADDR_CTRL, '0);
        ahb_queue(1'b0, ADDR_ERROR, '0);
        ahb_run();
        if (ahb_error[0] || ahb_error[1] || ahb_error[2] || ahb_error[3] || ahb_rdata[1] !== value
            || ahb_rdata[2] !== CTRL_RESET || ahb_rdata[3] !== 32'd0) begin
          fail($sformatf("%s: after the reset a write of SCORE_MIN %h reads %h, CTRL %h ERROR %h, responses %0d%0d%0d%0d",
                         label, value, ahb_rdata[1], ahb_rdata[2], ahb_rdata[3],
                         ahb_error[0], ahb_error[1], ahb_error[2], ahb_error[3]));
        end
        if (ahb_waits[0] < 2) begin
          fail($sformatf("%s: SCORE_MIN write after the reset held for %0d wait states, not behind the resend",
                         label, ahb_waits[0]));
        end
      end
      BURST_ERROR: begin
        ahb_queue(1'b0, ADDR_ERROR, '0);
        ahb_queue(1'b1, ADDR_STATUS, 32'h0);
        ahb_queue(1'b0, ADDR_ERROR, '0);
        ahb_queue(1'b1, ADDR_ERROR, 32'h7);
        ahb_queue(1'b0, ADDR_ERROR, '0);
        ahb_run();
        if (ahb_error[0] || ahb_rdata[0] !== 32'd0 || ahb_waits[0] != 1 || !ahb_error[1] || ahb_waits[1] != 2
            || ahb_error[2] || ahb_rdata[2] !== 32'h2 || ahb_error[4] || ahb_rdata[4] !== 32'd0) begin
          fail($sformatf("%s: after the reset ERROR %h (%0d waits), STATUS write response %0d (%0d waits), ERROR %h then %h",
                         label, ahb_rdata[0], ahb_waits[0], ahb_error[1], ahb_waits[1], ahb_rdata[2], ahb_rdata[4]));
        end
      end
      default: begin
        ahb_queue(1'b0, ADDR_STATUS, '0);
        ahb_queue(1'b0, ADDR_CTRL, '0);
        ahb_queue(1'b0, ADDR_SCORE_MIN, '0);
        ahb_queue(1'b0, ADDR_ERROR, '0);
        ahb_run();
        for (int n = 0; n < 4; n++) begin
          if (ahb_error[n] || ahb_waits[n] != 1) begin
            fail($sformatf("%s: read %0d after the reset got response %0d after %0d wait states",
                           label, n, ahb_error[n], ahb_waits[n]));
          end
        end
        value = ahb_rdata[0];
        if (!value[10] || value[9] || (value[8:0] !== 9'd0 && value[8:0] !== 9'h100)) begin
          fail($sformatf("%s: first STATUS after the reset %h, expected the resend pending", label, value));
        end
        if (ahb_rdata[1] !== CTRL_RESET || ahb_rdata[2] !== SCORE_MIN_RESET || ahb_rdata[3] !== 32'd0) begin
          fail($sformatf("%s: after the reset CTRL %h SCORE_MIN %h ERROR %h",
                         label, ahb_rdata[1], ahb_rdata[2], ahb_rdata[3]));
        end
        wait_update_taken();
        expect_allocation(label, 1'b1);
      end
    endcase
  endtask

  task automatic test_reset_ahb();
    string names [BURST_KINDS] = '{"a write", "a held write", "a read", "an erroneous write"};
    string phase_names [BURST_PHASES] = '{"the transfer before it", "its address phase", "a wait state",
                                          "its last data-phase cycle", "the transfer after it"};
    cycle_limit = 20000;
    start_up();
    for (int kind = 0; kind < BURST_KINDS; kind++) begin
      int idle_resets = 0;
      int starts = 0;
      for (int phase = 0; phase < BURST_PHASES; phase++) begin
        burst_hits[kind][phase] = 0;
      end
      burst_error_cycles[kind] = 0;

      for (int start = 0; start < BURST_START_LIMIT && idle_resets < 2; start++) begin
        string label = $sformatf("fabric reset from cycle %0d of a burst around %s", start, names[kind]);
        burst_phase_t phase;
        burst_start_state(burst_kind_t'(kind), label);
        burst_queue(burst_kind_t'(kind));
        burst_reset_start = start;
        fork
          ahb_run();
          burst_reset();
        join

        burst_check_done(burst_kind_t'(kind), label);
        phase = burst_phase();
        burst_hits[kind][phase]++;
        if (phase == MET_WAIT && reset_met_error) begin
          burst_error_cycles[kind]++;
        end
        idle_resets = reset_met ? 0 : idle_resets + 1;
        starts++;
        burst_after_reset(burst_kind_t'(kind), label);
      end

      $display("fabric reset in a burst around %s: %0d starts, before %0d, address phase %0d, wait state %0d (ERROR %0d), last data cycle %0d, after %0d",
               names[kind], starts, burst_hits[kind][MET_BEFORE], burst_hits[kind][MET_ADDRESS],
               burst_hits[kind][MET_WAIT], burst_error_cycles[kind], burst_hits[kind][MET_LAST],
               burst_hits[kind][MET_AFTER]);
      for (int phase = 0; phase < BURST_PHASES; phase++) begin
        if (burst_hits[kind][phase] == 0) begin
          fail($sformatf("no fabric reset met %s in %s", names[kind], phase_names[phase]));
        end
      end
      if (kind == BURST_HELD_WRITE && burst_hits[kind][MET_WAIT] < 3) begin
        fail($sformatf("only %0d resets met the held write in a wait state", burst_hits[kind][MET_WAIT]));
      end
      if (kind == BURST_ERROR && burst_error_cycles[kind] == 0) begin
        fail("no fabric reset met the first cycle of an ERROR response");
      end
    end
  endtask

  // Gaps on both streams with windows ahead of subfields, then windows held
  // until the last subfield is in, so the last four jobs finish 162 cycles
  // apart and wait for each other at the merge. Fabric resets come while
  // windows load, while the tiles compute and while packets leave, and must
  // not disturb the compute side.
  task automatic test_streams();
    logic [15:0] threshold;
    cycle_limit = 50000;
    schedule_base = 4;
    add_texture_jobs(3);
    add_job(JOB_NOISE, 0, 0);
    add_texture_jobs(4);
    threshold = median_score(0, 7);
    start_up();
    ahb_write(ADDR_SCORE_MIN, {16'd0, threshold});
    sf_gap_percent = 35;
    ref_gap_percent = 55;
    sf_hold = 1'b1;
    wait_cycles(300 + timing_random(200));
    fabric_reset_with_access(threshold, FABRIC_RESET_CYCLES + timing_random(2));

    // Windows alone make their tiles busy, allocations do not
    while (ref_job < 3 || ref_beat < 20) begin
      @(posedge clk);
    end
    ref_hold = 1'b1;
    wait_cycles(60);
    check_busy_run(4);
    ref_hold = 1'b0;
    sf_hold = 1'b0;
    wait_streams(4, 4);
    ref_hold = 1'b1;
    fabric_reset_with_access(threshold, FABRIC_RESET_CYCLES + timing_random(2));
    wait_streams(8, 4);
    wait_cycles(3);
    ref_gap_percent = 0;
    ref_hold = 1'b0;
    wait_cycles(10000 + timing_random(20000));
    fabric_reset_with_access(threshold, FABRIC_RESET_CYCLES + timing_random(2));
    wait_records(2 + timing_random(4));
    wait_cycles(timing_random(250));
    fabric_reset_with_access(threshold, FABRIC_RESET_CYCLES + timing_random(2));
    wait_jobs(45000);
    check_round_robin(0, 7, 8'hff);
    latency_report(0, 7, 1'b0);
    for (int j = 5; j < 8; j++) begin
      if (record_cycle[j] - record_cycle[j - 1] < PX_BEATS) begin
        fail($sformatf("jobs %0d and %0d left %0d cycles apart", j - 1, j, record_cycle[j] - record_cycle[j - 1]));
      end
    end
    check_status_registers(1'b1);
  endtask

  // Tile mask and enable changes while subfields queue
  task automatic test_mask();
    logic [31:0] status;
    int used [TILES];
    cycle_limit = 60000;
    schedule_base = 5;
    add_texture_jobs(9);
    // Settle CTRL while the compute side is still in reset
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
    @(posedge hclk);
    ahb_write(ADDR_CTRL, 32'h0000_0001);
    ahb_write(ADDR_SCORE_MIN, {16'd0, median_score(0, 7)});
    #(7.13);
    rst_n = 1'b1;

    // All tiles masked: nothing moves
    wait_cycles(400);
    if (sf_beats_accepted != 0 || ref_beats_accepted != 0) begin
      fail("beats taken with every tile masked");
    end
    ahb_expect(ADDR_STATUS, 32'h0000_0100, 32'h0000_01ff);

    tiles_allowed = 8'h05;
    for (int j = 0; j < 2; j++) begin
      job_tiles_allowed[j] = 8'h05;
    end
    ahb_write(ADDR_CTRL, 32'h0000_0501);
    wait_streams(1, 0);
    // Job 1 is queued for a tile that the new mask drops
    for (int j = 2; j < 4; j++) begin
      job_tiles_allowed[j] = 8'ha0;
    end
    ahb_write(ADDR_CTRL, 32'h0000_a001);
    wait_streams(4, 4);
    wait_cycles(400);
    if (sf_job != 4 || sf_beat != 0 || ref_beat != 0) begin
      fail("subfield 4 taken with no enabled tile free");
    end

    // Enable cleared: nothing allocated even with every tile in the mask
    ahb_write(ADDR_CTRL, 32'h0000_ff00);
    wait_cycles(400);
    if (sf_job != 4 || sf_beat != 0 || ref_beat != 0) begin
      fail("subfield 4 taken with enable clear");
    end
    for (int j = 4; j < 8; j++) begin
      job_tiles_allowed[j] = 8'h5a;
    end
    job_tiles_allowed[8] = 8'h00;
    ahb_write(ADDR_CTRL, 32'h0000_ff01);
    wait_streams(8, 8);

    // Enable cleared while the last jobs run: they finish, job 8 waits
    wait_cycles(1000);
    ahb_write(ADDR_CTRL, 32'h0000_ff00);
    job_state[8] = JOB_LOST;
    wait_jobs(45000);
    wait_cycles(300);
    if (sf_job != 8 || sf_beat != 0) begin
      fail("subfield 8 taken with enable clear");
    end
    ahb_read(ADDR_STATUS, status);
    if (status[8:0] !== 9'h100) begin
      fail($sformatf("STATUS %h after the last packet", status));
    end
    for (int t = 0; t < TILES; t++) begin
      used[t] = 0;
    end
    for (int j = 0; j < 8; j++) begin
      if (job_tile[j] >= 0) begin
        used[job_tile[j]]++;
      end
    end
    for (int t = 0; t < TILES; t++) begin
      if (used[t] != 1) begin
        fail($sformatf("tile %0d ran %0d jobs, expected 1", t, used[t]));
      end
    end
    check_status_registers(1'b1);
  endtask

  // STATUS AT THE END OF A STREAM
  // One window or one subfield arrives alone while STATUS is read back to
  // back. The busy vector can be wrong for a single clk cycle after the last
  // beat, and the crossing captures it only once per round of 12 clk cycles,
  // so the stream start steps through a whole round. Subfield beats are
  // taken every other cycle from a start that the configuration crossing
  // sets, so with four clk cycles to an hclk cycle the last beat always meets
  // the captures at the same parity. Each start is therefore run again with
  // one hclk cycle stretched by a clk period in mid-stream.

  localparam int EDGE_START_DELAYS = 12;
  localparam int EDGE_READS = 80;
  localparam int EDGE_TAIL_CYCLES = 200;
  localparam int EDGE_SHIFT_BEATS = 16;

  int edge_wrong_reads = 0;
  bit edge_shift = 1'b0;

  task automatic edge_shift_hclk();
    longint deadline = cycle + 1000;
    if (edge_shift) begin
      while (sf_beat + ref_beat < EDGE_SHIFT_BEATS && cycle < deadline) begin
        @(posedge clk);
      end
      hclk_stretch_ns = clk_period_ns;
    end
  endtask

  // Both resets at their minimum lengths. A CTRL other than the reset value
  // is written after them and a compute reset follows, because the tiles
  // queued under the reset value would otherwise still take the data.
  task automatic edge_restart(string label, logic [31:0] ctrl);
    @(posedge clk);
    both_compute_delay = 0;
    both_fabric_delay = 0;
    fabric_reset_label = label;
    fork
      both_sweep_compute();
      both_sweep_fabric();
    join
    if (ctrl != CTRL_RESET) begin
      wait_update_taken();
      ahb_write(ADDR_CTRL, ctrl);
      wait_update_taken();
      compute_reset(COMPUTE_RESET_NS);
    end
    wait_update_taken();
    wait_status_idle(label);
    requeue_jobs(0, 0);
  endtask

  // Until the first beat shows, STATUS reads idle. From then on it shows
  // the one tile that holds the data, which is the lowest tile of the mask.
  task automatic edge_run(string label, bit window, logic [31:0] ctrl, int delay, bit shift);
    logic [7:0] expected = ctrl[15:8] & (~ctrl[15:8] + 8'd1);
    logic [10:0] busy = {3'b000, expected};
    longint last_beat;
    bit busy_seen = 1'b0;
    int wrong = 0;
    int first_wrong = -1;
    int last_wrong = -1;

    label = $sformatf("%s, start delay %0d", label, delay);
    if (shift) begin
      label = {label, ", hclk moved"};
    end
    edge_restart(label, ctrl);
    job_release[0] = cycle + delay;
    if (window) begin
      ref_hold = 1'b0;
    end else begin
      sf_hold = 1'b0;
    end
    for (int n = 0; n < EDGE_READS; n++) begin
      ahb_queue(1'b0, ADDR_STATUS, '0);
    end
    edge_shift = shift;
    fork
      ahb_run();
      edge_shift_hclk();
    join
    sf_hold = 1'b1;
    ref_hold = 1'b1;

    last_beat = window ? ref_last_cycle[0] : sf_last_cycle[0];
    if (last_beat < 0) begin
      fail($sformatf("%s: the stream did not complete during the reads", label));
      return;
    end
    for (int n = 0; n < EDGE_READS; n++) begin
      logic [10:0] status = ahb_rdata[n][10:0];
      if (ahb_error[n] || !(status === busy || (!busy_seen && status === 11'h100))) begin
        wrong++;
        last_wrong = n;
        if (first_wrong < 0) begin
          first_wrong = n;
        end
      end
      busy_seen = busy_seen || status === busy;
    end
    edge_wrong_reads += wrong;

    if (wrong > 0) begin
      fail($sformatf("%s: %0d of %0d STATUS reads wrong, the first %h at %0d and the last at %0d clk cycles after the last beat, expected busy %h",
                     label, wrong, EDGE_READS, ahb_rdata[first_wrong][10:0],
                     ahb_cycle[first_wrong] - last_beat, ahb_cycle[last_wrong] - last_beat, expected));
    end
    if (!busy_seen) begin
      fail($sformatf("%s: STATUS never showed tile busy %h", label, expected));
    end
    if (ahb_cycle[EDGE_READS - 1] - last_beat < EDGE_TAIL_CYCLES) begin
      fail($sformatf("%s: reads end %0d clk cycles after the last beat", label,
                     ahb_cycle[EDGE_READS - 1] - last_beat));
    end
  endtask

  // Every tile in the mask, then tile 6 alone, then tiles 2, 5 and 7
  task automatic test_status_edge();
    logic [31:0] ctrl_values [3] = '{CTRL_RESET, 32'h0000_4001, 32'h0000_a401};
    cycle_limit = 150000;
    add_job(JOB_NOISE, 0, 0);
    sf_hold = 1'b1;
    ref_hold = 1'b1;
    start_up();
    foreach (ctrl_values[c]) begin
      for (int stream = 0; stream < 2; stream++) begin
        bit window = stream == 0;
        string name = window ? "window" : "subfield";
        string label = $sformatf("%s alone under CTRL %h", name, ctrl_values[c]);
        int wrong_before = edge_wrong_reads;
        for (int delay = 0; delay < EDGE_START_DELAYS; delay++) begin
          edge_run(label, window, ctrl_values[c], delay, 1'b0);
          edge_run(label, window, ctrl_values[c], delay, 1'b1);
        end
        $display("%s: %0d runs, %0d STATUS reads, %0d wrong", label, 2 * EDGE_START_DELAYS,
                 2 * EDGE_START_DELAYS * EDGE_READS, edge_wrong_reads - wrong_before);
      end
    end
    abandon_jobs();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    list_records = $test$plusargs("records");
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    seed_random(seed * 32'h0001_0003 + 32'd11);
    timing_state = timing_state ^ (seed * 32'h2c1b_3c6d);
    $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period_ns, hclk_period_ns);

    case (test_name)
      "workload": test_workload();
      "rated": test_rated();
      "reset_compute": test_reset_compute();
      "reset_both": test_reset_both();
      "reset_crossing": test_reset_crossing();
      "ahb": test_ahb();
      "reset_ahb": test_reset_ahb();
      "streams": test_streams();
      "mask": test_mask();
      "status_edge": test_status_edge();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!jobs_settled()) begin
      fail("jobs still open at the end of the run");
    end
    finish_run();
  end

endmodule
