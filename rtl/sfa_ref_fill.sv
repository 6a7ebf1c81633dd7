// Fill engine of one register-file half: reads reference beats and writes the chunks of each row.
module sfa_ref_fill #(
  parameter int LANES = 9,
  parameter bit HALF = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [3:0]   issue_column,  // x >> 2 of the next pixel to issue in the issue row
  input  logic         row_step,      // the issue row advances this cycle
  output logic         read_request,
  output logic [7:0]   read_beat,
  input  logic         read_grant,
  input  logic         read_return,   // read_data holds this engine's beat this cycle
  input  logic [255:0] read_data,
  output logic         write_valid,
  output logic [2:0]   write_slot,
  output logic [31:0]  write_data,
  output logic         row_ahead,     // the load for the issue row is complete
  output logic         row_current,   // the load in progress is for the issue row
  output logic [4:0]   chunk_count,
  output logic         finished
);

  typedef enum logic [2:0] {
    IDLE,
    FIND,
    PLACE,
    FETCH,
    WAIT,
    WRITE,
    DONE
  } state_t;

  state_t state_q;

  logic [3:0]       group_q;        // candidate row: group and subfield row
  logic [5:0]       y_q;
  logic [6:0]       row_q;          // reference row of the load
  logic [7:0]       beat_q;
  logic [2:0]       position_q;     // chunk position in the beat
  logic [4:0]       chunk_q;        // chunk in the reference row, 0..17
  logic [4:0]       count_q;
  logic signed [3:0] lead_q;        // candidate row minus issue row
  logic signed [3:0] previous_lead_q;
  logic             previous_valid_q;
  logic [7:0][31:0] staging_q;
  logic             staging_clk;
  logic             write_clk;

  logic [3:0]       first_row;
  logic             start_half;
  logic             two_rows;
  logic             last_group;
  logic             row_a_half;
  logic             used;
  logic             late_chunk;
  logic             slot_free;
  logic             write_go;
  logic             complete;
  logic             step;
  logic             step_done;

  sfa_group_table #(
    .LANES(LANES)
  ) u_table (
    .group       (group_q),
    .group_total (),
    .first_offset(),
    .size        (),
    .first_row   (first_row),
    .start_half  (start_half),
    .two_rows    (two_rows),
    .last        (last_group),
    .lane_dxp4   (),
    .lane_row_b  (),
    .lane_active ()
  );

  // CANDIDATE ROW
  // Half h holds reference row r of group g when (r + g) mod 2 = h. Row a is y + dy + 4 of the
  // group's first offset and row b the one below it.
  assign row_a_half = y_q[0] ^ start_half;
  assign used = (row_a_half == HALF) || two_rows;

  // SLOT RELEASE
  // Chunk j replaces chunk j - 8 of the same row, which no lane reads once x >= 4(j - 7).
  // Chunks 0 to 7 replace the previous row of this half, which must have left the issue.
  assign late_chunk = chunk_q >= 5'd8;
  assign slot_free = late_chunk ? (lead_q < 0 || (lead_q == 0 && {1'b0, issue_column} >= chunk_q - 5'd7))
                                : (!previous_valid_q || previous_lead_q < 0);
  assign write_go = state_q == WRITE && slot_free;
  assign complete = write_go && chunk_q == 5'd17;
  assign step = (state_q == FIND && !used) || complete;
  assign step_done = step && y_q == 6'd63 && last_group;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      group_q <= 4'd0;
      y_q <= 6'd0;
      row_q <= 7'd0;
      beat_q <= 8'd0;
      position_q <= 3'd0;
      chunk_q <= 5'd0;
      count_q <= 5'd0;
    end else if (start) begin
      state_q <= FIND;
      group_q <= 4'd0;
      y_q <= 6'd0;
      count_q <= 5'd0;
    end else begin
      if (step) begin
        count_q <= 5'd0;
        if (y_q == 6'd63) begin
          y_q <= 6'd0;
          group_q <= group_q + 4'd1;
        end else begin
          y_q <= y_q + 6'd1;
        end
      end

      if (write_go) begin
        chunk_q <= chunk_q + 5'd1;
        position_q <= position_q + 3'd1;
        if (!complete) begin
          count_q <= count_q + 5'd1;
        end
      end

      case (state_q)
        FIND: begin
          if (step_done) begin
            state_q <= DONE;
          end else if (used) begin
            row_q <= 7'(y_q) + 7'(first_row) + 7'(row_a_half != HALF);
            state_q <= PLACE;
          end
        end
        PLACE: begin
          beat_q <= {row_q, 1'b0} + 8'(row_q[6:2]);
          position_q <= {row_q[1:0], 1'b0};
          chunk_q <= 5'd0;
          state_q <= FETCH;
        end
        FETCH: begin
          if (read_grant) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (read_return) begin
            state_q <= WRITE;
          end
        end
        WRITE: begin
          if (step_done) begin
            state_q <= DONE;
          end else if (complete) begin
            state_q <= FIND;
          end else if (write_go && position_q == 3'd7) begin
            beat_q <= beat_q + 8'd1;
            state_q <= FETCH;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // DISTANCE TO THE ISSUE ROW
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      lead_q <= 4'sd0;
      previous_lead_q <= 4'sd0;
      previous_valid_q <= 1'b0;
    end else begin
      lead_q <= lead_q + (step ? 4'sd1 : 4'sd0) - (row_step ? 4'sd1 : 4'sd0);
      if (complete) begin
        previous_lead_q <= lead_q - (row_step ? 4'sd1 : 4'sd0);
        previous_valid_q <= 1'b1;
      end else if (previous_lead_q >= 0) begin
        previous_lead_q <= previous_lead_q - (row_step ? 4'sd1 : 4'sd0);
      end
    end
  end

  // STAGING REGISTER
  // This is the boundary register of rfm_rdata for this half.
  sfa_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (read_return || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_q <= read_data;
  end

  // WRITE PORT
  sfa_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (state_q == WRITE || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot <= chunk_q[2:0];
    write_data <= staging_q[position_q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_go;
    end
  end

  // STATUS
  assign read_request = state_q == FETCH;
  assign read_beat = beat_q;
  assign finished = state_q == DONE;
  assign row_ahead = finished || lead_q > 0;
  assign row_current = lead_q == 0;
  assign chunk_count = count_q;

endmodule
