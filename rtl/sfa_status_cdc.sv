// Status crossing from clk to hclk, refreshed continuously by request and acknowledge.
module sfa_status_cdc #(
  parameter int WIDTH = 57
) (
  // Compute side
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fabric_in_reset,   // hresetn seen through a synchronizer
  input  logic [WIDTH-1:0] status_in,

  // Fabric side
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             compute_in_reset,  // compute reset seen through a synchronizer
  output logic [WIDTH-1:0] status_out
);

  logic acknowledge;
  logic request_sync;

  // COMPUTE SIDE

  logic             request;
  logic             launch;
  logic             acknowledge_sync;
  logic             start;
  logic [WIDTH-1:0] held;

  sfa_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Held data changes only while no capture can be under way, never in either reset
  assign start = rst_n && !fabric_in_reset && !launch && (request == acknowledge_sync);

  always_ff @(posedge clk) begin
    if (!rst_n || fabric_in_reset) begin
      request <= 1'b0;
      launch <= 1'b0;
    end else if (launch) begin
      request <= !request;
      launch <= 1'b0;
    end else if (start) begin
      launch <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held <= status_in;
    end
  end

  // FABRIC SIDE

  sfa_sync u_request_sync (
    .clk      (hclk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The snapshot clears with the compute reset, as do the counters behind it
  always_ff @(posedge hclk) begin
    if (!hresetn || compute_in_reset) begin
      acknowledge <= 1'b0;
      status_out <= '0;
    end else if (request_sync != acknowledge) begin
      acknowledge <= request_sync;
      status_out <= held;
    end
  end

endmodule
