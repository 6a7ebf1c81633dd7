package sfa_model_pkg;

  localparam int SF_SIDE = 64;
  localparam int WIN_SIDE = 72;
  localparam int PIXELS = SF_SIDE * SF_SIDE;
  localparam int WIN_PIXELS = WIN_SIDE * WIN_SIDE;
  localparam int OFFSETS = 81;
  localparam int SF_BEATS = 128;        // 32 px each
  localparam int REF_BEATS = 162;       // 32 px each, packed rows
  localparam int PX_BEATS = 256;        // 16 px each

  typedef logic [7:0] subfield_t [PIXELS];
  typedef logic [7:0] window_t [WIN_PIXELS];
  typedef longint sum_array_t [OFFSETS];
  typedef int score_array_t [OFFSETS];
  typedef bit flag_array_t [OFFSETS];

  typedef struct packed {
    logic [7:0]  dx16;
    logic [7:0]  dy16;
    logic [15:0] score;
    logic        edge_x;
    logic        edge_y;
    logic        flat;
    logic        sat;
  } fit_t;

  typedef struct {
    sum_array_t   sr;
    sum_array_t   srr;
    sum_array_t   sir;
    longint       si;
    longint       sii;
    score_array_t score;
    flag_array_t  flat;
    flag_array_t  sat;
    fit_t         fit;
  } tile_result_t;

  // OFFSET INDEX
  function automatic int offset_dx(int o);
    return o % 9 - 4;
  endfunction

  function automatic int offset_dy(int o);
    return o / 9 - 4;
  endfunction

  function automatic int offset_index(int dx, int dy);
    return 9 * (dy + 4) + (dx + 4);
  endfunction

  function automatic int iabs(int value);
    return value < 0 ? -value : value;
  endfunction

  // SUMS OVER ALL OFFSETS
  // Every sum fits 32 bits (SIR at most 4096 * 255 * 255 < 2^28)
  function automatic void offset_sums(input subfield_t sf, input window_t win,
                                      output longint si, output longint sii,
                                      output sum_array_t sr, output sum_array_t srr,
                                      output sum_array_t sir);
    int sum_i;
    int sum_ii;
    int sum_r;
    int sum_rr;
    int sum_ir;
    int i_value;
    int r_value;
    int row_r;

    sum_i = 0;
    sum_ii = 0;
    for (int p = 0; p < PIXELS; p++) begin
      i_value = int'(sf[p]);
      sum_i += i_value;
      sum_ii += i_value * i_value;
    end
    si = longint'(sum_i);
    sii = longint'(sum_ii);

    for (int o = 0; o < OFFSETS; o++) begin
      sum_r = 0;
      sum_rr = 0;
      sum_ir = 0;
      row_r = (offset_dy(o) + 4) * WIN_SIDE + offset_dx(o) + 4;
      for (int p = 0; p < PIXELS; p++) begin
        i_value = int'(sf[p]);
        r_value = int'(win[row_r + (p / SF_SIDE) * WIN_SIDE + p % SF_SIDE]);
        sum_r += r_value;
        sum_rr += r_value * r_value;
        sum_ir += i_value * r_value;
      end
      sr[o] = longint'(sum_r);
      srr[o] = longint'(sum_rr);
      sir[o] = longint'(sum_ir);
    end
  endfunction

  // INTEGER SQUARE ROOT
  function automatic logic [39:0] isqrt80(input logic [79:0] radicand);
    logic [79:0] remainder;
    logic [79:0] root;
    logic [79:0] one;
    remainder = radicand;
    root = '0;
    one = 80'd1 << 78;
    while (one != 0) begin
      if (remainder >= root + one) begin
        remainder = remainder - (root + one);
        root = (root >> 1) + one;
      end else begin
        root = root >> 1;
      end
      one = one >> 2;
    end
    return root[39:0];
  endfunction

  // SCORE
  function automatic void offset_score(input longint si, input longint sii,
                                       input longint sr, input longint srr, input longint sir,
                                       output int score, output bit flat, output bit sat);
    longint var_i;
    longint var_r;
    longint num;
    logic [79:0] radicand;
    longint root;
    longint quotient;

    var_i = 4096 * sii - si * si;
    var_r = 4096 * srr - sr * sr;
    num = 4096 * sir - si * sr;
    radicand = 80'(var_i) * 80'(var_r);
    root = longint'(isqrt80(radicand));

    if (root == 0) begin
      score = 0;
      flat = 1'b1;
      sat = 1'b0;
      return;
    end

    // SystemVerilog division truncates toward zero, as the score requires
    quotient = (num * 32768) / root;
    flat = 1'b0;
    sat = 1'b0;
    if (quotient > 32767) begin
      score = 32767;
      sat = 1'b1;
    end else if (quotient < -32768) begin
      score = -32768;
      sat = 1'b1;
    end else begin
      score = int'(quotient);
    end
  endfunction

  // PEAK AND SUBPIXEL FIT
  function automatic int round_half_away(int numerator, int denominator);
    int magnitude;
    bit negative;
    negative = (numerator < 0) != (denominator < 0);
    magnitude = (2 * iabs(numerator) + iabs(denominator)) / (2 * iabs(denominator));
    return negative ? -magnitude : magnitude;
  endfunction

  function automatic int peak_offset(input score_array_t score);
    int best = 0;
    for (int o = 1; o < OFFSETS; o++) begin
      int distance = iabs(offset_dx(o)) + iabs(offset_dy(o));
      int best_distance = iabs(offset_dx(best)) + iabs(offset_dy(best));
      if (score[o] > score[best] || (score[o] == score[best] && distance < best_distance)) begin
        best = o;
      end
    end
    return best;
  endfunction

  // Fraction in sixteenths from the scores before, at and after the peak
  function automatic int parabola_fraction(int previous, int centre, int next);
    int curvature;
    int fraction;
    curvature = previous - 2 * centre + next;
    if (curvature == 0) begin
      return 0;
    end
    fraction = round_half_away(8 * (previous - next), curvature);
    if (fraction > 8) begin
      fraction = 8;
    end
    if (fraction < -8) begin
      fraction = -8;
    end
    return fraction;
  endfunction

  function automatic fit_t peak_fit(input score_array_t score, input flag_array_t flat,
                                    input flag_array_t sat);
    fit_t fit;
    int peak;
    int dx;
    int dy;
    int fraction_x;
    int fraction_y;

    peak = peak_offset(score);
    dx = offset_dx(peak);
    dy = offset_dy(peak);
    fit.score = 16'(score[peak]);
    fit.sat = sat[peak];

    if (flat[peak]) begin
      fit.dx16 = 8'd0;
      fit.dy16 = 8'd0;
      fit.flat = 1'b1;
      fit.edge_x = 1'b0;
      fit.edge_y = 1'b0;
      return fit;
    end
    fit.flat = 1'b0;

    fit.edge_x = (dx == 4 || dx == -4);
    if (fit.edge_x) begin
      fraction_x = 0;
    end else begin
      fraction_x = parabola_fraction(score[peak - 1], score[peak], score[peak + 1]);
    end

    fit.edge_y = (dy == 4 || dy == -4);
    if (fit.edge_y) begin
      fraction_y = 0;
    end else begin
      fraction_y = parabola_fraction(score[peak - 9], score[peak], score[peak + 9]);
    end

    fit.dx16 = 8'(16 * dx + fraction_x);
    fit.dy16 = 8'(16 * dy + fraction_y);
    return fit;
  endfunction

  // GATHER
  function automatic int clamp_coordinate(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > SF_SIDE - 1) begin
      return SF_SIDE - 1;
    end
    return value;
  endfunction

  function automatic void gather(input subfield_t sf, input logic [7:0] dx16,
                                 input logic [7:0] dy16, output subfield_t pixels);
    int shift_x = int'($signed(dx16));
    int shift_y = int'($signed(dy16));
    for (int p = 0; p < PIXELS; p++) begin
      int u = 16 * (p % SF_SIDE) - shift_x;
      int v = 16 * (p / SF_SIDE) - shift_y;
      int fx = u & 15;
      int fy = v & 15;
      int row0 = clamp_coordinate(v >>> 4) * SF_SIDE;
      int row1 = clamp_coordinate((v >>> 4) + 1) * SF_SIDE;
      int col0 = clamp_coordinate(u >>> 4);
      int col1 = clamp_coordinate((u >>> 4) + 1);
      int blend;
      blend = (16 - fx) * (16 - fy) * int'(sf[row0 + col0])
            + fx * (16 - fy) * int'(sf[row0 + col1])
            + (16 - fx) * fy * int'(sf[row1 + col0])
            + fx * fy * int'(sf[row1 + col1])
            + 128;
      pixels[p] = 8'(blend >> 8);
    end
  endfunction

  // WHOLE TILE
  function automatic void run_tile(input subfield_t sf, input window_t win,
                                   output tile_result_t result, output subfield_t pixels);
    offset_sums(sf, win, result.si, result.sii, result.sr, result.srr, result.sir);
    for (int o = 0; o < OFFSETS; o++) begin
      offset_score(result.si, result.sii, result.sr[o], result.srr[o], result.sir[o],
                   result.score[o], result.flat[o], result.sat[o]);
    end
    result.fit = peak_fit(result.score, result.flat, result.sat);
    gather(sf, result.fit.dx16, result.fit.dy16, pixels);
  endfunction

  // RECORDS
  // Tile port record, 52 bits, before the merge adds its fields
  function automatic logic [51:0] tile_record(input fit_t fit, input logic [15:0] id);
    return {id, fit.sat, fit.flat, fit.edge_y, fit.edge_x, fit.score, fit.dy16, fit.dx16};
  endfunction

  function automatic bit low_score(input fit_t fit, input logic [15:0] score_min);
    return $signed(fit.score) < $signed(score_min);
  endfunction

  function automatic logic [63:0] east_record(input fit_t fit, input logic [15:0] id,
                                              input int tile, input int sequence_number,
                                              input logic [15:0] score_min);
    logic [63:0] record;
    record[7:0] = fit.dx16;
    record[15:8] = fit.dy16;
    record[31:16] = fit.score;
    record[32] = fit.edge_x;
    record[33] = fit.edge_y;
    record[34] = fit.flat;
    record[35] = fit.sat;
    record[36] = low_score(fit, score_min);
    record[39:37] = 3'(tile);
    record[47:40] = 8'(sequence_number);
    record[63:48] = id;
    return record;
  endfunction

  // STREAM PACKING
  function automatic logic [255:0] subfield_beat(input subfield_t sf, input int beat);
    logic [255:0] data;
    for (int k = 0; k < 32; k++) begin
      data[8 * k +: 8] = sf[32 * beat + k];
    end
    return data;
  endfunction

  function automatic logic [255:0] window_beat(input window_t win, input int beat);
    logic [255:0] data;
    for (int k = 0; k < 32; k++) begin
      data[8 * k +: 8] = win[32 * beat + k];
    end
    return data;
  endfunction

  // Beat 4y + b carries output pixels 16b to 16b + 15 of row y
  function automatic logic [127:0] pixel_beat(input subfield_t pixels, input int beat);
    logic [127:0] data;
    for (int k = 0; k < 16; k++) begin
      data[8 * k +: 8] = pixels[16 * beat + k];
    end
    return data;
  endfunction

endpackage
