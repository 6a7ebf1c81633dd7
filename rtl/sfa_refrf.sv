// Reference-row register file with one write port per half and one read port per lane.
module sfa_refrf #(
  parameter int LANES = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            write_valid,  // port h writes half h
  input  logic [1:0][2:0]       write_slot,
  input  logic [1:0][31:0]      write_data,
  input  logic [LANES-1:0]      lane_clk,
  input  logic [4:0]            pixel_x,
  input  logic                  row_half,
  input  logic [LANES-1:0][3:0] lane_dxp4,
  input  logic [LANES-1:0]      lane_row_b,
  input  logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0][7:0] operand
);

  logic [15:0][31:0] entries;

  // STORAGE
  // Each entry has its own clock gate, so the data flops need no enable mux.
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic entry_clk;
      logic [31:0] data_q;

      sfa_clock_gate u_gate (
        .clk        (clk),
        .enable     ((write_valid[h] && write_slot[h] == 3'(s)) || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= write_data[h];
      end

      assign entries[h * 8 + s] = data_q;
    end
  end

  // READ PORTS
  for (genvar k = 0; k < LANES; k++) begin : g_read
    sfa_refrf_port u_port (
      .clk     (lane_clk[k]),
      .entries (entries),
      .pixel_x (pixel_x),
      .row_half(row_half),
      .dxp4    (lane_dxp4[k]),
      .row_b   (lane_row_b[k]),
      .valid   (lane_valid[k]),
      .operand (operand[k])
    );
  end

endmodule
