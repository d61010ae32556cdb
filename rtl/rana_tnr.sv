// Temporal denoise and demosaic engine, one flat hard macro.
module rana_tnr #(
  parameter int SAD_COLUMNS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cur_valid,
  output logic        cur_ready,
  input  logic [23:0] cur_data,

  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [47:0] ref_data,

  output logic        wb_valid,
  input  logic        wb_ready,
  output logic [23:0] wb_data,

  output logic        rgb_valid,
  input  logic        rgb_ready,
  output logic [71:0] rgb_data,

  input  logic        aclk,
  input  logic        aresetn,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic axi_rst_n;

  rana_reset u_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .aclk       (aclk),
    .aresetn    (aresetn),
    .scan_mode  (scan_mode),
    .core_rst_n (core_rst_n),
    .axi_rst_n  (axi_rst_n)
  );

  // Chains are stitched after synthesis and replace these ties.
  assign scan_out = 8'h00;

  // SETTINGS
  logic         apply;
  logic         shadow_new;
  logic         set_enable;
  logic         set_first;
  logic [6:0]   set_width;
  logic [6:0]   set_height;
  logic [13:0]  set_threshold;
  logic [31:0]  set_inv;
  logic [127:0] set_weight;
  logic         engine_idle;
  logic         frame_done;

  rana_config u_cfg (
    .aclk          (aclk),
    .axi_rst_n     (axi_rst_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .apply         (apply),
    .shadow_new    (shadow_new),
    .set_enable    (set_enable),
    .set_first     (set_first),
    .set_width     (set_width),
    .set_height    (set_height),
    .set_threshold (set_threshold),
    .set_inv       (set_inv),
    .set_weight    (set_weight),
    .engine_idle   (engine_idle),
    .frame_done    (frame_done)
  );

  // MEMORY PORTS
  logic         cur_wr_en;
  logic [7:0]   cur_wr_addr;
  logic [47:0]  cur_wr_data;
  logic         cur_rd_en;
  logic [7:0]   cur_rd_addr;
  logic [47:0]  cur_rd_data;

  logic         ref0_wr_en;
  logic [7:0]   ref0_wr_addr;
  logic [47:0]  ref0_wr_data;
  logic         ref0_rd_en;
  logic [7:0]   ref0_rd_addr;
  logic [47:0]  ref0_rd_data;
  logic         ref1_wr_en;
  logic [7:0]   ref1_wr_addr;
  logic [47:0]  ref1_wr_data;
  logic         ref1_rd_en;
  logic [7:0]   ref1_rd_addr;
  logic [47:0]  ref1_rd_data;

  logic         luma_wr_en;
  logic [5:0]   luma_wr_addr;
  logic [63:0]  luma_wr_data;
  logic         luma_rd_en;
  logic [5:0]   luma_rd_addr;
  logic [63:0]  luma_rd_data;

  logic         vec_wr_en;
  logic [7:0]   vec_wr_addr;
  logic [31:0]  vec_wr_data;
  logic         vec_rd_en;
  logic [7:0]   vec_rd_addr;
  logic [31:0]  vec_rd_data;

  logic         line0_wr_en;
  logic [8:0]   line0_wr_addr;
  logic [63:0]  line0_wr_data;
  logic         line0_rd_en;
  logic [8:0]   line0_rd_addr;
  logic [63:0]  line0_rd_data;
  logic         line1_wr_en;
  logic [8:0]   line1_wr_addr;
  logic [63:0]  line1_wr_data;
  logic         line1_rd_en;
  logic [8:0]   line1_rd_addr;
  logic [63:0]  line1_rd_data;
  logic         line2_wr_en;
  logic [8:0]   line2_wr_addr;
  logic [63:0]  line2_wr_data;
  logic         line2_rd_en;
  logic [8:0]   line2_rd_addr;
  logic [63:0]  line2_rd_data;

  // TILE CONTROL
  logic         phase;
  logic         frame_start;
  logic         frame_active;
  logic [13:0]  ref_slabs_done;
  logic [6:0]   ref_beat;
  logic [13:0]  luma_slabs_done;
  logic [511:0] luma_buf0;
  logic [511:0] luma_buf1;
  logic         tile_in_done;
  logic         luma_release;
  logic         blend_tile_done;
  logic [13:0]  blend_tiles_done;
  logic [4:0]   blend_rows_done;
  logic         wb_tile_done;
  logic         rgb_frame_done;

  // INPUT AND REFERENCE
  rana_input u_in (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cur_valid       (cur_valid),
    .cur_ready       (cur_ready),
    .cur_data        (cur_data),
    .shadow_new      (shadow_new),
    .apply           (apply),
    .set_enable      (set_enable),
    .set_width       (set_width),
    .set_height      (set_height),
    .phase           (phase),
    .frame_start     (frame_start),
    .frame_active    (frame_active),
    .engine_idle     (engine_idle),
    .frame_done      (frame_done),
    .ref_slabs_done  (ref_slabs_done),
    .ref_beat        (ref_beat),
    .cur_wr_en       (cur_wr_en),
    .cur_wr_addr     (cur_wr_addr),
    .cur_wr_data     (cur_wr_data),
    .luma_buf0       (luma_buf0),
    .luma_buf1       (luma_buf1),
    .tile_in_done    (tile_in_done),
    .luma_release    (luma_release),
    .blend_tile_done (blend_tile_done),
    .wb_tile_done    (wb_tile_done),
    .rgb_frame_done  (rgb_frame_done)
  );

  rana_reference u_ref (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ref_valid        (ref_valid),
    .ref_ready        (ref_ready),
    .ref_data         (ref_data),
    .set_width        (set_width),
    .set_height       (set_height),
    .phase            (phase),
    .frame_start      (frame_start),
    .frame_active     (frame_active),
    .blend_tiles_done (blend_tiles_done),
    .blend_rows_done  (blend_rows_done),
    .ref0_wr_en       (ref0_wr_en),
    .ref0_wr_addr     (ref0_wr_addr),
    .ref0_wr_data     (ref0_wr_data),
    .ref1_wr_en       (ref1_wr_en),
    .ref1_wr_addr     (ref1_wr_addr),
    .ref1_wr_data     (ref1_wr_data),
    .luma_wr_en       (luma_wr_en),
    .luma_wr_addr     (luma_wr_addr),
    .luma_wr_data     (luma_wr_data),
    .luma_rd_en       (luma_rd_en),
    .ref_slabs_done   (ref_slabs_done),
    .ref_beat         (ref_beat),
    .luma_slabs_done  (luma_slabs_done)
  );

  // SEARCH
  logic                      srch_start;
  logic [6:0]                srch_row;
  logic [6:0]                srch_col;
  logic                      res_valid;
  logic                      res_last;
  logic [6:0]                res_base;
  logic [SAD_COLUMNS*14-1:0] res_sad;
  logic                      mv_valid;
  logic                      mv_ready;
  logic [3:0]                mv_dx;
  logic [3:0]                mv_dy;

  rana_sad_array #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_sad (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .set_width       (set_width),
    .set_height      (set_height),
    .tile_in_done    (tile_in_done),
    .luma_buf0       (luma_buf0),
    .luma_buf1       (luma_buf1),
    .luma_release    (luma_release),
    .luma_slabs_done (luma_slabs_done),
    .luma_rd_en      (luma_rd_en),
    .luma_rd_addr    (luma_rd_addr),
    .luma_rd_data    (luma_rd_data),
    .srch_start      (srch_start),
    .srch_row        (srch_row),
    .srch_col        (srch_col),
    .res_valid       (res_valid),
    .res_last        (res_last),
    .res_base        (res_base),
    .res_sad         (res_sad)
  );

  rana_vector_select #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_mv (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .set_threshold (set_threshold),
    .srch_start    (srch_start),
    .srch_row      (srch_row),
    .srch_col      (srch_col),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_base      (res_base),
    .res_sad       (res_sad),
    .vec_rd_en     (vec_rd_en),
    .vec_rd_addr   (vec_rd_addr),
    .vec_rd_data   (vec_rd_data),
    .vec_wr_en     (vec_wr_en),
    .vec_wr_addr   (vec_wr_addr),
    .vec_wr_data   (vec_wr_data),
    .mv_valid      (mv_valid),
    .mv_ready      (mv_ready),
    .mv_dx         (mv_dx),
    .mv_dy         (mv_dy)
  );

  // BLEND AND OUTPUTS
  logic        filt_valid;
  logic [23:0] filt_data;
  logic [5:0]  wb_free;
  logic [5:0]  dem_free;

  rana_blend u_blend (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .set_first        (set_first),
    .set_width        (set_width),
    .set_height       (set_height),
    .set_inv          (set_inv),
    .set_weight       (set_weight),
    .phase            (phase),
    .mv_valid         (mv_valid),
    .mv_ready         (mv_ready),
    .mv_dx            (mv_dx),
    .mv_dy            (mv_dy),
    .cur_rd_en        (cur_rd_en),
    .cur_rd_addr      (cur_rd_addr),
    .cur_rd_data      (cur_rd_data),
    .ref0_rd_en       (ref0_rd_en),
    .ref0_rd_addr     (ref0_rd_addr),
    .ref0_rd_data     (ref0_rd_data),
    .ref1_rd_en       (ref1_rd_en),
    .ref1_rd_addr     (ref1_rd_addr),
    .ref1_rd_data     (ref1_rd_data),
    .wb_free          (wb_free),
    .dem_free         (dem_free),
    .filt_valid       (filt_valid),
    .filt_data        (filt_data),
    .blend_tile_done  (blend_tile_done),
    .blend_tiles_done (blend_tiles_done),
    .blend_rows_done  (blend_rows_done)
  );

  rana_writeback u_wb (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .filt_valid   (filt_valid),
    .filt_data    (filt_data),
    .wb_free      (wb_free),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_data      (wb_data),
    .wb_tile_done (wb_tile_done)
  );

  // DEMOSAIC
  logic         line_rd_en;
  logic [8:0]   line_rd_addr;
  logic [191:0] line_rd_data;
  logic         line_wr_en;
  logic [8:0]   line_wr_addr;
  logic [191:0] line_wr_data;

  rana_demosaic u_dem (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .set_width      (set_width),
    .set_height     (set_height),
    .filt_valid     (filt_valid),
    .filt_data      (filt_data),
    .dem_free       (dem_free),
    .line_rd_en     (line_rd_en),
    .line_rd_addr   (line_rd_addr),
    .line_rd_data   (line_rd_data),
    .line_wr_en     (line_wr_en),
    .line_wr_addr   (line_wr_addr),
    .line_wr_data   (line_wr_data),
    .rgb_valid      (rgb_valid),
    .rgb_ready      (rgb_ready),
    .rgb_data       (rgb_data),
    .rgb_frame_done (rgb_frame_done)
  );

  rana_line_store u_line (
    .rd_en         (line_rd_en),
    .rd_addr       (line_rd_addr),
    .rd_data       (line_rd_data),
    .wr_en         (line_wr_en),
    .wr_addr       (line_wr_addr),
    .wr_data       (line_wr_data),
    .line0_wr_en   (line0_wr_en),
    .line0_wr_addr (line0_wr_addr),
    .line0_wr_data (line0_wr_data),
    .line0_rd_en   (line0_rd_en),
    .line0_rd_addr (line0_rd_addr),
    .line0_rd_data (line0_rd_data),
    .line1_wr_en   (line1_wr_en),
    .line1_wr_addr (line1_wr_addr),
    .line1_wr_data (line1_wr_data),
    .line1_rd_en   (line1_rd_en),
    .line1_rd_addr (line1_rd_addr),
    .line1_rd_data (line1_rd_data),
    .line2_wr_en   (line2_wr_en),
    .line2_wr_addr (line2_wr_addr),
    .line2_wr_data (line2_wr_data),
    .line2_rd_en   (line2_rd_en),
    .line2_rd_addr (line2_rd_addr),
    .line2_rd_data (line2_rd_data)
  );

  // SRAMS
  rana_sram_256x48 u_cur (
    .clk     (clk),
    .wr_en   (cur_wr_en),
    .wr_addr (cur_wr_addr),
    .wr_data (cur_wr_data),
    .rd_en   (cur_rd_en),
    .rd_addr (cur_rd_addr),
    .rd_data (cur_rd_data)
  );

  rana_sram_256x48 u_ref0 (
    .clk     (clk),
    .wr_en   (ref0_wr_en),
    .wr_addr (ref0_wr_addr),
    .wr_data (ref0_wr_data),
    .rd_en   (ref0_rd_en),
    .rd_addr (ref0_rd_addr),
    .rd_data (ref0_rd_data)
  );

  rana_sram_256x48 u_ref1 (
    .clk     (clk),
    .wr_en   (ref1_wr_en),
    .wr_addr (ref1_wr_addr),
    .wr_data (ref1_wr_data),
    .rd_en   (ref1_rd_en),
    .rd_addr (ref1_rd_addr),
    .rd_data (ref1_rd_data)
  );

  rana_sram_64x64 u_luma (
    .clk     (clk),
    .wr_en   (luma_wr_en),
    .wr_addr (luma_wr_addr),
    .wr_data (luma_wr_data),
    .rd_en   (luma_rd_en),
    .rd_addr (luma_rd_addr),
    .rd_data (luma_rd_data)
  );

  rana_sram_256x32 u_vec (
    .clk     (clk),
    .wr_en   (vec_wr_en),
    .wr_addr (vec_wr_addr),
    .wr_data (vec_wr_data),
    .rd_en   (vec_rd_en),
    .rd_addr (vec_rd_addr),
    .rd_data (vec_rd_data)
  );

  rana_sram_512x64 u_line0 (
    .clk     (clk),
    .wr_en   (line0_wr_en),
    .wr_addr (line0_wr_addr),
    .wr_data (line0_wr_data),
    .rd_en   (line0_rd_en),
    .rd_addr (line0_rd_addr),
    .rd_data (line0_rd_data)
  );

  rana_sram_512x64 u_line1 (
    .clk     (clk),
    .wr_en   (line1_wr_en),
    .wr_addr (line1_wr_addr),
    .wr_data (line1_wr_data),
    .rd_en   (line1_rd_en),
    .rd_addr (line1_rd_addr),
    .rd_data (line1_rd_data)
  );

  rana_sram_512x64 u_line2 (
    .clk     (clk),
    .wr_en   (line2_wr_en),
    .wr_addr (line2_wr_addr),
    .wr_data (line2_wr_data),
    .rd_en   (line2_rd_en),
    .rd_addr (line2_rd_addr),
    .rd_data (line2_rd_data)
  );

endmodule
