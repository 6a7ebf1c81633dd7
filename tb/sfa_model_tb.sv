module sfa_model_tb;

  import sfa_model_pkg::*;
  import sfa_pattern_pkg::*;

  int errors = 0;

  task automatic expect_equal(string what, longint actual, longint expected);
    if (actual !== expected) begin
      $display("MISMATCH %s: got %0d, expected %0d", what, actual, expected);
      errors++;
    end
  endtask

  task automatic expect_near(string what, longint actual, longint expected, longint tolerance);
    longint difference = actual - expected;
    if (difference > tolerance || difference < -tolerance) begin
      $display("MISMATCH %s: got %0d, expected %0d within %0d", what, actual, expected, tolerance);
      errors++;
    end
  endtask

  function automatic string fit_text(fit_t fit);
    return $sformatf("dx16 %0d dy16 %0d score %0d edge %0d%0d flat %0d sat %0d",
                     $signed(fit.dx16), $signed(fit.dy16), $signed(fit.score),
                     fit.edge_x, fit.edge_y, fit.flat, fit.sat);
  endfunction

  // SQUARE ROOT
  task automatic check_square_root();
    logic [79:0] radicand;
    logic [81:0] low;
    logic [81:0] high;
    logic [39:0] root;
    for (int n = 0; n < 2000; n++) begin
      case (n % 4)
        0: radicand = {next_random(), next_random(), next_random()};
        1: radicand = {next_random(), next_random()};
        2: radicand = 80'(n);
        default: radicand = {40'(next_random()), 40'd0} - 80'(n % 3);
      endcase
      root = isqrt80(radicand);
      low = 82'(root) * 82'(root);
      high = (82'(root) + 82'd1) * (82'(root) + 82'd1);
      if (!(low <= 82'(radicand) && 82'(radicand) < high)) begin
        $display("MISMATCH isqrt80(%0d) = %0d", radicand, root);
        errors++;
      end
    end
    expect_equal("isqrt80(max)", longint'(isqrt80({80{1'b1}})), longint'(40'hff_ffff_ffff));
  endtask

  // ROUNDING AND FIT
  task automatic check_rounding();
    expect_equal("round 5/2", round_half_away(5, 2), 3);
    expect_equal("round -5/2", round_half_away(-5, 2), -3);
    expect_equal("round 5/-2", round_half_away(5, -2), -3);
    expect_equal("round 7/3", round_half_away(7, 3), 2);
    expect_equal("round -7/-3", round_half_away(-7, -3), 2);
    expect_equal("round 1/3", round_half_away(1, 3), 0);
    expect_equal("round 0/-9", round_half_away(0, -9), 0);
    expect_equal("fraction flat", parabola_fraction(100, 100, 100), 0);
    expect_equal("fraction symmetric", parabola_fraction(90, 100, 90), 0);
    expect_equal("fraction toward previous", parabola_fraction(100, 100, 0), -8);
    expect_equal("fraction toward next", parabola_fraction(0, 100, 100), 8);
    expect_equal("fraction linear", parabola_fraction(200, 100, 0), 0);
    expect_equal("fraction clamp", parabola_fraction(0, 10, 1000), -8);
    expect_equal("fraction six sixteenths", parabola_fraction(9, 10, 3), -6);
    expect_equal("fraction half away", parabola_fraction(2, 17, 0), -1);
    expect_equal("fraction half away mirrored", parabola_fraction(0, 17, 2), 1);
    expect_equal("fraction rounding", parabola_fraction(10, 12, 9), -2);
  endtask

  // TILE CASES
  task automatic check_integer_shifts();
    texture_t texture;
    window_t win;
    subfield_t sf;
    subfield_t pixels;
    tile_result_t result;
    int shifts [9][2] = '{'{0, 0}, '{1, 0}, '{0, -1}, '{2, 3}, '{-3, 1}, '{4, 0}, '{0, -4}, '{-4, -4}, '{4, 4}};
    for (int n = 0; n < 9; n++) begin
      int dx = shifts[n][0];
      int dy = shifts[n][1];
      texture = random_texture(1'b0);
      win = texture_window(texture);
      sf = window_crop(win, dx, dy);
      run_tile(sf, win, result, pixels);
      $display("integer shift (%0d, %0d): %s", dx, dy, fit_text(result.fit));
      expect_equal("integer peak score", $signed(result.fit.score), 32767);
      expect_equal("integer peak saturated", result.fit.sat, 1);
      expect_equal("integer peak flat", result.fit.flat, 0);
      expect_equal("edge x", result.fit.edge_x, (dx == 4 || dx == -4));
      expect_equal("edge y", result.fit.edge_y, (dy == 4 || dy == -4));
      expect_near("integer dx16", $signed(result.fit.dx16), 16 * dx, (dx == 4 || dx == -4) ? 0 : 1);
      expect_near("integer dy16", $signed(result.fit.dy16), 16 * dy, (dy == 4 || dy == -4) ? 0 : 1);
    end
  endtask

  task automatic check_subpixel_shifts();
    texture_t texture;
    window_t win;
    subfield_t sf;
    subfield_t pixels;
    tile_result_t result;
    real shift_x;
    real shift_y;
    int worst = 0;
    for (int n = 0; n < 24; n++) begin
      texture = random_texture(1'b1);
      win = texture_window(texture);
      shift_x = real'(random_range(-56, 56)) / 16.0;
      shift_y = real'(random_range(-56, 56)) / 16.0;
      sf = texture_subfield(texture, shift_x, shift_y, 0);
      run_tile(sf, win, result, pixels);
      $display("subpixel shift (%0.4f, %0.4f): %s", shift_x, shift_y, fit_text(result.fit));
      expect_near("subpixel dx16", $signed(result.fit.dx16), int'(shift_x * 16.0), 2);
      expect_near("subpixel dy16", $signed(result.fit.dy16), int'(shift_y * 16.0), 2);
      expect_equal("subpixel flat", result.fit.flat, 0);
      expect_equal("subpixel edge", result.fit.edge_x | result.fit.edge_y, 0);
    end
  endtask

  task automatic check_flat_cases();
    subfield_t sf;
    subfield_t pixels;
    tile_result_t result;

    // Blank pair
    run_tile(constant_subfield(90), constant_window(90), result, pixels);
    $display("blank: %s", fit_text(result.fit));
    expect_equal("blank record", result.fit, fit_t'({8'd0, 8'd0, 16'd0, 1'b0, 1'b0, 1'b1, 1'b0}));
    expect_equal("blank pixels", pixels == constant_subfield(90), 1);

    // Saturated pair
    run_tile(constant_subfield(255), constant_window(255), result, pixels);
    $display("all 255: %s", fit_text(result.fit));
    expect_equal("all-255 record", result.fit, fit_t'({8'd0, 8'd0, 16'd0, 1'b0, 1'b0, 1'b1, 1'b0}));
    expect_equal("all-255 pixels", pixels == constant_subfield(255), 1);

    // Bright pixel at (3, 0) over an all-zero reference
    sf = constant_subfield(0);
    sf[3] = 8'd255;
    run_tile(sf, constant_window(0), result, pixels);
    $display("bright pixel: %s", fit_text(result.fit));
    expect_equal("bright pixel record", result.fit, fit_t'({8'd0, 8'd0, 16'd0, 1'b0, 1'b0, 1'b1, 1'b0}));
    expect_equal("bright pixel kept", pixels == sf, 1);
    for (int o = 0; o < OFFSETS; o++) begin
      expect_equal("bright pixel scores flat", result.flat[o], 1);
    end
  endtask

  task automatic check_line_window();
    window_t win;
    subfield_t sf;
    subfield_t pixels;
    tile_result_t result;
    win = line_window();
    sf = window_crop(win, 0, 0);
    run_tile(sf, win, result, pixels);
    $display("vertical lines: %s", fit_text(result.fit));
    expect_equal("lines dx16", $signed(result.fit.dx16), 0);
    expect_equal("lines dy16", $signed(result.fit.dy16), 0);
    expect_equal("lines edge y", result.fit.edge_y, 0);
    for (int dy = -4; dy <= 4; dy++) begin
      expect_equal("lines equal along dy", result.score[offset_index(0, dy)], result.score[offset_index(0, 0)]);
    end
    expect_equal("lines pixels", pixels == sf, 1);

    sf = window_crop(win, 2, 0);
    run_tile(sf, win, result, pixels);
    $display("vertical lines shifted by 2: %s", fit_text(result.fit));
    expect_equal("shifted lines dx16", $signed(result.fit.dx16), 32);
    expect_equal("shifted lines dy16", $signed(result.fit.dy16), 0);
  endtask

  task automatic check_anti_correlated();
    texture_t texture;
    window_t win;
    subfield_t sf;
    subfield_t pixels;
    tile_result_t result;
    texture = random_texture(1'b0);
    win = texture_window(texture);
    sf = invert_subfield(window_crop(win, 0, 0));
    run_tile(sf, win, result, pixels);
    $display("anti-correlated: %s", fit_text(result.fit));
    expect_equal("anti-correlated centre", result.score[offset_index(0, 0)], -32768);
    expect_equal("anti-correlated centre sat", result.sat[offset_index(0, 0)], 0);
    expect_equal("anti-correlated peak away from centre",
                 result.fit.dx16 == 0 && result.fit.dy16 == 0, 0);
  endtask

  // GATHER
  task automatic check_gather();
    subfield_t sf;
    subfield_t pixels;
    int expected;
    sf = random_subfield();

    gather(sf, 8'd0, 8'd0, pixels);
    expect_equal("gather identity", pixels == sf, 1);

    gather(sf, 8'd16, 8'd0, pixels);
    for (int y = 0; y < SF_SIDE; y++) begin
      for (int x = 0; x < SF_SIDE; x++) begin
        expect_equal("gather one pixel right", pixels[y * 64 + x], sf[y * 64 + (x == 0 ? 0 : x - 1)]);
      end
    end

    gather(sf, 8'd0, 8'(-8), pixels);
    for (int y = 0; y < SF_SIDE; y++) begin
      for (int x = 0; x < SF_SIDE; x++) begin
        int below = (y == 63) ? 63 : y + 1;
        expected = (int'(sf[y * 64 + x]) + int'(sf[below * 64 + x]) + 1) / 2;
        expect_equal("gather half pixel up", pixels[y * 64 + x], expected);
      end
    end

    gather(sf, 8'd72, 8'(-72), pixels);
    expected = (int'(sf[4 * 64]) + int'(sf[5 * 64]) + 1) / 2;
    expect_equal("gather corner clamp", pixels[0], expected);
    expected = (int'(sf[63 * 64 + 58]) + int'(sf[63 * 64 + 59]) + 1) / 2;
    expect_equal("gather far corner", pixels[63 * 64 + 63], expected);
  endtask

  // RECORD
  task automatic check_record();
    fit_t fit;
    logic [63:0] record;
    fit = '{dx16: 8'h85, dy16: 8'h3c, score: 16'h8123, edge_x: 1'b1, edge_y: 1'b0, flat: 1'b0, sat: 1'b1};
    record = east_record(fit, 16'hbeef, 5, 300, 16'h0000);
    expect_equal("record word", record, 64'hbeef_2cb9_8123_3c85);
    expect_equal("tile record", tile_record(fit, 16'hbeef), 52'hbeef_9_8123_3c85);
    expect_equal("low score", low_score(fit, 16'h8124), 1);
    expect_equal("not low score", low_score(fit, 16'h8123), 0);
  endtask

  initial begin
    seed_random(32'd7);
    check_square_root();
    check_rounding();
    check_record();
    check_gather();
    check_flat_cases();
    check_line_window();
    check_anti_correlated();
    check_integer_shifts();
    check_subpixel_shifts();
    if (errors == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
