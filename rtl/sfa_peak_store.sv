// Score store of the 81 offsets, one clock gate per entry.
module sfa_peak_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [6:0]  write_offset,
  input  logic [15:0] write_score,
  input  logic [6:0]  read_offset,   // offsets above 80 read as 0
  output logic [15:0] read_score
);

  localparam int OFFSETS = 81;

  logic [15:0] entries [OFFSETS];

  // ENTRIES
  // The gate replaces a load mux on every entry bit.
  for (genvar o = 0; o < OFFSETS; o++) begin : g_entry
    logic        gated_clk;
    logic [15:0] value;

    sfa_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((write && write_offset == 7'(o)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_score;
    end

    assign entries[o] = value;
  end

  // READ
  assign read_score = (read_offset < 7'(OFFSETS)) ? entries[read_offset] : '0;

endmodule
