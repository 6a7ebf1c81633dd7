// Configuration crossing from hclk to clk by request and acknowledge with held data.
module sfa_cfg_cdc #(
  parameter int WIDTH = 25
) (
  // Fabric side
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             compute_in_reset,  // compute reset seen through a synchronizer
  input  logic             send,              // registers changed in the previous cycle
  input  logic [WIDTH-1:0] config_in,
  output logic             busy,

  // Compute side
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fabric_in_reset,   // hresetn seen through a synchronizer
  input  logic [WIDTH-1:0] config_reset,
  output logic [WIDTH-1:0] config_out
);

  logic acknowledge;
  logic request_sync;

  // FABRIC SIDE

  logic             request;
  logic             launch;
  logic             pending;
  logic             acknowledge_sync;
  logic             in_flight;
  logic             start;
  logic [WIDTH-1:0] held;

  sfa_sync u_acknowledge_sync (
    .clk      (hclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign in_flight = launch || (request != acknowledge_sync);
  assign busy = pending || in_flight;
  assign start = hresetn && !compute_in_reset && pending && !in_flight;

  // A send is pending out of either reset, so both sides agree again afterwards
  always_ff @(posedge hclk) begin
    if (!hresetn || compute_in_reset) begin
      request <= 1'b0;
      launch <= 1'b0;
      pending <= 1'b1;
    end else begin
      if (launch) begin
        request <= !request;
        launch <= 1'b0;
      end else if (start) begin
        launch <= 1'b1;
      end
      if (send) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
    end
  end

  // Held data is loaded one cycle before the request toggles
  always_ff @(posedge hclk) begin
    if (start) begin
      held <= config_in;
    end
  end

  // COMPUTE SIDE

  sfa_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || fabric_in_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_out <= config_reset;
    end else if (!fabric_in_reset && request_sync != acknowledge) begin
      config_out <= held;
    end
  end

endmodule
