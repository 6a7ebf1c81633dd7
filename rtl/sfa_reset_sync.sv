// Reset synchronizer that asserts at once and releases on clk.
module sfa_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic first_qn;
  logic second_qn;

  // RESETN low drives QN high, so each stage stores the inverse of the reset
  // level and is inverted again on the way out.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_async),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (~first_qn),
    .RESETN (rst_n_async),
    .SETN   (1'b1),
    .QN     (second_qn)
  );

  assign rst_n_sync = ~second_qn;

endmodule
