// Subfield assembler top with eight correlation tiles, their SRAMs, feeder, merge and registers.
module sfa_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // West streams
  input  logic         sf_valid,
  output logic         sf_ready,
  input  logic [255:0] sf_data,
  input  logic [15:0]  sf_id,
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [255:0] ref_data,

  // East results
  output logic         px_valid,
  output logic [127:0] px_data,
  output logic         rec_valid,
  output logic [63:0]  rec_data,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata
);

  // COMPUTE RESET

  logic       rst_n_fast;
  logic       rst_n_stage;
  logic       rst_n_core;
  logic [1:0] row_reset_stage;
  logic       east_reset_stage;
  logic [7:0] slice_reset;
  logic       merge_reset;

  sfa_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_n_fast)
  );

  // Plain flops make both edges of the core reset synchronous
  always_ff @(posedge clk) begin
    rst_n_stage <= rst_n_fast;
    rst_n_core <= rst_n_stage;
  end

  // Reset pipe, one stage per row and one toward the east edge, then a copy per slice
  // for the tile, its margin and relay registers and its SRAM port registers, and one
  // for the merge. Every copy is two flops behind rst_n_core, as the row pipe was.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      row_reset_stage[r] <= rst_n_core;
    end
    east_reset_stage <= rst_n_core;
    for (int t = 0; t < 8; t++) begin
      slice_reset[t] <= row_reset_stage[t / 4];
    end
    merge_reset <= east_reset_stage;
  end

  // RESET VIEWS ACROSS DOMAINS

  logic rst_n_core_hclk;
  logic hresetn_clk;
  logic compute_in_reset;
  logic fabric_in_reset;

  sfa_sync u_compute_reset_sync (
    .clk      (hclk),
    .async_in (rst_n_core),
    .sync_out (rst_n_core_hclk)
  );

  sfa_sync u_fabric_reset_sync (
    .clk      (clk),
    .async_in (hresetn),
    .sync_out (hresetn_clk)
  );

  assign compute_in_reset = !rst_n_core_hclk;
  assign fabric_in_reset = !hresetn_clk;

  // CONTROL REGISTERS

  logic        fabric_enable;
  logic [7:0]  fabric_mask;
  logic [15:0] fabric_score_min;
  logic        config_changed;
  logic        config_busy;
  logic [7:0]  status_tile_busy;
  logic        status_idle;
  logic [31:0] status_done_count;
  logic [15:0] status_last_id;

  sfa_ahb_regs u_ahb_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .ctrl_enable      (fabric_enable),
    .ctrl_mask        (fabric_mask),
    .score_min        (fabric_score_min),
    .config_changed   (config_changed),
    .config_busy      (config_busy),
    .compute_in_reset (compute_in_reset),
    .tile_busy        (status_tile_busy),
    .idle             (status_idle),
    .done_count       (status_done_count),
    .last_id          (status_last_id)
  );

  // Compute copy starts disabled and follows the fabric registers once they arrive
  localparam logic [24:0] CONFIG_RESET = {16'h8000, 8'hFF, 1'b0};

  logic        enable;
  logic [7:0]  mask;
  logic [15:0] score_min;

  sfa_cfg_cdc #(
    .WIDTH (25)
  ) u_cfg_cdc (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .compute_in_reset (compute_in_reset),
    .send             (config_changed),
    .config_in        ({fabric_score_min, fabric_mask, fabric_enable}),
    .busy             (config_busy),
    .clk              (clk),
    .rst_n            (rst_n_core),
    .fabric_in_reset  (fabric_in_reset),
    .config_reset     (CONFIG_RESET),
    .config_out       ({score_min, mask, enable})
  );

  logic [7:0]  tile_busy;
  logic        merge_busy;
  logic [31:0] done_count;
  logic [15:0] last_id;
  logic        idle;

  assign idle = !(|tile_busy) && !merge_busy;

  sfa_status_cdc #(
    .WIDTH (57)
  ) u_status_cdc (
    .clk              (clk),
    .rst_n            (rst_n_core),
    .fabric_in_reset  (fabric_in_reset),
    .status_in        ({last_id, done_count, idle, tile_busy}),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .compute_in_reset (compute_in_reset),
    .status_out       ({status_last_id, status_done_count, status_idle, status_tile_busy})
  );

  // TILE SIGNALS

  logic [7:0]        job_valid;
  logic [3:0][15:0]  job_id;
  logic [7:0]        job_free;
  logic [7:0]        sf_free;
  logic [7:0]        ref_free;
  logic [7:0]        sfm_rd;
  logic [7:0][7:0]   sfm_addr;
  logic [7:0][127:0] sfm_rdata;
  logic [7:0]        rfm_rd;
  logic [7:0][7:0]   rfm_addr;
  logic [7:0][255:0] rfm_rdata;
  logic [7:0]        tile_px_valid;
  logic [7:0][127:0] tile_px_data;
  logic [7:0]        tile_px_ready;
  logic [7:0]        tile_rec_valid;
  logic [7:0][51:0]  tile_rec_data;
  logic [7:0][3:0]   tile_scan_in;
  logic [7:0][3:0]   tile_scan_out;

  // FEEDER

  logic              sf_ready_reg;
  logic              ref_ready_reg;
  logic [7:0]        sf_write;
  logic [3:0][7:0]   sf_address;
  logic [3:0][127:0] sf_write_data;
  logic [7:0]        ref_write;
  logic [3:0][7:0]   ref_address;
  logic [3:0][255:0] ref_write_data;

  sfa_feeder u_feeder (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .slice_rst_n    (slice_reset),
    .scan_en        (scan_en),
    .enable         (enable),
    .mask           (mask),
    .sf_valid       (sf_valid),
    .sf_data        (sf_data),
    .sf_id          (sf_id),
    .sf_ready_reg   (sf_ready_reg),
    .ref_valid      (ref_valid),
    .ref_data       (ref_data),
    .ref_ready_reg  (ref_ready_reg),
    .tile_job_free  (job_free),
    .tile_sf_free   (sf_free),
    .tile_ref_free  (ref_free),
    .job_valid      (job_valid),
    .job_id         (job_id),
    .sf_write       (sf_write),
    .sf_address     (sf_address),
    .sf_write_data  (sf_write_data),
    .ref_write      (ref_write),
    .ref_address    (ref_address),
    .ref_write_data (ref_write_data),
    .tile_busy      (tile_busy)
  );

  // The fast reset drops both ready outputs at once, ahead of the synchronous clear
  assign sf_ready = sf_ready_reg && rst_n_fast;
  assign ref_ready = ref_ready_reg && rst_n_fast;

  // SRAM PORTS

  logic [7:0]      sf_enable;
  logic [7:0]      sf_write_enable;
  logic [7:0][7:0] sf_port_address;
  logic [7:0]      ref_enable;
  logic [7:0]      ref_write_enable;
  logic [7:0][7:0] ref_port_address;

  // The tile's free outputs hand each SRAM port to the feeder or to the tile
  for (genvar t = 0; t < 8; t++) begin : g_port
    assign sf_enable[t] = sf_free[t] ? sf_write[t] : sfm_rd[t];
    assign sf_write_enable[t] = sf_free[t] && sf_write[t];
    assign sf_port_address[t] = sf_free[t] ? sf_address[t / 2] : sfm_addr[t];
    assign ref_enable[t] = ref_free[t] ? ref_write[t] : rfm_rd[t];
    assign ref_write_enable[t] = ref_free[t] && ref_write[t];
    assign ref_port_address[t] = ref_free[t] ? ref_address[t / 2] : rfm_addr[t];
  end

  // SUBFIELD SRAMS

  sfa_sram_sf u_sram_sf0 (
    .clk          (clk),
    .chip_enable  (sf_enable[0]),
    .write_enable (sf_write_enable[0]),
    .address      (sf_port_address[0]),
    .write_data   (sf_write_data[0]),
    .read_data    (sfm_rdata[0])
  );

  sfa_sram_sf u_sram_sf1 (
    .clk          (clk),
    .chip_enable  (sf_enable[1]),
    .write_enable (sf_write_enable[1]),
    .address      (sf_port_address[1]),
    .write_data   (sf_write_data[0]),
    .read_data    (sfm_rdata[1])
  );

  sfa_sram_sf u_sram_sf2 (
    .clk          (clk),
    .chip_enable  (sf_enable[2]),
    .write_enable (sf_write_enable[2]),
    .address      (sf_port_address[2]),
    .write_data   (sf_write_data[1]),
    .read_data    (sfm_rdata[2])
  );

  sfa_sram_sf u_sram_sf3 (
    .clk          (clk),
    .chip_enable  (sf_enable[3]),
    .write_enable (sf_write_enable[3]),
    .address      (sf_port_address[3]),
    .write_data   (sf_write_data[1]),
    .read_data    (sfm_rdata[3])
  );

  sfa_sram_sf u_sram_sf4 (
    .clk          (clk),
    .chip_enable  (sf_enable[4]),
    .write_enable (sf_write_enable[4]),
    .address      (sf_port_address[4]),
    .write_data   (sf_write_data[2]),
    .read_data    (sfm_rdata[4])
  );

  sfa_sram_sf u_sram_sf5 (
    .clk          (clk),
    .chip_enable  (sf_enable[5]),
    .write_enable (sf_write_enable[5]),
    .address      (sf_port_address[5]),
    .write_data   (sf_write_data[2]),
    .read_data    (sfm_rdata[5])
  );

  sfa_sram_sf u_sram_sf6 (
    .clk          (clk),
    .chip_enable  (sf_enable[6]),
    .write_enable (sf_write_enable[6]),
    .address      (sf_port_address[6]),
    .write_data   (sf_write_data[3]),
    .read_data    (sfm_rdata[6])
  );

  sfa_sram_sf u_sram_sf7 (
    .clk          (clk),
    .chip_enable  (sf_enable[7]),
    .write_enable (sf_write_enable[7]),
    .address      (sf_port_address[7]),
    .write_data   (sf_write_data[3]),
    .read_data    (sfm_rdata[7])
  );

  // REFERENCE SRAMS

  sfa_sram_ref u_sram_ref0 (
    .clk          (clk),
    .chip_enable  (ref_enable[0]),
    .write_enable (ref_write_enable[0]),
    .address      (ref_port_address[0]),
    .write_data   (ref_write_data[0]),
    .read_data    (rfm_rdata[0])
  );

  sfa_sram_ref u_sram_ref1 (
    .clk          (clk),
    .chip_enable  (ref_enable[1]),
    .write_enable (ref_write_enable[1]),
    .address      (ref_port_address[1]),
    .write_data   (ref_write_data[0]),
    .read_data    (rfm_rdata[1])
  );

  sfa_sram_ref u_sram_ref2 (
    .clk          (clk),
    .chip_enable  (ref_enable[2]),
    .write_enable (ref_write_enable[2]),
    .address      (ref_port_address[2]),
    .write_data   (ref_write_data[1]),
    .read_data    (rfm_rdata[2])
  );

  sfa_sram_ref u_sram_ref3 (
    .clk          (clk),
    .chip_enable  (ref_enable[3]),
    .write_enable (ref_write_enable[3]),
    .address      (ref_port_address[3]),
    .write_data   (ref_write_data[1]),
    .read_data    (rfm_rdata[3])
  );

  sfa_sram_ref u_sram_ref4 (
    .clk          (clk),
    .chip_enable  (ref_enable[4]),
    .write_enable (ref_write_enable[4]),
    .address      (ref_port_address[4]),
    .write_data   (ref_write_data[2]),
    .read_data    (rfm_rdata[4])
  );

  sfa_sram_ref u_sram_ref5 (
    .clk          (clk),
    .chip_enable  (ref_enable[5]),
    .write_enable (ref_write_enable[5]),
    .address      (ref_port_address[5]),
    .write_data   (ref_write_data[2]),
    .read_data    (rfm_rdata[5])
  );

  sfa_sram_ref u_sram_ref6 (
    .clk          (clk),
    .chip_enable  (ref_enable[6]),
    .write_enable (ref_write_enable[6]),
    .address      (ref_port_address[6]),
    .write_data   (ref_write_data[3]),
    .read_data    (rfm_rdata[6])
  );

  sfa_sram_ref u_sram_ref7 (
    .clk          (clk),
    .chip_enable  (ref_enable[7]),
    .write_enable (ref_write_enable[7]),
    .address      (ref_port_address[7]),
    .write_data   (ref_write_data[3]),
    .read_data    (rfm_rdata[7])
  );

  // TILES

  // Top chain k threads the four chains of tile k
  for (genvar t = 0; t < 8; t++) begin : g_scan
    assign tile_scan_in[t] = {tile_scan_out[t][2:0], scan_in[t]};
    assign scan_out[t] = tile_scan_out[t][3];
  end

  sfa_tile u_tile0 (
    .clk       (clk),
    .rst_n     (slice_reset[0]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[0]),
    .scan_out  (tile_scan_out[0]),
    .job_valid (job_valid[0]),
    .job_id    (job_id[0]),
    .job_free  (job_free[0]),
    .sf_free   (sf_free[0]),
    .ref_free  (ref_free[0]),
    .sfm_rd    (sfm_rd[0]),
    .sfm_addr  (sfm_addr[0]),
    .sfm_rdata (sfm_rdata[0]),
    .rfm_rd    (rfm_rd[0]),
    .rfm_addr  (rfm_addr[0]),
    .rfm_rdata (rfm_rdata[0]),
    .rec_valid (tile_rec_valid[0]),
    .rec_data  (tile_rec_data[0]),
    .px_ready  (tile_px_ready[0]),
    .px_valid  (tile_px_valid[0]),
    .px_data   (tile_px_data[0])
  );

  sfa_tile u_tile1 (
    .clk       (clk),
    .rst_n     (slice_reset[1]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[1]),
    .scan_out  (tile_scan_out[1]),
    .job_valid (job_valid[1]),
    .job_id    (job_id[0]),
    .job_free  (job_free[1]),
    .sf_free   (sf_free[1]),
    .ref_free  (ref_free[1]),
    .sfm_rd    (sfm_rd[1]),
    .sfm_addr  (sfm_addr[1]),
    .sfm_rdata (sfm_rdata[1]),
    .rfm_rd    (rfm_rd[1]),
    .rfm_addr  (rfm_addr[1]),
    .rfm_rdata (rfm_rdata[1]),
    .rec_valid (tile_rec_valid[1]),
    .rec_data  (tile_rec_data[1]),
    .px_ready  (tile_px_ready[1]),
    .px_valid  (tile_px_valid[1]),
    .px_data   (tile_px_data[1])
  );

  sfa_tile u_tile2 (
    .clk       (clk),
    .rst_n     (slice_reset[2]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[2]),
    .scan_out  (tile_scan_out[2]),
    .job_valid (job_valid[2]),
    .job_id    (job_id[1]),
    .job_free  (job_free[2]),
    .sf_free   (sf_free[2]),
    .ref_free  (ref_free[2]),
    .sfm_rd    (sfm_rd[2]),
    .sfm_addr  (sfm_addr[2]),
    .sfm_rdata (sfm_rdata[2]),
    .rfm_rd    (rfm_rd[2]),
    .rfm_addr  (rfm_addr[2]),
    .rfm_rdata (rfm_rdata[2]),
    .rec_valid (tile_rec_valid[2]),
    .rec_data  (tile_rec_data[2]),
    .px_ready  (tile_px_ready[2]),
    .px_valid  (tile_px_valid[2]),
    .px_data   (tile_px_data[2])
  );

  sfa_tile u_tile3 (
    .clk       (clk),
    .rst_n     (slice_reset[3]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[3]),
    .scan_out  (tile_scan_out[3]),
    .job_valid (job_valid[3]),
    .job_id    (job_id[1]),
    .job_free  (job_free[3]),
    .sf_free   (sf_free[3]),
    .ref_free  (ref_free[3]),
    .sfm_rd    (sfm_rd[3]),
    .sfm_addr  (sfm_addr[3]),
    .sfm_rdata (sfm_rdata[3]),
    .rfm_rd    (rfm_rd[3]),
    .rfm_addr  (rfm_addr[3]),
    .rfm_rdata (rfm_rdata[3]),
    .rec_valid (tile_rec_valid[3]),
    .rec_data  (tile_rec_data[3]),
    .px_ready  (tile_px_ready[3]),
    .px_valid  (tile_px_valid[3]),
    .px_data   (tile_px_data[3])
  );

  sfa_tile u_tile4 (
    .clk       (clk),
    .rst_n     (slice_reset[4]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[4]),
    .scan_out  (tile_scan_out[4]),
    .job_valid (job_valid[4]),
    .job_id    (job_id[2]),
    .job_free  (job_free[4]),
    .sf_free   (sf_free[4]),
    .ref_free  (ref_free[4]),
    .sfm_rd    (sfm_rd[4]),
    .sfm_addr  (sfm_addr[4]),
    .sfm_rdata (sfm_rdata[4]),
    .rfm_rd    (rfm_rd[4]),
    .rfm_addr  (rfm_addr[4]),
    .rfm_rdata (rfm_rdata[4]),
    .rec_valid (tile_rec_valid[4]),
    .rec_data  (tile_rec_data[4]),
    .px_ready  (tile_px_ready[4]),
    .px_valid  (tile_px_valid[4]),
    .px_data   (tile_px_data[4])
  );

  sfa_tile u_tile5 (
    .clk       (clk),
    .rst_n     (slice_reset[5]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[5]),
    .scan_out  (tile_scan_out[5]),
    .job_valid (job_valid[5]),
    .job_id    (job_id[2]),
    .job_free  (job_free[5]),
    .sf_free   (sf_free[5]),
    .ref_free  (ref_free[5]),
    .sfm_rd    (sfm_rd[5]),
    .sfm_addr  (sfm_addr[5]),
    .sfm_rdata (sfm_rdata[5]),
    .rfm_rd    (rfm_rd[5]),
    .rfm_addr  (rfm_addr[5]),
    .rfm_rdata (rfm_rdata[5]),
    .rec_valid (tile_rec_valid[5]),
    .rec_data  (tile_rec_data[5]),
    .px_ready  (tile_px_ready[5]),
    .px_valid  (tile_px_valid[5]),
    .px_data   (tile_px_data[5])
  );

  sfa_tile u_tile6 (
    .clk       (clk),
    .rst_n     (slice_reset[6]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[6]),
    .scan_out  (tile_scan_out[6]),
    .job_valid (job_valid[6]),
    .job_id    (job_id[3]),
    .job_free  (job_free[6]),
    .sf_free   (sf_free[6]),
    .ref_free  (ref_free[6]),
    .sfm_rd    (sfm_rd[6]),
    .sfm_addr  (sfm_addr[6]),
    .sfm_rdata (sfm_rdata[6]),
    .rfm_rd    (rfm_rd[6]),
    .rfm_addr  (rfm_addr[6]),
    .rfm_rdata (rfm_rdata[6]),
    .rec_valid (tile_rec_valid[6]),
    .rec_data  (tile_rec_data[6]),
    .px_ready  (tile_px_ready[6]),
    .px_valid  (tile_px_valid[6]),
    .px_data   (tile_px_data[6])
  );

  sfa_tile u_tile7 (
    .clk       (clk),
    .rst_n     (slice_reset[7]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[7]),
    .scan_out  (tile_scan_out[7]),
    .job_valid (job_valid[7]),
    .job_id    (job_id[3]),
    .job_free  (job_free[7]),
    .sf_free   (sf_free[7]),
    .ref_free  (ref_free[7]),
    .sfm_rd    (sfm_rd[7]),
    .sfm_addr  (sfm_addr[7]),
    .sfm_rdata (sfm_rdata[7]),
    .rfm_rd    (rfm_rd[7]),
    .rfm_addr  (rfm_addr[7]),
    .rfm_rdata (rfm_rdata[7]),
    .rec_valid (tile_rec_valid[7]),
    .rec_data  (tile_rec_data[7]),
    .px_ready  (tile_px_ready[7]),
    .px_valid  (tile_px_valid[7]),
    .px_data   (tile_px_data[7])
  );

  // The fabric chain is stitched after placement
  assign scan_out[8] = 1'b0;

  // MERGE

  sfa_merge u_merge (
    .clk            (clk),
    .rst_n          (merge_reset),
    .port_rst_n     (rst_n_core),
    .slice_rst_n    (slice_reset),
    .scan_en        (scan_en),
    .score_min      (score_min),
    .tile_px_valid  (tile_px_valid),
    .tile_px_data   (tile_px_data),
    .tile_rec_valid (tile_rec_valid),
    .tile_rec_data  (tile_rec_data),
    .tile_px_ready  (tile_px_ready),
    .px_valid       (px_valid),
    .px_data        (px_data),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .done_count     (done_count),
    .last_id        (last_id),
    .busy           (merge_busy)
  );

endmodule
