// ============================================================================
// awb_stats_xsim_tb.v : partition netlist, unknowns after reset
// ============================================================================

`timescale 1ns/100fs

module awb_stats_xsim_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam real    CLK_PERIOD   = 0.8888;
  localparam real    DRIVE_DELAY  = CLK_PERIOD / 4.0;
  localparam real    SAMPLE_DELAY = CLK_PERIOD / 8.0;
  localparam integer IDLE_CYCLES  = 10;
  localparam integer RESET_CYCLES = 2;            // internal reset edges from the shortest rst_n
  localparam integer RUN_CYCLES   = 400;
  localparam integer CONTROLS     = 6;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  reg          clk           = 1'b0;
  reg          rst_n         = 1'b1;
  reg          test_mode     = 1'b0;
  reg          scan_en       = 1'b0;
  reg  [7:0]   scan_in       = 8'd0;
  wire [7:0]   scan_out;
  reg  [71:0]  pix_tdata     = 72'd0;
  reg          pix_tvalid    = 1'b0;
  wire         pix_tready;
  reg          pix_tuser     = 1'b0;
  reg          pix_tlast     = 1'b0;
  reg  [11:0]  cfg_last_line = 12'd1079;
  reg  [11:0]  cfg_x_split   = 12'd960;
  reg  [11:0]  cfg_y_split   = 12'd540;
  reg  [11:0]  cfg_dark      = 12'd16;
  reg  [11:0]  cfg_clip      = 12'd4032;
  reg  [12:0]  cfg_u_offset  = 13'd264;
  reg  [12:0]  cfg_v_offset  = 13'd264;
  wire         hist_done;
  reg          hist_rd_en    = 1'b0;
  reg  [1:0]   hist_rd_zone  = 2'd0;
  reg  [6:0]   hist_rd_addr  = 7'd0;
  wire         hist_rd_valid;
  wire [127:0] hist_rd_data;
  reg          hist_release  = 1'b0;
  wire [15:0]  stat_frames;
  wire [15:0]  stat_skipped;
  wire [15:0]  stat_errors;
  wire [12:0]  stat_u_offset;
  wire [12:0]  stat_v_offset;
  reg          bist_start    = 1'b0;
  wire         bist_done;
  wire [7:0]   bist_fail;

  awb_stats dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tuser     (pix_tuser),
    .pix_tlast     (pix_tlast),
    .cfg_last_line (cfg_last_line),
    .cfg_x_split   (cfg_x_split),
    .cfg_y_split   (cfg_y_split),
    .cfg_dark      (cfg_dark),
    .cfg_clip      (cfg_clip),
    .cfg_u_offset  (cfg_u_offset),
    .cfg_v_offset  (cfg_v_offset),
    .hist_done     (hist_done),
    .hist_rd_en    (hist_rd_en),
    .hist_rd_zone  (hist_rd_zone),
    .hist_rd_addr  (hist_rd_addr),
    .hist_rd_valid (hist_rd_valid),
    .hist_rd_data  (hist_rd_data),
    .hist_release  (hist_release),
    .stat_frames   (stat_frames),
    .stat_skipped  (stat_skipped),
    .stat_errors   (stat_errors),
    .stat_u_offset (stat_u_offset),
    .stat_v_offset (stat_v_offset),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================
  always #(CLK_PERIOD / 2.0) clk = !clk;

  // ==========================================================================
  // Control output check
  // ==========================================================================
  reg                checking = 1'b0;
  reg [CONTROLS-1:0] reported = {CONTROLS{1'b0}};
  integer            errors   = 0;
  integer            samples  = 0;

  task check_known(input integer index, input [8*16-1:0] name, input [63:0] value);
    begin
      if (^value === 1'bx) begin
        errors = errors + 1;
        if (!reported[index]) begin
          reported[index] = 1'b1;
          $display("XSIM FAIL %0s unknown at %0.4f ns", name, $realtime);
        end
      end
    end
  endtask

  // Sampled after each clock edge, once the zero-delay gates have settled
  always @(clk) begin
    if (checking) begin
      #(SAMPLE_DELAY);
      samples = samples + 1;
      check_known(0, "pix_tready",    pix_tready);
      check_known(1, "hist_done",     hist_done);
      check_known(2, "hist_rd_valid", hist_rd_valid);
      check_known(3, "bist_done",     bist_done);
      check_known(4, "bist_fail",     bist_fail);
      check_known(5, "scan_out",      scan_out);
    end
  end

  // ==========================================================================
  // Ready after bank clearing
  // ==========================================================================
  integer cycle       = 0;
  integer ready_cycle = -1;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (checking && ready_cycle < 0 && pix_tready === 1'b1)
      ready_cycle = cycle;
  end

  // ==========================================================================
  // Data outputs, report only
  // ==========================================================================
  function integer unknown_bits(input [127:0] value, input integer width);
    integer k;
    begin
      unknown_bits = 0;
      for (k = 0; k < width; k = k + 1)
        if (value[k] !== 1'b0 && value[k] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  task report_data(input [8*16-1:0] name, input [127:0] value, input integer width);
    begin
      if (unknown_bits(value, width) == 0)
        $display("XSIM INFO %0s = 0x%0h", name, value);
      else
        $display("XSIM INFO %0s has %0d unknown bits of %0d", name, unknown_bits(value, width), width);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  integer release_cycle;

  initial begin
    $display("XSIM START awb_stats");

    // Idle with every register unknown
    repeat (IDLE_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);

    // Minimum-length reset
    $display("XSIM INFO before reset: %0d unknown control bits of 20",
             unknown_bits({pix_tready, hist_done, hist_rd_valid, bist_done, bist_fail, scan_out}, 20));
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n         = 1'b1;
    release_cycle = cycle;
    checking      = 1'b1;
    $display("XSIM INFO rst_n low for %0d cycles, released at %0.4f ns", RESET_CYCLES, $realtime);

    repeat (RUN_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    checking = 1'b0;

    // Report
    if (ready_cycle < 0)
      $display("XSIM INFO pix_tready never rose");
    else
      $display("XSIM INFO pix_tready rose %0d cycles after release", ready_cycle - release_cycle);
    report_data("hist_rd_data",  hist_rd_data,  128);
    report_data("stat_frames",   stat_frames,   16);
    report_data("stat_skipped",  stat_skipped,  16);
    report_data("stat_errors",   stat_errors,   16);
    report_data("stat_u_offset", stat_u_offset, 13);
    report_data("stat_v_offset", stat_v_offset, 13);
    $display("XSIM INFO %0d samples of 6 control outputs over %0d cycles", samples, RUN_CYCLES);
    $display("XSIM END awb_stats errors=%0d", errors);
    $finish;
  end

endmodule
