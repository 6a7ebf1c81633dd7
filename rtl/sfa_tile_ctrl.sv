// Job sequencing of the tile: SRAM ownership, record request and gather start.
module sfa_tile_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic job_valid,      // from the boundary register
  input  logic ref_done,       // last reference read has returned
  input  logic fit_valid,
  input  logic grant,          // px_ready from the boundary register
  input  logic gather_done,
  output logic job_start,
  output logic job_free,
  output logic sf_free,
  output logic ref_free,
  output logic record_load,
  output logic rec_valid,
  output logic gather_start
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    REQUEST,
    GATHER
  } state_t;

  state_t state_q;
  logic   sf_held_q;
  logic   ref_held_q;

  // The job starts in the cycle that job_valid leaves the boundary register.
  assign job_start = state_q == IDLE && job_valid;
  assign record_load = state_q == RUN && fit_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      sf_held_q <= 1'b0;
      ref_held_q <= 1'b0;
      rec_valid <= 1'b0;
      gather_start <= 1'b0;
    end else begin
      gather_start <= 1'b0;

      case (state_q)
        IDLE: begin
          if (job_valid) begin
            sf_held_q <= 1'b1;
            ref_held_q <= 1'b1;
            state_q <= RUN;
          end
        end
        RUN: begin
          if (fit_valid) begin
            rec_valid <= 1'b1;
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (grant) begin
            rec_valid <= 1'b0;
            gather_start <= 1'b1;
            state_q <= GATHER;
          end
        end
        GATHER: begin
          if (gather_done) begin
            sf_held_q <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase

      if (state_q != IDLE && ref_done) begin
        ref_held_q <= 1'b0;
      end
    end
  end

  // OWNERSHIP
  assign job_free = !ref_held_q;
  assign sf_free = !sf_held_q;
  assign ref_free = !ref_held_q;

endmodule
