// ============================================================================
// awb_top_harness.vh : top netlist instance, clocks and reset
// ============================================================================

// ==========================================================================
// Timing
// ==========================================================================
// 20 ns is 22.5 core periods plus 2.2 ps, so the tck edges walk through
// every phase of clk during a run.
localparam real    CLK_PERIOD   = 0.8888;
localparam real    TCK_PERIOD   = 20.0;
localparam real    TCK_OFFSET   = 3.3;
localparam real    DRIVE_DELAY  = CLK_PERIOD / 4.0;
localparam real    TAP_DRIVE    = 1.0;
localparam integer RESET_CYCLES = 4;
localparam integer PHASE_BINS   = 16;

// ==========================================================================
// Design under test
// ==========================================================================
reg          clk            = 1'b0;
reg          cfg_phase      = 1'b0;
reg          rst_n          = 1'b1;
reg          tck            = 1'b0;
reg          trst_n         = 1'b1;
reg          tms            = 1'b1;
reg          tdi            = 1'b0;
wire         tdo;
reg          test_mode      = 1'b0;
reg          scan_en        = 1'b0;
reg  [31:0]  scan_in        = 32'd0;
wire [31:0]  scan_out;
wire         bist_done;
wire         bist_fail;
reg  [71:0]  pix0_tdata     = 72'd0;
reg          pix0_tvalid    = 1'b0;
reg          pix0_tuser     = 1'b0;
reg          pix0_tlast     = 1'b0;
wire [3:0]   pix_tready;
wire [47:0]  gain0_data;
wire [47:0]  gain1_data;
wire [47:0]  gain2_data;
wire [47:0]  gain3_data;
wire [3:0]   gain_valid;
reg  [15:0]  s_axil_awaddr  = 16'd0;
reg          s_axil_awvalid = 1'b0;
wire         s_axil_awready;
reg  [31:0]  s_axil_wdata   = 32'd0;
reg  [3:0]   s_axil_wstrb   = 4'd0;
reg          s_axil_wvalid  = 1'b0;
wire         s_axil_wready;
wire [1:0]   s_axil_bresp;
wire         s_axil_bvalid;
reg          s_axil_bready  = 1'b1;
reg  [15:0]  s_axil_araddr  = 16'd0;
reg          s_axil_arvalid = 1'b0;
wire         s_axil_arready;
wire [31:0]  s_axil_rdata;
wire [1:0]   s_axil_rresp;
wire         s_axil_rvalid;
reg          s_axil_rready  = 1'b1;

// Pipes 1 to 3 stay idle
awb_top dut (
  .clk            (clk),
  .cfg_phase      (cfg_phase),
  .rst_n          (rst_n),
  .tck            (tck),
  .trst_n         (trst_n),
  .tms            (tms),
  .tdi            (tdi),
  .tdo            (tdo),
  .test_mode      (test_mode),
  .scan_en        (scan_en),
  .scan_in        (scan_in),
  .scan_out       (scan_out),
  .bist_done      (bist_done),
  .bist_fail      (bist_fail),
  .pix0_tdata     (pix0_tdata),
  .pix0_tvalid    (pix0_tvalid),
  .pix0_tready    (pix_tready[0]),
  .pix0_tuser     (pix0_tuser),
  .pix0_tlast     (pix0_tlast),
  .pix1_tdata     (72'd0),
  .pix1_tvalid    (1'b0),
  .pix1_tready    (pix_tready[1]),
  .pix1_tuser     (1'b0),
  .pix1_tlast     (1'b0),
  .pix2_tdata     (72'd0),
  .pix2_tvalid    (1'b0),
  .pix2_tready    (pix_tready[2]),
  .pix2_tuser     (1'b0),
  .pix2_tlast     (1'b0),
  .pix3_tdata     (72'd0),
  .pix3_tvalid    (1'b0),
  .pix3_tready    (pix_tready[3]),
  .pix3_tuser     (1'b0),
  .pix3_tlast     (1'b0),
  .gain0_data     (gain0_data),
  .gain0_valid    (gain_valid[0]),
  .gain1_data     (gain1_data),
  .gain1_valid    (gain_valid[1]),
  .gain2_data     (gain2_data),
  .gain2_valid    (gain_valid[2]),
  .gain3_data     (gain3_data),
  .gain3_valid    (gain_valid[3]),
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
  .s_axil_rready  (s_axil_rready)
);

// ==========================================================================
// Clocks
// ==========================================================================
// cfg_phase toggles a quarter period after each core edge, as the SoC
// divider would drive it, so cfg_clk runs at half the core rate.
always #(CLK_PERIOD / 2.0) clk = !clk;

always @(posedge clk)
  cfg_phase <= #(DRIVE_DELAY) !cfg_phase;

initial begin
  #(TCK_OFFSET);
  forever #(TCK_PERIOD / 2.0) tck = !tck;
end

// ==========================================================================
// Cycle counts and tck phase
// ==========================================================================
integer cycle     = 0;
integer tck_count = 0;
reg [PHASE_BINS-1:0] phase_seen = {PHASE_BINS{1'b0}};

always @(posedge clk)
  cycle = cycle + 1;

// Phase of each tck rise after the last clk rise, in 16 bins
real since_clk;

always @(posedge tck) begin
  tck_count = tck_count + 1;
  since_clk = $realtime - CLK_PERIOD / 2.0;
  since_clk = since_clk - CLK_PERIOD * $floor(since_clk / CLK_PERIOD);
  phase_seen[$rtoi(since_clk / CLK_PERIOD * PHASE_BINS) % PHASE_BINS] = 1'b1;
end

function integer phase_bins_covered(input integer dummy);
  integer k;
  begin
    phase_bins_covered = 0;
    for (k = 0; k < PHASE_BINS; k = k + 1)
      if (phase_seen[k])
        phase_bins_covered = phase_bins_covered + 1;
  end
endfunction

// ==========================================================================
// Core reset
// ==========================================================================
// rst_n is driven a quarter period after a core edge and held for the
// minimum length of 4 core cycles.
task core_reset;
  begin
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  end
endtask
