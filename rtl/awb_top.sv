// ============================================================================
// awb_top.sv : AWB statistics and gray-search block, top level
// ============================================================================

module awb_top (
  input  logic         clk,
  input  logic         cfg_phase,
  input  logic         rst_n,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  output logic         bist_done,
  output logic         bist_fail,

  input  logic [71:0]  pix0_tdata,
  input  logic         pix0_tvalid,
  output logic         pix0_tready,
  input  logic         pix0_tuser,
  input  logic         pix0_tlast,
  input  logic [71:0]  pix1_tdata,
  input  logic         pix1_tvalid,
  output logic         pix1_tready,
  input  logic         pix1_tuser,
  input  logic         pix1_tlast,
  input  logic [71:0]  pix2_tdata,
  input  logic         pix2_tvalid,
  output logic         pix2_tready,
  input  logic         pix2_tuser,
  input  logic         pix2_tlast,
  input  logic [71:0]  pix3_tdata,
  input  logic         pix3_tvalid,
  output logic         pix3_tready,
  input  logic         pix3_tuser,
  input  logic         pix3_tlast,

  output logic [47:0]  gain0_data,
  output logic         gain0_valid,
  output logic [47:0]  gain1_data,
  output logic         gain1_valid,
  output logic [47:0]  gain2_data,
  output logic         gain2_valid,
  output logic [47:0]  gain3_data,
  output logic         gain3_valid,

  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready
);

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  logic cfg_clk;
  logic core_rst_n;

  awb_clock_div u_clock_div (
    .clk       (clk),
    .cfg_phase (cfg_phase),
    .test_mode (test_mode),
    .cfg_clk   (cfg_clk)
  );

  awb_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Pipe buses
  // --------------------------------------------------------------------------
  logic [4*72-1:0]  pix_tdata;
  logic [3:0]       pix_tvalid;
  logic [3:0]       pix_tready;
  logic [3:0]       pix_tuser;
  logic [3:0]       pix_tlast;

  assign pix_tdata  = {pix3_tdata, pix2_tdata, pix1_tdata, pix0_tdata};
  assign pix_tvalid = {pix3_tvalid, pix2_tvalid, pix1_tvalid, pix0_tvalid};
  assign pix_tuser  = {pix3_tuser, pix2_tuser, pix1_tuser, pix0_tuser};
  assign pix_tlast  = {pix3_tlast, pix2_tlast, pix1_tlast, pix0_tlast};

  // Ready and valid ports are gated with the raw reset, so that they fall
  // with rst_n, before the synchronized reset reaches their registers.
  assign pix0_tready = pix_tready[0] & rst_n;
  assign pix1_tready = pix_tready[1] & rst_n;
  assign pix2_tready = pix_tready[2] & rst_n;
  assign pix3_tready = pix_tready[3] & rst_n;

  logic [4*12-1:0]  cfg_last_line;
  logic [4*12-1:0]  cfg_x_split;
  logic [4*12-1:0]  cfg_y_split;
  logic [4*12-1:0]  cfg_dark;
  logic [4*12-1:0]  cfg_clip;
  logic [4*13-1:0]  cfg_u_offset;
  logic [4*13-1:0]  cfg_v_offset;

  logic [3:0]       hist_done;
  logic [3:0]       hist_rd_en;
  logic [1:0]       hist_rd_zone;
  logic [6:0]       hist_rd_addr;
  logic [3:0]       hist_rd_valid;
  logic [4*128-1:0] hist_rd_data;
  logic [3:0]       hist_release;

  logic [4*16-1:0]  stat_frames;
  logic [4*16-1:0]  stat_skipped;
  logic [4*16-1:0]  stat_errors;
  logic [4*13-1:0]  stat_u_offset;
  logic [4*13-1:0]  stat_v_offset;

  logic             bist_start;
  logic [4:0]       unit_done;
  logic [37:0]      unit_fail;

  // --------------------------------------------------------------------------
  // Statistics partitions
  // --------------------------------------------------------------------------
  awb_stats u_stats0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .pix_tdata     (pix_tdata[71:0]),
    .pix_tvalid    (pix_tvalid[0]),
    .pix_tready    (pix_tready[0]),
    .pix_tuser     (pix_tuser[0]),
    .pix_tlast     (pix_tlast[0]),
    .cfg_last_line (cfg_last_line[11:0]),
    .cfg_x_split   (cfg_x_split[11:0]),
    .cfg_y_split   (cfg_y_split[11:0]),
    .cfg_dark      (cfg_dark[11:0]),
    .cfg_clip      (cfg_clip[11:0]),
    .cfg_u_offset  (cfg_u_offset[12:0]),
    .cfg_v_offset  (cfg_v_offset[12:0]),
    .hist_done     (hist_done[0]),
    .hist_rd_en    (hist_rd_en[0]),
    .hist_rd_zone  (hist_rd_zone),
    .hist_rd_addr  (hist_rd_addr),
    .hist_rd_valid (hist_rd_valid[0]),
    .hist_rd_data  (hist_rd_data[127:0]),
    .hist_release  (hist_release[0]),
    .stat_frames   (stat_frames[15:0]),
    .stat_skipped  (stat_skipped[15:0]),
    .stat_errors   (stat_errors[15:0]),
    .stat_u_offset (stat_u_offset[12:0]),
    .stat_v_offset (stat_v_offset[12:0]),
    .bist_start    (bist_start),
    .bist_done     (unit_done[0]),
    .bist_fail     (unit_fail[7:0])
  );

  awb_stats u_stats1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .pix_tdata     (pix_tdata[143:72]),
    .pix_tvalid    (pix_tvalid[1]),
    .pix_tready    (pix_tready[1]),
    .pix_tuser     (pix_tuser[1]),
    .pix_tlast     (pix_tlast[1]),
    .cfg_last_line (cfg_last_line[23:12]),
    .cfg_x_split   (cfg_x_split[23:12]),
    .cfg_y_split   (cfg_y_split[23:12]),
    .cfg_dark      (cfg_dark[23:12]),
    .cfg_clip      (cfg_clip[23:12]),
    .cfg_u_offset  (cfg_u_offset[25:13]),
    .cfg_v_offset  (cfg_v_offset[25:13]),
    .hist_done     (hist_done[1]),
    .hist_rd_en    (hist_rd_en[1]),
    .hist_rd_zone  (hist_rd_zone),
    .hist_rd_addr  (hist_rd_addr),
    .hist_rd_valid (hist_rd_valid[1]),
    .hist_rd_data  (hist_rd_data[255:128]),
    .hist_release  (hist_release[1]),
    .stat_frames   (stat_frames[31:16]),
    .stat_skipped  (stat_skipped[31:16]),
    .stat_errors   (stat_errors[31:16]),
    .stat_u_offset (stat_u_offset[25:13]),
    .stat_v_offset (stat_v_offset[25:13]),
    .bist_start    (bist_start),
    .bist_done     (unit_done[1]),
    .bist_fail     (unit_fail[15:8])
  );

  awb_stats u_stats2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .pix_tdata     (pix_tdata[215:144]),
    .pix_tvalid    (pix_tvalid[2]),
    .pix_tready    (pix_tready[2]),
    .pix_tuser     (pix_tuser[2]),
    .pix_tlast     (pix_tlast[2]),
    .cfg_last_line (cfg_last_line[35:24]),
    .cfg_x_split   (cfg_x_split[35:24]),
    .cfg_y_split   (cfg_y_split[35:24]),
    .cfg_dark      (cfg_dark[35:24]),
    .cfg_clip      (cfg_clip[35:24]),
    .cfg_u_offset  (cfg_u_offset[38:26]),
    .cfg_v_offset  (cfg_v_offset[38:26]),
    .hist_done     (hist_done[2]),
    .hist_rd_en    (hist_rd_en[2]),
    .hist_rd_zone  (hist_rd_zone),
    .hist_rd_addr  (hist_rd_addr),
    .hist_rd_valid (hist_rd_valid[2]),
    .hist_rd_data  (hist_rd_data[383:256]),
    .hist_release  (hist_release[2]),
    .stat_frames   (stat_frames[47:32]),
    .stat_skipped  (stat_skipped[47:32]),
    .stat_errors   (stat_errors[47:32]),
    .stat_u_offset (stat_u_offset[38:26]),
    .stat_v_offset (stat_v_offset[38:26]),
    .bist_start    (bist_start),
    .bist_done     (unit_done[2]),
    .bist_fail     (unit_fail[23:16])
  );

  awb_stats u_stats3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .pix_tdata     (pix_tdata[287:216]),
    .pix_tvalid    (pix_tvalid[3]),
    .pix_tready    (pix_tready[3]),
    .pix_tuser     (pix_tuser[3]),
    .pix_tlast     (pix_tlast[3]),
    .cfg_last_line (cfg_last_line[47:36]),
    .cfg_x_split   (cfg_x_split[47:36]),
    .cfg_y_split   (cfg_y_split[47:36]),
    .cfg_dark      (cfg_dark[47:36]),
    .cfg_clip      (cfg_clip[47:36]),
    .cfg_u_offset  (cfg_u_offset[51:39]),
    .cfg_v_offset  (cfg_v_offset[51:39]),
    .hist_done     (hist_done[3]),
    .hist_rd_en    (hist_rd_en[3]),
    .hist_rd_zone  (hist_rd_zone),
    .hist_rd_addr  (hist_rd_addr),
    .hist_rd_valid (hist_rd_valid[3]),
    .hist_rd_data  (hist_rd_data[511:384]),
    .hist_release  (hist_release[3]),
    .stat_frames   (stat_frames[63:48]),
    .stat_skipped  (stat_skipped[63:48]),
    .stat_errors   (stat_errors[63:48]),
    .stat_u_offset (stat_u_offset[51:39]),
    .stat_v_offset (stat_v_offset[51:39]),
    .bist_start    (bist_start),
    .bist_done     (unit_done[3]),
    .bist_fail     (unit_fail[31:24])
  );

  // --------------------------------------------------------------------------
  // Search engine
  // --------------------------------------------------------------------------
  logic             cfg_hold;
  logic [25:0]      cfg_min_sum;
  logic [3:0]       cfg_smooth;
  logic             engine_idle;
  logic [15:0]      zone_cycles;
  logic             tbl_sel;
  logic             tbl_we;
  logic [7:0]       tbl_addr;
  logic [127:0]     tbl_wdata;
  logic             tbl_req;
  logic [127:0]     tbl_rdata;
  logic             tbl_ack;
  logic [4*48-1:0]  search_gain_data;
  logic [3:0]       search_gain_valid;

  awb_search_ctrl u_search (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .cfg_hold      (cfg_hold),
    .cfg_min_sum   (cfg_min_sum),
    .cfg_smooth    (cfg_smooth),
    .idle          (engine_idle),
    .tbl_sel       (tbl_sel),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_req       (tbl_req),
    .tbl_rdata     (tbl_rdata),
    .tbl_ack       (tbl_ack),
    .hist_done     (hist_done),
    .hist_rd_en    (hist_rd_en),
    .hist_rd_zone  (hist_rd_zone),
    .hist_rd_addr  (hist_rd_addr),
    .hist_rd_valid (hist_rd_valid),
    .hist_rd_data  (hist_rd_data),
    .hist_release  (hist_release),
    .u_offset      (stat_u_offset),
    .v_offset      (stat_v_offset),
    .gain_data     (search_gain_data),
    .gain_valid    (search_gain_valid),
    .zone_cycles   (zone_cycles),
    .bist_start    (bist_start),
    .bist_done     (unit_done[4]),
    .bist_fail     (unit_fail[37:32])
  );

  // --------------------------------------------------------------------------
  // Gain output registers
  // --------------------------------------------------------------------------
  logic [3:0][47:0] gain_data;
  logic [3:0]       gain_valid;
  logic [3:0]       gain_valid_late;
  logic [3:0]       gain_strobe;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      gain_data       <= {4{48'h1000_1000_1000}};
      gain_valid      <= '0;
      gain_valid_late <= '0;
    end else begin
      gain_valid      <= search_gain_valid;
      gain_valid_late <= gain_valid;
      for (int p = 0; p < 4; p++) begin
        if (search_gain_valid[p]) begin
          gain_data[p] <= search_gain_data[48*p +: 48];
        end
      end
    end
  end

  // Each pulse is stretched to two core cycles for the register counter,
  // which samples on every second core edge.
  assign gain_strobe = gain_valid | gain_valid_late;

  // The gain ports are gated with the raw reset like the valid ports: from
  // the fall of rst_n each gain reads its reset value, 0x1000, so that no
  // result loaded before the synchronized reset arrives reaches a port
  // without its valid pulse.
  localparam logic [47:0] GAIN_RESET = 48'h1000_1000_1000;
  assign gain0_data  = rst_n ? gain_data[0] : GAIN_RESET;
  assign gain1_data  = rst_n ? gain_data[1] : GAIN_RESET;
  assign gain2_data  = rst_n ? gain_data[2] : GAIN_RESET;
  assign gain3_data  = rst_n ? gain_data[3] : GAIN_RESET;
  assign gain0_valid = gain_valid[0] & rst_n;
  assign gain1_valid = gain_valid[1] & rst_n;
  assign gain2_valid = gain_valid[2] & rst_n;
  assign gain3_valid = gain_valid[3] & rst_n;

  // --------------------------------------------------------------------------
  // AXI4-Lite registers
  // --------------------------------------------------------------------------
  logic mbist_running;

  // The synchronized core reset is taken as is on cfg_clk. The two clocks
  // are synchronous, and the reset lasts over at least one cfg_clk edge.
  awb_axil_regs u_axil_regs (
    .clk            (cfg_clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .cfg_last_line  (cfg_last_line),
    .cfg_x_split    (cfg_x_split),
    .cfg_y_split    (cfg_y_split),
    .cfg_dark       (cfg_dark),
    .cfg_clip       (cfg_clip),
    .cfg_u_offset   (cfg_u_offset),
    .cfg_v_offset   (cfg_v_offset),
    .stat_frames    (stat_frames),
    .stat_skipped   (stat_skipped),
    .stat_errors    (stat_errors),
    .hist_done      (hist_done),
    .gain_data      (gain_data),
    .gain_strobe    (gain_strobe),
    .cfg_hold       (cfg_hold),
    .cfg_min_sum    (cfg_min_sum),
    .cfg_smooth     (cfg_smooth),
    .engine_idle    (engine_idle),
    .mbist_running  (mbist_running),
    .zone_cycles    (zone_cycles),
    .tbl_sel        (tbl_sel),
    .tbl_we         (tbl_we),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_req        (tbl_req),
    .tbl_rdata      (tbl_rdata),
    .tbl_ack        (tbl_ack)
  );

  // --------------------------------------------------------------------------
  // TAP and MBIST
  // --------------------------------------------------------------------------
  logic        tck_rst_n;
  logic        mbist_request;
  logic        status_done;
  logic [37:0] status_fail;

  awb_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tck_rst_n     (tck_rst_n),
    .mbist_request (mbist_request),
    .mbist_done    (status_done),
    .mbist_fail    (status_fail)
  );

  awb_mbist_sync u_mbist_sync (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tck         (tck),
    .tck_rst_n   (tck_rst_n),
    .request     (mbist_request),
    .bist_start  (bist_start),
    .unit_done   (unit_done),
    .unit_fail   (unit_fail),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .running     (mbist_running),
    .status_done (status_done),
    .status_fail (status_fail)
  );

endmodule
