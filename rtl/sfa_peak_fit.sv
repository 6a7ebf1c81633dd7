// Peak of the 81 scores and its subpixel parabola fit.
module sfa_peak_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        job_start,
  input  logic        score_valid,
  input  logic [6:0]  score_offset,
  input  logic [15:0] score,
  input  logic        score_flat,
  input  logic        score_sat,
  output logic        fit_valid,
  output logic [7:0]  fit_dx16,
  output logic [7:0]  fit_dy16,
  output logic [15:0] fit_score,
  output logic        fit_edge_x,
  output logic        fit_edge_y,
  output logic        fit_flat,
  output logic        fit_sat
);

  localparam int OFFSETS = 81;

  // INPUT REGISTER
  logic        in_valid;
  logic [6:0]  in_offset;
  logic [15:0] in_score;
  logic        in_flat;
  logic        in_sat;
  logic [3:0]  in_column;     // dx + 4
  logic [3:0]  in_row;        // dy + 4
  logic [3:0]  in_distance;   // |dx| + |dy|

  function automatic logic [3:0] row_of(input logic [6:0] offset);
    logic [3:0] row;
    row = '0;
    for (int k = 1; k < 9; k++) begin
      if (offset >= 7'(9 * k)) begin
        row = 4'(k);
      end
    end
    return row;
  endfunction

  function automatic logic [3:0] distance_of(input logic [3:0] index);
    return (index >= 4'd4) ? index - 4'd4 : 4'd4 - index;
  endfunction

  logic [3:0] score_row;
  logic [3:0] score_column;

  assign score_row = row_of(score_offset);
  assign score_column = 4'(score_offset - 7'(9 * score_row));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= score_valid && !job_start;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      in_offset <= score_offset;
      in_score <= score;
      in_flat <= score_flat;
      in_sat <= score_sat;
      in_column <= score_column;
      in_row <= score_row;
      in_distance <= distance_of(score_column) + distance_of(score_row);
    end
  end

  // RUNNING PEAK
  // Order: larger score, then smaller |dx| + |dy|, then lower offset. The keys are unique,
  // so the peak does not depend on the order in which the scores arrive.
  logic        best_valid;
  logic [6:0]  best_offset;
  logic [15:0] best_score;
  logic        best_flat;
  logic        best_sat;
  logic [3:0]  best_column;
  logic [3:0]  best_row;
  logic [3:0]  best_distance;
  logic [6:0]  received;
  logic [26:0] in_key;
  logic [26:0] best_key;
  logic        better;

  assign in_key = {!in_score[15], in_score[14:0], ~in_distance, ~in_offset};
  assign best_key = {!best_score[15], best_score[14:0], ~best_distance, ~best_offset};
  assign better = !best_valid || in_key > best_key;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      best_valid <= 1'b0;
      received <= '0;
    end else if (in_valid) begin
      best_valid <= 1'b1;
      received <= received + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && better) begin
      best_offset <= in_offset;
      best_score <= in_score;
      best_flat <= in_flat;
      best_sat <= in_sat;
      best_column <= in_column;
      best_row <= in_row;
      best_distance <= in_distance;
    end
  end

  // SCORE STORE
  logic [6:0]  read_offset;
  logic [15:0] read_score;

  sfa_peak_store u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (in_valid),
    .write_offset (in_offset),
    .write_score  (in_score),
    .read_offset  (read_offset),
    .read_score   (read_score)
  );

  // NEIGHBOUR READS
  // Four reads, left, right, up and down of the peak, one per cycle. A neighbour
  // outside the grid is read but never used, because that axis is an edge.
  logic        fitting;
  logic [2:0]  read_step;
  logic [15:0] left;
  logic [15:0] right;
  logic [15:0] up;
  logic [15:0] down;
  logic        axes_start;

  always_comb begin
    case (read_step)
      3'd0: read_offset = best_offset - 7'd1;
      3'd1: read_offset = best_offset + 7'd1;
      3'd2: read_offset = best_offset - 7'd9;
      default: read_offset = best_offset + 7'd9;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      fitting <= 1'b0;
      read_step <= '0;
      axes_start <= 1'b0;
    end else begin
      axes_start <= 1'b0;
      if (!fitting && in_valid && received == 7'(OFFSETS - 1)) begin
        fitting <= 1'b1;
        read_step <= '0;
      end else if (fitting && read_step != 3'd4) begin
        read_step <= read_step + 3'd1;
        axes_start <= read_step == 3'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fitting) begin
      case (read_step)
        3'd0: left <= read_score;
        3'd1: right <= read_score;
        3'd2: up <= read_score;
        3'd3: down <= read_score;
        default: ;
      endcase
    end
  end

  // AXIS FITS
  logic       x_done;
  logic       y_done;
  logic [4:0] x_fraction;
  logic [4:0] y_fraction;

  sfa_peak_axis u_axis_x (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (axes_start),
    .previous (left),
    .centre   (best_score),
    .next     (right),
    .done     (x_done),
    .fraction (x_fraction)
  );

  sfa_peak_axis u_axis_y (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (axes_start),
    .previous (up),
    .centre   (best_score),
    .next     (down),
    .done     (y_done),
    .fraction (y_fraction)
  );

  // RESULT
  logic       edge_x;
  logic       edge_y;
  logic [7:0] whole_x;
  logic [7:0] whole_y;

  assign edge_x = best_column == 4'd0 || best_column == 4'd8;
  assign edge_y = best_row == 4'd0 || best_row == 4'd8;
  assign whole_x = {best_column, 4'b0} - 8'd64;
  assign whole_y = {best_row, 4'b0} - 8'd64;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= x_done && y_done && !job_start;
    end
  end

  always_ff @(posedge clk) begin
    if (x_done && y_done) begin
      fit_score <= best_score;
      fit_sat <= best_sat;
      fit_flat <= best_flat;
      fit_edge_x <= edge_x && !best_flat;
      fit_edge_y <= edge_y && !best_flat;
      if (best_flat) begin
        fit_dx16 <= '0;
        fit_dy16 <= '0;
      end else begin
        fit_dx16 <= whole_x + (edge_x ? 8'd0 : 8'(signed'(x_fraction)));
        fit_dy16 <= whole_y + (edge_y ? 8'd0 : 8'(signed'(y_fraction)));
      end
    end
  end

endmodule
