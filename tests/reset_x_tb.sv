`timescale 1ns/1ps

module reset_x_tb;

  localparam real COMPUTE_RESET_NS = 24.0;
  localparam int FABRIC_RESET_EDGES = 4;
  localparam int WATCH_CYCLES = 400;
  localparam real DRIVE_DELAY_NS = 0.05;

  // CLOCKS
  // Both run from time 0. The first hclk edge comes one period in, so the
  // four edges of the shortest fabric reset also span 16 ns.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  initial begin
    #(2.37);
    forever begin
      #2.0;
      hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  // Every flop and both resets start unknown. The streams and the bus stay idle.
  logic         rst_n;
  logic         hresetn;
  wire          sf_ready;
  wire          ref_ready;
  wire          px_valid;
  wire  [127:0] px_data;
  wire          rec_valid;
  wire  [63:0]  rec_data;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire  [8:0]   scan_out;

  sfa_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out),
    .sf_valid  (1'b0),
    .sf_ready  (sf_ready),
    .sf_data   (256'd0),
    .sf_id     (16'd0),
    .ref_valid (1'b0),
    .ref_ready (ref_ready),
    .ref_data  (256'd0),
    .px_valid  (px_valid),
    .px_data   (px_data),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .hsel      (1'b0),
    .haddr     (8'd0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'b010),
    .hwdata    (32'd0),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // WATCHED SIGNALS
  // Tile outputs as the top sees them, and tile 0's own ports by name
  wire [7:0] tile_job_free = dut.job_free;
  wire [7:0] tile_sf_free = dut.sf_free;
  wire [7:0] tile_ref_free = dut.ref_free;
  wire [7:0] tile_rec_valid = dut.tile_rec_valid;
  wire [7:0] tile_px_valid = dut.tile_px_valid;
  wire [4:0] tile0_outputs = {dut.u_tile0.job_free, dut.u_tile0.sf_free, dut.u_tile0.ref_free,
                              dut.u_tile0.rec_valid, dut.u_tile0.px_valid};

  wire [3:0]  compute_outputs = {sf_ready, ref_ready, px_valid, rec_valid};
  wire [44:0] tile_outputs = {tile_job_free, tile_sf_free, tile_ref_free, tile_rec_valid, tile_px_valid,
                              tile0_outputs};
  wire [1:0]  fabric_outputs = {hreadyout, hresp};

  // CHECKS
  // Each domain is watched from the end of its first reset to the end of the
  // run, at every change and not only at clock edges
  bit compute_watch = 1'b0;
  bit fabric_watch = 1'b0;
  int errors = 0;
  int compute_samples = 0;
  int fabric_samples = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps, cycle %0d: %s", $time, cycle, message);
    end
  endtask

  always @(compute_outputs or tile_outputs or compute_watch) begin
    if (compute_watch) begin
      if ($isunknown(compute_outputs)) begin
        fail($sformatf("top outputs {sf_ready, ref_ready, px_valid, rec_valid} = %b", compute_outputs));
      end
      if ($isunknown(tile_outputs)) begin
        fail($sformatf("tile outputs job_free %b sf_free %b ref_free %b rec_valid %b px_valid %b, u_tile0 %b",
                       tile_job_free, tile_sf_free, tile_ref_free, tile_rec_valid, tile_px_valid, tile0_outputs));
      end
      if (px_valid !== 1'b0 || rec_valid !== 1'b0) begin
        fail($sformatf("px_valid %b rec_valid %b with no job given", px_valid, rec_valid));
      end
      if (tile_px_valid !== 8'd0 || tile_rec_valid !== 8'd0 || tile0_outputs[1:0] !== 2'b00) begin
        fail($sformatf("tile px_valid %b rec_valid %b with no job given", tile_px_valid, tile_rec_valid));
      end
    end
  end

  always @(fabric_outputs or fabric_watch) begin
    if (fabric_watch && $isunknown(fabric_outputs)) begin
      fail($sformatf("hreadyout %b hresp %b", hreadyout, hresp));
    end
  end

  always @(posedge clk) begin
    if (compute_watch) begin
      compute_samples++;
    end
  end

  always @(posedge hclk) begin
    if (fabric_watch) begin
      fabric_samples++;
    end
  end

  // RESETS
  task automatic fabric_reset();
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b0;
    repeat (FABRIC_RESET_EDGES) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
  endtask

  // rst_n falls and rises between clk edges, as it is asynchronous
  task automatic compute_reset();
    @(posedge clk);
    #(0.23);
    rst_n = 1'b0;
    #(COMPUTE_RESET_NS);
    rst_n = 1'b1;
  endtask

  initial begin
    #(0.01);
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  // Power-up: both resets for their shortest lengths, the fabric released first
  initial begin
    #(0.01);
    repeat (FABRIC_RESET_EDGES) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
    fabric_watch = 1'b1;
    $display("hresetn released at %0.2f ns", $realtime);
  end

  initial begin
    #(0.01 + COMPUTE_RESET_NS);
    rst_n = 1'b1;
    compute_watch = 1'b1;
    $display("rst_n released at %0.2f ns", $realtime);

    // Each reset alone, then both together with rst_n released first
    repeat (WATCH_CYCLES) @(posedge clk);
    compute_reset();
    repeat (WATCH_CYCLES) @(posedge clk);
    fabric_reset();
    repeat (WATCH_CYCLES) @(posedge clk);
    fork
      compute_reset();
      begin
        #(5.0);
        fabric_reset();
      end
    join
    repeat (WATCH_CYCLES) @(posedge clk);

    $display("watched %0d clk and %0d hclk edges after the first release", compute_samples, fabric_samples);
    if (compute_samples < 3 * WATCH_CYCLES || fabric_samples < WATCH_CYCLES / 2) begin
      fail("too few edges watched");
    end
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("%0d errors", errors);
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
