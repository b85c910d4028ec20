// ============================================================================
// awb_stats.sv : statistics partition of one pixel pipe
// ============================================================================

module awb_stats (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    input  logic [71:0]  pix_tdata,
    input  logic         pix_tvalid,
    output logic         pix_tready,
    input  logic         pix_tuser,
    input  logic         pix_tlast,

    input  logic [11:0]  cfg_last_line,
    input  logic [11:0]  cfg_x_split,
    input  logic [11:0]  cfg_y_split,
    input  logic [11:0]  cfg_dark,
    input  logic [11:0]  cfg_clip,
    input  logic [12:0]  cfg_u_offset,
    input  logic [12:0]  cfg_v_offset,

    output logic         hist_done,
    input  logic         hist_rd_en,
    input  logic [1:0]   hist_rd_zone,
    input  logic [6:0]   hist_rd_addr,
    output logic         hist_rd_valid,
    output logic [127:0] hist_rd_data,
    input  logic         hist_release,

    output logic [15:0]  stat_frames,
    output logic [15:0]  stat_skipped,
    output logic [15:0]  stat_errors,
    output logic [12:0]  stat_u_offset,
    output logic [12:0]  stat_v_offset,

    input  logic         bist_start,
    output logic         bist_done,
    output logic [7:0]   bist_fail
);

    // Scan ports are connected by scan insertion, and no clock gate is used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_test;
    assign unused_test = test_mode ^ scan_en ^ (^scan_in);
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    logic        advance;
    logic        split_next;
    logic        clearing;
    logic        kill;
    logic        pending;

    logic        beat_valid;
    logic        beat_first;
    logic        beat_tlast;
    logic [71:0] beat_data;
    logic [10:0] beat_column;
    logic [11:0] beat_line;
    logic        beat_counted;
    logic [11:0] beat_x_split;
    logic [11:0] beat_y_split;
    logic [11:0] beat_dark;
    logic [11:0] beat_clip;
    logic [12:0] frame_u_offset;
    logic [12:0] frame_v_offset;

    logic [7:0]  read_en;
    logic [6:0]  read_addr;
    logic [7:0]  wipe_en;
    logic [6:0]  wipe_addr;
    logic        data_valid;
    logic [1:0]  data_zone;
    logic        data_zero;
    logic        bist_request;

    awb_stats_ctrl u_ctrl (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_last_line  (cfg_last_line),
        .cfg_x_split    (cfg_x_split),
        .cfg_y_split    (cfg_y_split),
        .cfg_dark       (cfg_dark),
        .cfg_clip       (cfg_clip),
        .cfg_u_offset   (cfg_u_offset),
        .cfg_v_offset   (cfg_v_offset),
        .beat_valid     (beat_valid),
        .beat_first     (beat_first),
        .beat_tlast     (beat_tlast),
        .beat_line      (beat_line),
        .advance        (advance),
        .beat_counted   (beat_counted),
        .kill           (kill),
        .beat_x_split   (beat_x_split),
        .beat_y_split   (beat_y_split),
        .beat_dark      (beat_dark),
        .beat_clip      (beat_clip),
        .frame_u_offset (frame_u_offset),
        .frame_v_offset (frame_v_offset),
        .pending        (pending),
        .split_next     (split_next),
        .clearing       (clearing),
        .pix_tready     (pix_tready),
        .hist_rd_en     (hist_rd_en),
        .hist_rd_zone   (hist_rd_zone),
        .hist_rd_addr   (hist_rd_addr),
        .hist_release   (hist_release),
        .read_en        (read_en),
        .read_addr      (read_addr),
        .wipe_en        (wipe_en),
        .wipe_addr      (wipe_addr),
        .data_valid     (data_valid),
        .data_zone      (data_zone),
        .data_zero      (data_zero),
        .bist_start     (bist_start),
        .bist_request   (bist_request),
        .hist_done      (hist_done),
        .stat_frames    (stat_frames),
        .stat_skipped   (stat_skipped),
        .stat_errors    (stat_errors),
        .stat_u_offset  (stat_u_offset),
        .stat_v_offset  (stat_v_offset)
    );

    // ------------------------------------------------------------------------
    // Cycle 0: input register, filter, zone, normalize
    // ------------------------------------------------------------------------
    awb_pix_in u_pix_in (
        .clk         (clk),
        .rst_n       (rst_n),
        .advance     (advance),
        .pix_tdata   (pix_tdata),
        .pix_tvalid  (pix_tvalid),
        .pix_tready  (pix_tready),
        .pix_tuser   (pix_tuser),
        .pix_tlast   (pix_tlast),
        .beat_valid  (beat_valid),
        .beat_first  (beat_first),
        .beat_tlast  (beat_tlast),
        .beat_data   (beat_data),
        .beat_column (beat_column),
        .beat_line   (beat_line)
    );

    logic [1:0]  keep;
    logic [1:0]  zone0;
    logic [1:0]  zone1;

    awb_pix_filter u_filter0 (
        .pixel (beat_data[35:0]),
        .dark  (beat_dark),
        .clip  (beat_clip),
        .keep  (keep[0])
    );

    awb_pix_filter u_filter1 (
        .pixel (beat_data[71:36]),
        .dark  (beat_dark),
        .clip  (beat_clip),
        .keep  (keep[1])
    );

    awb_zone u_zone (
        .column  (beat_column),
        .y       (beat_line),
        .x_split (beat_x_split),
        .y_split (beat_y_split),
        .zone0   (zone0),
        .zone1   (zone1)
    );

    // log2 of R, G, B of pixel 0 then pixel 1, result in cycle 2
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] log_value [6];
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar c = 0; c < 6; c++) begin : g_log2
        awb_log2 u_log2 (
            .clk       (clk),
            .advance   (advance),
            .value     (beat_data[72 - 12 * (c + 1) +: 12]),
            .log_value (log_value[c])
        );
    end

    // ------------------------------------------------------------------------
    // Pixel enables through cycles 1 and 2
    // ------------------------------------------------------------------------
    logic [1:0] count_en1;
    logic [1:0] count_en2;
    logic [1:0] zone0_1;
    logic [1:0] zone1_1;
    logic [1:0] zone0_2;
    logic [1:0] zone1_2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_en1 <= 2'b00;
            count_en2 <= 2'b00;
        end else if (advance) begin
            count_en1 <= keep & {2{beat_valid & beat_counted}};
            count_en2 <= kill ? 2'b00 : count_en1;
        end

        if (advance) begin
            zone0_1 <= zone0;
            zone1_1 <= zone1;
            zone0_2 <= zone0_1;
            zone1_2 <= zone1_1;
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 2: bins
    // ------------------------------------------------------------------------
    logic [1:0] bank;
    logic [6:0] addr [2];
    logic [1:0] lane [2];

    for (genvar p = 0; p < 2; p++) begin : g_bin
        /* verilator lint_off UNUSEDSIGNAL */
        logic [4:0] bin_u;
        logic [4:0] bin_v;
        /* verilator lint_on UNUSEDSIGNAL */

        awb_chroma_bin u_chroma_bin (
            .log_r    (log_value[3 * (1 - p)]),
            .log_g    (log_value[3 * (1 - p) + 1]),
            .log_b    (log_value[3 * (1 - p) + 2]),
            .u_offset (frame_u_offset),
            .v_offset (frame_v_offset),
            .bin_u    (bin_u),
            .bin_v    (bin_v),
            .bank     (bank[p]),
            .addr     (addr[p]),
            .lane     (lane[p])
        );
    end

    // ------------------------------------------------------------------------
    // Cycle 3: arbiter
    // ------------------------------------------------------------------------
    logic        arb_busy;
    logic [7:0]  req_valid;
    logic [55:0] req_addr;
    logic [15:0] req_lane;
    logic [7:0]  req_double;

    awb_bank_arb u_arb (
        .clk        (clk),
        .rst_n      (rst_n),
        .freeze     (clearing),
        .kill       (kill),
        .pixel_en   (count_en2),
        .zone0      (zone0_2),
        .zone1      (zone1_2),
        .bank0      (bank[0]),
        .bank1      (bank[1]),
        .addr0      (addr[0]),
        .addr1      (addr[1]),
        .lane0      (lane[0]),
        .lane1      (lane[1]),
        .advance    (advance),
        .split_next (split_next),
        .busy       (arb_busy),
        .req_valid  (req_valid),
        .req_addr   (req_addr),
        .req_lane   (req_lane),
        .req_double (req_double)
    );

    // ------------------------------------------------------------------------
    // MBIST
    // ------------------------------------------------------------------------
    logic         bist_active;
    logic [6:0]   bist_addr;
    logic [63:0]  bist_wdata;
    logic         bist_we;
    logic         bist_re;
    logic [511:0] bank_rdata;

    awb_mbist #(
        .ADDR_BITS    (7),
        .DATA_BITS    (64),
        .MACROS       (8),
        .READ_LATENCY (1)
    ) u_mbist (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (bist_request),
        .done      (bist_done),
        .fail      (bist_fail),
        .active    (bist_active),
        .mem_addr  (bist_addr),
        .mem_wdata (bist_wdata),
        .mem_we    (bist_we),
        .mem_re    (bist_re),
        .mem_rdata (bank_rdata)
    );

    // ------------------------------------------------------------------------
    // Cycles 4 and 5: banks, index 2 * zone + bank
    // ------------------------------------------------------------------------
    logic [7:0] bank_busy;

    logic        mem_ren   [8];
    logic [6:0]  mem_raddr [8];
    logic        mem_wen   [8];
    logic [6:0]  mem_waddr [8];
    logic [63:0] mem_wdata [8];
    logic [63:0] mem_wmask [8];

    awb_hist_bank u_hist0 (.clk(clk), .rst_n(rst_n), .kill(kill), .req_valid(req_valid[0]), .req_addr(req_addr[6:0]),   .req_lane(req_lane[1:0]),   .req_double(req_double[0]), .read_en(read_en[0]), .read_addr(read_addr), .wipe_en(wipe_en[0]), .wipe_addr(wipe_addr), .busy(bank_busy[0]), .mem_ren(mem_ren[0]), .mem_raddr(mem_raddr[0]), .mem_rdata(bank_rdata[63:0]),    .mem_wen(mem_wen[0]), .mem_waddr(mem_waddr[0]), .mem_wdata(mem_wdata[0]), .mem_wmask(mem_wmask[0]));
    awb_hist_bank u_hist1 (.clk(clk), .rst_n(rst_n), .kill(kill), .req_valid(req_valid[1]), .req_addr(req_addr[13:7]),  .req_lane(req_lane[3:2]),   .req_double(req_double[1]), .read_en(read_en[1]), .read_addr(read_addr), .wipe_en(wipe_en[1]), .wipe_addr(wipe_addr), .busy(bank_busy[1]), .mem_ren(mem_ren[1]), .mem_raddr(mem_raddr[1]), .mem_rdata(bank_rdata[127:64]),  .mem_wen(mem_wen[1]), .mem_waddr(mem_waddr[1]), .mem_wdata(mem_wdata[1]), .mem_wmask(mem_wmask[1]));
    awb_hist_bank u_hist2 (.clk(clk), .rst_n(rst_n), .kill(kill), .req_valid(req_valid[2]), .req_addr(req_addr[20:14]), .req_lane(req_lane[5:4]),   .req_double(req_double[2]), .read_en(read_en[2]), .read_addr(read_addr), .wipe_en(wipe_en[2]), .wipe_addr(wipe_addr), .busy(bank_busy[2]), .mem_ren(mem_ren[2]), .mem_raddr(mem_raddr[2]), .mem_rdata(bank_rdata[191:128]), .mem_wen(mem_wen[2]), .mem_waddr(mem_waddr[2]), .mem_wdata(mem_wdata[2]), .mem_wmask(mem_wmask[2]));
    awb_hist_bank u_hist3 (.clk(clk), .rst_n(rst_n), .kill(kill), .req_valid(req_valid[3]), .req_addr(req_addr[27:21]), .req_lane(req_lane[7:6]),   .req_double(req_double[3]), .read_en(read_en[3]), .read_addr(read_addr), .wipe_en(wipe_en[3]), .wipe_addr(wipe_addr), .busy(bank_busy[3]), .mem_ren(mem_ren[3]), .mem_raddr(mem_raddr[3]), .mem_rdata(bank_rdata[255:192]), .mem_wen(mem_wen[3]), .mem_waddr(mem_waddr[3]), .mem_wdata(mem_wdata[3]), .mem_wmask(mem_wmask[3]));
    awb_hist_bank u_hist4 (.clk(clk), .rst_n(rst_n), .kill(kill), .req_valid(req_valid[4]), .req_addr(req_addr[34:28]), .req_lane(req_lane[9:8]),   .req_double(req_double[4]), .read_en(read_en[4]), .read_addr(read_addr), .wipe_en(wipe_en[4]), .wipe_addr(wipe_addr), .busy(bank_busy[4]), .mem_ren(mem_ren[4]), .mem_raddr(mem_raddr[4]), .mem_rdata(bank_rdata[319:256]), .mem_wen(mem_wen[4]), .mem_waddr(mem_waddr[4]), .mem_wdata(mem_wdata[4]), .mem_wmask(mem_wmask[4]));
    awb_hist_bank u_hist5 (.clk(clk), .rst_n(rst_n), .kill(kill), .req_valid(req_valid[5]), .req_addr(req_addr[41:35]), .req_lane(req_lane[11:10]), .req_double(req_double[5]), .read_en(read_en[5]), .read_addr(read_addr), .wipe_en(wipe_en[5]), .wipe_addr(wipe_addr), .busy(bank_busy[5]), .mem_ren(mem_ren[5]), .mem_raddr(mem_raddr[5]), .mem_rdata(bank_rdata[383:320]), .mem_wen(mem_wen[5]), .mem_waddr(mem_waddr[5]), .mem_wdata(mem_wdata[5]), .mem_wmask(mem_wmask[5]));
    awb_hist_bank u_hist6 (.clk(clk), .rst_n(rst_n), .kill(kill), .req_valid(req_valid[6]), .req_addr(req_addr[48:42]), .req_lane(req_lane[13:12]), .req_double(req_double[6]), .read_en(read_en[6]), .read_addr(read_addr), .wipe_en(wipe_en[6]), .wipe_addr(wipe_addr), .busy(bank_busy[6]), .mem_ren(mem_ren[6]), .mem_raddr(mem_raddr[6]), .mem_rdata(bank_rdata[447:384]), .mem_wen(mem_wen[6]), .mem_waddr(mem_waddr[6]), .mem_wdata(mem_wdata[6]), .mem_wmask(mem_wmask[6]));
    awb_hist_bank u_hist7 (.clk(clk), .rst_n(rst_n), .kill(kill), .req_valid(req_valid[7]), .req_addr(req_addr[55:49]), .req_lane(req_lane[15:14]), .req_double(req_double[7]), .read_en(read_en[7]), .read_addr(read_addr), .wipe_en(wipe_en[7]), .wipe_addr(wipe_addr), .busy(bank_busy[7]), .mem_ren(mem_ren[7]), .mem_raddr(mem_raddr[7]), .mem_rdata(bank_rdata[511:448]), .mem_wen(mem_wen[7]), .mem_waddr(mem_waddr[7]), .mem_wdata(mem_wdata[7]), .mem_wmask(mem_wmask[7]));

    // Instance names u_bank0 to u_bank7 select one macro for a planted fault.
    awb_regfile_128x64 u_bank0 (.clk(clk), .ren(mem_ren[0]), .raddr(mem_raddr[0]), .rdata(bank_rdata[63:0]),    .wen(mem_wen[0]), .waddr(mem_waddr[0]), .wdata(mem_wdata[0]), .wmask(mem_wmask[0]), .bist_active(bist_active), .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_we(bist_we), .bist_re(bist_re));
    awb_regfile_128x64 u_bank1 (.clk(clk), .ren(mem_ren[1]), .raddr(mem_raddr[1]), .rdata(bank_rdata[127:64]),  .wen(mem_wen[1]), .waddr(mem_waddr[1]), .wdata(mem_wdata[1]), .wmask(mem_wmask[1]), .bist_active(bist_active), .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_we(bist_we), .bist_re(bist_re));
    awb_regfile_128x64 u_bank2 (.clk(clk), .ren(mem_ren[2]), .raddr(mem_raddr[2]), .rdata(bank_rdata[191:128]), .wen(mem_wen[2]), .waddr(mem_waddr[2]), .wdata(mem_wdata[2]), .wmask(mem_wmask[2]), .bist_active(bist_active), .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_we(bist_we), .bist_re(bist_re));
    awb_regfile_128x64 u_bank3 (.clk(clk), .ren(mem_ren[3]), .raddr(mem_raddr[3]), .rdata(bank_rdata[255:192]), .wen(mem_wen[3]), .waddr(mem_waddr[3]), .wdata(mem_wdata[3]), .wmask(mem_wmask[3]), .bist_active(bist_active), .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_we(bist_we), .bist_re(bist_re));
    awb_regfile_128x64 u_bank4 (.clk(clk), .ren(mem_ren[4]), .raddr(mem_raddr[4]), .rdata(bank_rdata[319:256]), .wen(mem_wen[4]), .waddr(mem_waddr[4]), .wdata(mem_wdata[4]), .wmask(mem_wmask[4]), .bist_active(bist_active), .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_we(bist_we), .bist_re(bist_re));
    awb_regfile_128x64 u_bank5 (.clk(clk), .ren(mem_ren[5]), .raddr(mem_raddr[5]), .rdata(bank_rdata[383:320]), .wen(mem_wen[5]), .waddr(mem_waddr[5]), .wdata(mem_wdata[5]), .wmask(mem_wmask[5]), .bist_active(bist_active), .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_we(bist_we), .bist_re(bist_re));
    awb_regfile_128x64 u_bank6 (.clk(clk), .ren(mem_ren[6]), .raddr(mem_raddr[6]), .rdata(bank_rdata[447:384]), .wen(mem_wen[6]), .waddr(mem_waddr[6]), .wdata(mem_wdata[6]), .wmask(mem_wmask[6]), .bist_active(bist_active), .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_we(bist_we), .bist_re(bist_re));
    awb_regfile_128x64 u_bank7 (.clk(clk), .ren(mem_ren[7]), .raddr(mem_raddr[7]), .rdata(bank_rdata[511:448]), .wen(mem_wen[7]), .waddr(mem_waddr[7]), .wdata(mem_wdata[7]), .wmask(mem_wmask[7]), .bist_active(bist_active), .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_we(bist_we), .bist_re(bist_re));

    // ------------------------------------------------------------------------
    // Drain and read-out
    // ------------------------------------------------------------------------
    assign pending = (|count_en1) | (|count_en2) | arb_busy | (|bank_busy);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hist_rd_valid <= 1'b0;
            hist_rd_data  <= 128'd0;
        end else begin
            hist_rd_valid <= data_valid;
            hist_rd_data  <= data_zero ? 128'd0 : bank_rdata[128 * data_zone +: 128];
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
`ifndef SYNTHESIS
    // Simulation only. Until the internal reset has been seen low at a clock
    // edge, the registers hold their power-up values, so the checks start at
    // that edge and are disabled while the reset stays low.
    logic checks_on;
    initial checks_on = 1'b0;
    always @(posedge clk)
        if (!rst_n)
            checks_on <= 1'b1;

    // A beat is accepted only in a cycle in which the input register moves on.
    ready_advances : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
        !pix_tready || advance);
`endif

endmodule
