// ============================================================================
// awb_search_ctrl.sv : gray search engine, pipe scheduling and tables
// ============================================================================

module awb_search_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             cfg_hold,
  input  logic [25:0]      cfg_min_sum,
  input  logic [3:0]       cfg_smooth,
  output logic             idle,

  input  logic             tbl_sel,
  input  logic             tbl_we,
  input  logic [7:0]       tbl_addr,
  input  logic [127:0]     tbl_wdata,
  input  logic             tbl_req,
  output logic [127:0]     tbl_rdata,
  output logic             tbl_ack,

  input  logic [3:0]       hist_done,
  output logic [3:0]       hist_rd_en,
  output logic [1:0]       hist_rd_zone,
  output logic [6:0]       hist_rd_addr,
  input  logic [3:0]       hist_rd_valid,
  input  logic [4*128-1:0] hist_rd_data,
  output logic [3:0]       hist_release,
  input  logic [4*13-1:0]  u_offset,
  input  logic [4*13-1:0]  v_offset,

  output logic [4*48-1:0]  gain_data,
  output logic [3:0]       gain_valid,
  output logic [15:0]      zone_cycles,

  input  logic             bist_start,
  output logic             bist_done,
  output logic [5:0]       bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    TABLE,
    LOAD,
    SEARCH,
    GAIN
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Pipes in the order their histograms became ready
  // --------------------------------------------------------------------------
  logic [3:0]      done_seen;
  logic [3:0]      rising;
  logic [3:0][1:0] queue;
  logic [2:0]      queued;
  logic [3:0][1:0] queue_next;
  logic [2:0]      queued_next;
  logic            pipe_start;

  assign rising = hist_done & ~done_seen;

  always_comb begin
    queue_next  = queue;
    queued_next = queued;
    if (pipe_start) begin
      queue_next  = {2'b00, queue[3:1]};
      queued_next = queued - 3'd1;
    end
    for (int p = 0; p < 4; p++) begin
      if (rising[p]) begin
        queue_next[queued_next[1:0]] = 2'(p);
        queued_next                  = queued_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
      queue     <= '0;
      queued    <= '0;
    end else begin
      done_seen <= hist_done;
      queue     <= queue_next;
      queued    <= queued_next;
    end
  end

  // --------------------------------------------------------------------------
  // Zone loop
  // --------------------------------------------------------------------------
  logic [1:0]      pipe;
  logic [1:0]      zone;
  logic [12:0]     pipe_u_offset;
  logic [12:0]     pipe_v_offset;
  logic [3:0]      zone_qualifies;
  logic [4*26-1:0] zone_sum;
  logic [4*10-1:0] zone_peak;
  logic [15:0]     zone_timer;
  logic            table_pending;
  logic [1:0]      table_step;
  logic            table_seen;

  logic            load_start;
  logic            load_done;
  logic [25:0]     bin_sum;
  logic [4:0]      sum_exponent;
  logic [14:0]     reciprocal;
  logic            search_start;
  logic            peak_done;
  logic [9:0]      peak_bin;
  logic            gain_start;
  logic            gain_done;
  logic            gain_ready;
  logic [15:0]     gain_r;
  logic [15:0]     gain_b;
  logic            qualifies;

  assign table_pending = tbl_req != table_seen;
  assign pipe_start    = state == IDLE && !table_pending && queued != 3'd0 && !cfg_hold && !bist_start;
  assign qualifies     = bin_sum != 26'd0 && bin_sum >= cfg_min_sum;
  // A table access is no search, so the engine stays idle through it.
  assign idle          = (state == IDLE || state == TABLE) && !bist_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      pipe           <= '0;
      zone           <= '0;
      load_start     <= 1'b0;
      search_start   <= 1'b0;
      gain_start     <= 1'b0;
      hist_release   <= '0;
      zone_qualifies <= '0;
      zone_timer     <= '0;
      zone_cycles    <= '0;
      pipe_u_offset  <= '0;
      pipe_v_offset  <= '0;
    end else begin
      load_start   <= 1'b0;
      search_start <= 1'b0;
      gain_start   <= 1'b0;
      hist_release <= '0;
      if (zone_timer != 16'hFFFF) begin
        zone_timer <= zone_timer + 16'd1;
      end

      case (state)
        IDLE: begin
          if (table_pending && !bist_start) begin
            state <= TABLE;
          end else if (pipe_start) begin
            pipe           <= queue[0];
            zone           <= '0;
            zone_qualifies <= '0;
            pipe_u_offset  <= u_offset[13*queue[0] +: 13];
            pipe_v_offset  <= v_offset[13*queue[0] +: 13];
            load_start     <= 1'b1;
            zone_timer     <= '0;
            state          <= LOAD;
          end
        end

        TABLE: begin
          if (table_step == 2'd1) begin
            state <= IDLE;
          end
        end

        LOAD: begin
          if (load_done) begin
            // Constant-index writes: a variable part-select on the left,
            // once written back by Yosys, is simulated wrongly by Verilator.
            for (int k = 0; k < 4; k++) begin
              if (zone == 2'(k)) begin
                zone_sum[26*k +: 26] <= bin_sum;
              end
            end
            zone_qualifies[zone]    <= qualifies;
            if (zone == 2'd3) begin
              hist_release[pipe] <= 1'b1;
            end
            if (qualifies) begin
              search_start <= 1'b1;
              state        <= SEARCH;
            end else if (zone == 2'd3) begin
              gain_start <= 1'b1;
              state      <= GAIN;
            end else begin
              zone       <= zone + 2'd1;
              load_start <= 1'b1;
              zone_timer <= '0;
            end
          end
        end

        SEARCH: begin
          if (peak_done) begin
            for (int k = 0; k < 4; k++) begin
              if (zone == 2'(k)) begin
                zone_peak[10*k +: 10] <= peak_bin;
              end
            end
            zone_cycles              <= zone_timer;
            if (zone == 2'd3) begin
              gain_start <= 1'b1;
              state      <= GAIN;
            end else begin
              zone       <= zone + 2'd1;
              load_start <= 1'b1;
              zone_timer <= '0;
              state      <= LOAD;
            end
          end
        end

        default: begin
          if (gain_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Gain outputs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_data  <= {4{48'h1000_1000_1000}};
      gain_valid <= '0;
    end else begin
      gain_valid <= '0;
      if (gain_done && gain_ready) begin
        for (int k = 0; k < 4; k++) begin
          if (pipe == 2'(k)) begin
            gain_data[48*k +: 48] <= {gain_r, 16'h1000, gain_b};
          end
        end
        gain_valid[pipe]         <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Search units
  // --------------------------------------------------------------------------
  logic            load_we;
  logic [7:0]      load_addr;
  logic [63:0]     load_data0;
  logic [63:0]     load_data1;
  logic [4:0]      block_exponent;
  logic [3:0]      buf_ce;
  logic [3:0]      buf_we;
  logic [4*8-1:0]  buf_addr;
  logic [2*64-1:0] buf_wdata;
  logic [4*64-1:0] buf_rdata;
  logic            fft_filter_ce;
  logic [7:0]      fft_filter_addr;
  logic            fft_bias_ce;
  logic [7:0]      fft_bias_addr;
  logic [127:0]    filter_rdata;
  logic [63:0]     bias_rdata;
  logic            pair_valid;
  logic            pair_last;
  logic [9:0]      pair_bin;
  logic [18:0]     pair_product0;
  logic [18:0]     pair_product1;
  logic            smooth_update;
  logic            smooth_axis;
  logic [17:0]     chroma;
  logic [17:0]     smoothed;

  // The FFT and peak datapath is clocked only while a zone is loaded or
  // searched, which is a small part of each frame.
  logic engine_enable;
  logic engine_clk;

  assign engine_enable = !rst_n || state == LOAD || state == SEARCH;

  awb_clock_gate u_engine_clock_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

  awb_hist_load u_hist_load (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (load_start),
    .pipe          (pipe),
    .zone          (zone),
    .done          (load_done),
    .bin_sum       (bin_sum),
    .sum_exponent  (sum_exponent),
    .reciprocal    (reciprocal),
    .hist_rd_en    (hist_rd_en),
    .hist_rd_zone  (hist_rd_zone),
    .hist_rd_addr  (hist_rd_addr),
    .hist_rd_valid (hist_rd_valid),
    .hist_rd_data  (hist_rd_data),
    .load_we       (load_we),
    .load_addr     (load_addr),
    .load_data0    (load_data0),
    .load_data1    (load_data1)
  );

  awb_fft2d u_fft2d (
    .clk            (engine_clk),
    .rst_n          (rst_n),
    .start          (search_start),
    .sum_exponent   (sum_exponent),
    .reciprocal     (reciprocal),
    .block_exponent (block_exponent),
    .load_we        (load_we),
    .load_addr      (load_addr),
    .load_data0     (load_data0),
    .load_data1     (load_data1),
    .buf_ce         (buf_ce),
    .buf_we         (buf_we),
    .buf_addr       (buf_addr),
    .buf_wdata      (buf_wdata),
    .buf_rdata      (buf_rdata),
    .filter_ce      (fft_filter_ce),
    .filter_addr    (fft_filter_addr),
    .filter_rdata   (filter_rdata),
    .bias_ce        (fft_bias_ce),
    .bias_addr      (fft_bias_addr),
    .pair_valid     (pair_valid),
    .pair_last      (pair_last),
    .pair_bin       (pair_bin),
    .pair_product0  (pair_product0),
    .pair_product1  (pair_product1)
  );

  awb_peak u_peak (
    .clk            (engine_clk),
    .rst_n          (rst_n),
    .start          (search_start),
    .block_exponent (block_exponent),
    .pair_valid     (pair_valid),
    .pair_last      (pair_last),
    .pair_bin       (pair_bin),
    .pair_product0  (pair_product0),
    .pair_product1  (pair_product1),
    .bias_word      (bias_rdata),
    .done           (peak_done),
    .peak_bin       (peak_bin)
  );

  awb_gain_calc u_gain_calc (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (gain_start),
    .zone_sum       (zone_sum),
    .zone_qualifies (zone_qualifies),
    .zone_peak      (zone_peak),
    .u_offset       (pipe_u_offset),
    .v_offset       (pipe_v_offset),
    .smooth_update  (smooth_update),
    .smooth_axis    (smooth_axis),
    .chroma         (chroma),
    .smoothed       (smoothed),
    .done           (gain_done),
    .gain_valid     (gain_ready),
    .gain_r         (gain_r),
    .gain_b         (gain_b)
  );

  awb_gain_smooth u_gain_smooth (
    .clk      (clk),
    .rst_n    (rst_n),
    .update   (smooth_update),
    .axis     (smooth_axis),
    .pipe     (pipe),
    .smooth   (cfg_smooth),
    .value    (chroma),
    .smoothed (smoothed)
  );

  // --------------------------------------------------------------------------
  // Table access, one word per request toggle
  // --------------------------------------------------------------------------
  // The register side holds tbl_addr and tbl_wdata until the acknowledge, so
  // they drive the macros without a register here.
  logic         table_ce;
  logic         table_we;
  logic         table_bias;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_seen <= 1'b0;
      table_step <= '0;
      table_ce   <= 1'b0;
      table_we   <= 1'b0;
      table_bias <= 1'b0;
      tbl_ack    <= 1'b0;
    end else begin
      table_ce <= 1'b0;
      if (state == IDLE && table_pending && !bist_start) begin
        table_seen <= tbl_req;
        table_step <= '0;
        table_ce   <= 1'b1;
        table_we   <= tbl_we;
        table_bias <= tbl_sel;
      end else if (state == TABLE) begin
        table_step <= table_step + 2'd1;
        if (table_step == 2'd1) begin
          tbl_ack <= table_seen;
        end
      end
    end
    if (state == TABLE && table_step == 2'd1 && !table_we) begin
      tbl_rdata <= table_bias ? {64'b0, bias_rdata} : filter_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Macros and their BIST
  // --------------------------------------------------------------------------
  logic         bist64_active;
  logic [7:0]   bist64_addr;
  logic [63:0]  bist64_wdata;
  logic         bist64_we;
  logic         bist64_re;
  logic         bist64_done;
  logic [4:0]   bist64_fail;
  logic         bist128_active;
  logic [7:0]   bist128_addr;
  logic [127:0] bist128_wdata;
  logic         bist128_we;
  logic         bist128_re;
  logic         bist128_done;
  logic         bist128_fail;

  awb_sram_256x64 u_fft_buf0 (
    .clk         (clk),
    .bist_active (bist64_active),
    .bist_we     (bist64_we),
    .bist_re     (bist64_re),
    .bist_addr   (bist64_addr),
    .bist_wdata  (bist64_wdata),
    .ce          (buf_ce[0]),
    .we          (buf_we[0]),
    .addr        (buf_addr[7:0]),
    .wdata       (buf_wdata[63:0]),
    .rdata       (buf_rdata[63:0])
  );

  awb_sram_256x64 u_fft_buf1 (
    .clk         (clk),
    .bist_active (bist64_active),
    .bist_we     (bist64_we),
    .bist_re     (bist64_re),
    .bist_addr   (bist64_addr),
    .bist_wdata  (bist64_wdata),
    .ce          (buf_ce[1]),
    .we          (buf_we[1]),
    .addr        (buf_addr[15:8]),
    .wdata       (buf_wdata[127:64]),
    .rdata       (buf_rdata[127:64])
  );

  awb_sram_256x64 u_fft_buf2 (
    .clk         (clk),
    .bist_active (bist64_active),
    .bist_we     (bist64_we),
    .bist_re     (bist64_re),
    .bist_addr   (bist64_addr),
    .bist_wdata  (bist64_wdata),
    .ce          (buf_ce[2]),
    .we          (buf_we[2]),
    .addr        (buf_addr[23:16]),
    .wdata       (buf_wdata[63:0]),
    .rdata       (buf_rdata[191:128])
  );

  awb_sram_256x64 u_fft_buf3 (
    .clk         (clk),
    .bist_active (bist64_active),
    .bist_we     (bist64_we),
    .bist_re     (bist64_re),
    .bist_addr   (bist64_addr),
    .bist_wdata  (bist64_wdata),
    .ce          (buf_ce[3]),
    .we          (buf_we[3]),
    .addr        (buf_addr[31:24]),
    .wdata       (buf_wdata[127:64]),
    .rdata       (buf_rdata[255:192])
  );

  awb_sram_256x128 u_filter_ram (
    .clk         (clk),
    .bist_active (bist128_active),
    .bist_we     (bist128_we),
    .bist_re     (bist128_re),
    .bist_addr   (bist128_addr),
    .bist_wdata  (bist128_wdata),
    .ce          (table_ce ? !table_bias : fft_filter_ce),
    .we          (table_ce && !table_bias && table_we),
    .addr        (table_ce ? tbl_addr : fft_filter_addr),
    .wdata       (tbl_wdata),
    .rdata       (filter_rdata)
  );

  awb_sram_256x64 u_bias_ram (
    .clk         (clk),
    .bist_active (bist64_active),
    .bist_we     (bist64_we),
    .bist_re     (bist64_re),
    .bist_addr   (bist64_addr),
    .bist_wdata  (bist64_wdata),
    .ce          (table_ce ? table_bias : fft_bias_ce),
    .we          (table_ce && table_bias && table_we),
    .addr        (table_ce ? tbl_addr : fft_bias_addr),
    .wdata       (tbl_wdata[63:0]),
    .rdata       (bias_rdata)
  );

  awb_mbist #(
    .ADDR_BITS    (8),
    .DATA_BITS    (64),
    .MACROS       (5),
    .READ_LATENCY (1)
  ) u_mbist64 (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .done      (bist64_done),
    .fail      (bist64_fail),
    .active    (bist64_active),
    .mem_addr  (bist64_addr),
    .mem_wdata (bist64_wdata),
    .mem_we    (bist64_we),
    .mem_re    (bist64_re),
    .mem_rdata ({bias_rdata, buf_rdata})
  );

  awb_mbist #(
    .ADDR_BITS    (8),
    .DATA_BITS    (128),
    .MACROS       (1),
    .READ_LATENCY (1)
  ) u_mbist128 (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .done      (bist128_done),
    .fail      (bist128_fail),
    .active    (bist128_active),
    .mem_addr  (bist128_addr),
    .mem_wdata (bist128_wdata),
    .mem_we    (bist128_we),
    .mem_re    (bist128_re),
    .mem_rdata (filter_rdata)
  );

  assign bist_done = bist64_done && bist128_done;
  assign bist_fail = {bist64_fail[4], bist128_fail, bist64_fail[3:0]};

endmodule
