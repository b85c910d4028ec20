// ============================================================================
// awb_axil_regs.sv : AXI4-Lite registers and coefficient table access
// ============================================================================

module awb_axil_regs (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           port_rst_n,

  // AXI4-Lite slave
  input  logic [15:0]    s_axil_awaddr,
  input  logic           s_axil_awvalid,
  output logic           s_axil_awready,
  input  logic [31:0]    s_axil_wdata,
  input  logic [3:0]     s_axil_wstrb,
  input  logic           s_axil_wvalid,
  output logic           s_axil_wready,
  output logic [1:0]     s_axil_bresp,
  output logic           s_axil_bvalid,
  input  logic           s_axil_bready,
  input  logic [15:0]    s_axil_araddr,
  input  logic           s_axil_arvalid,
  output logic           s_axil_arready,
  output logic [31:0]    s_axil_rdata,
  output logic [1:0]     s_axil_rresp,
  output logic           s_axil_rvalid,
  input  logic           s_axil_rready,

  // Pipe configuration and status
  output logic [4*12-1:0] cfg_last_line,
  output logic [4*12-1:0] cfg_x_split,
  output logic [4*12-1:0] cfg_y_split,
  output logic [4*12-1:0] cfg_dark,
  output logic [4*12-1:0] cfg_clip,
  output logic [4*13-1:0] cfg_u_offset,
  output logic [4*13-1:0] cfg_v_offset,
  input  logic [4*16-1:0] stat_frames,
  input  logic [4*16-1:0] stat_skipped,
  input  logic [4*16-1:0] stat_errors,
  input  logic [3:0]      hist_done,
  input  logic [4*48-1:0] gain_data,
  input  logic [3:0]      gain_strobe,

  // Search engine
  output logic           cfg_hold,
  output logic [25:0]    cfg_min_sum,
  output logic [3:0]     cfg_smooth,
  input  logic           engine_idle,
  input  logic           mbist_running,
  input  logic [15:0]    zone_cycles,
  output logic           tbl_sel,
  output logic           tbl_we,
  output logic [7:0]     tbl_addr,
  output logic [127:0]   tbl_wdata,
  output logic           tbl_req,
  input  logic [127:0]   tbl_rdata,
  input  logic           tbl_ack
);

  localparam logic [31:0] ID_VALUE = 32'h4157_4201;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // --------------------------------------------------------------------------
  // Register storage
  // --------------------------------------------------------------------------
  logic                  hold;
  logic [25:0]           min_sum;
  logic [3:0]            smooth;

  logic [3:0][11:0]      shadow_last_line;
  logic [3:0][11:0]      shadow_x_split;
  logic [3:0][11:0]      shadow_y_split;
  logic [3:0][11:0]      shadow_dark;
  logic [3:0][11:0]      shadow_clip;
  logic [3:0][12:0]      shadow_u_offset;
  logic [3:0][12:0]      shadow_v_offset;

  logic [3:0][11:0]      active_last_line;
  logic [3:0][11:0]      active_x_split;
  logic [3:0][11:0]      active_y_split;
  logic [3:0][11:0]      active_dark;
  logic [3:0][11:0]      active_clip;
  logic [3:0][12:0]      active_u_offset;
  logic [3:0][12:0]      active_v_offset;

  logic [3:0][15:0]      gain_count;
  logic [3:0][31:0]      filter_stage;
  logic [1:0][31:0]      bias_stage;

  assign cfg_hold      = hold;
  assign cfg_min_sum   = min_sum;
  assign cfg_smooth    = smooth;
  assign cfg_last_line = active_last_line;
  assign cfg_x_split   = active_x_split;
  assign cfg_y_split   = active_y_split;
  assign cfg_dark      = active_dark;
  assign cfg_clip      = active_clip;
  assign cfg_u_offset  = active_u_offset;
  assign cfg_v_offset  = active_v_offset;
  assign tbl_wdata     = tbl_sel ? {64'b0, bias_stage} : filter_stage;

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------
  logic        write_ready;
  logic        write_pending;
  logic        write_wait;
  logic        write_valid;
  logic [15:2] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  logic        read_ready;
  logic        read_pending;
  logic        read_wait;
  logic        read_valid;
  logic        read_after_write;
  logic [15:2] read_addr;

  // Handshake ports fall with the raw reset, before the synchronized reset
  // reaches these registers.
  assign s_axil_awready = write_ready & port_rst_n;
  assign s_axil_wready  = write_ready & port_rst_n;
  assign s_axil_arready = read_ready & port_rst_n;
  assign s_axil_bvalid  = write_valid & port_rst_n;
  assign s_axil_rvalid  = read_valid & port_rst_n;

  logic write_accept;
  logic read_accept;
  logic write_busy;
  logic read_busy;

  assign write_accept = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign read_accept  = read_ready & s_axil_arvalid;
  assign write_busy   = write_pending | write_wait | write_valid;
  assign read_busy    = read_pending | read_wait | read_valid;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic       idle;
  logic       held;
  logic       table_busy;
  logic       table_done;

  assign idle       = engine_idle & ~mbist_running;
  assign held       = hold & idle;
  assign table_busy = read_wait | write_wait;
  assign table_done = tbl_ack == tbl_req;

  logic       read_global;
  logic       read_pipe;
  logic       read_filter;
  logic       read_bias;
  logic       read_table;
  logic [1:0] read_index;

  assign read_global = read_addr[15:5] == 11'h000;
  assign read_pipe   = read_addr[15:8] == 8'h01;
  assign read_filter = read_addr[15:12] == 4'h4;
  assign read_bias   = read_addr[15:11] == 5'b01010;
  assign read_table  = read_filter | read_bias;
  assign read_index  = read_addr[7:6];

  logic       write_global;
  logic       write_pipe;
  logic       write_filter;
  logic       write_bias;
  logic       write_table;
  logic       write_last_part;
  logic [1:0] write_index;

  assign write_global    = write_addr[15:5] == 11'h000;
  assign write_pipe      = write_addr[15:8] == 8'h01;
  assign write_filter    = write_addr[15:12] == 4'h4;
  assign write_bias      = write_addr[15:11] == 5'b01010;
  assign write_table     = write_filter | write_bias;
  assign write_last_part = write_filter ? (write_addr[3:2] == 2'd3) : write_addr[2];
  assign write_index     = write_addr[7:6];

  logic [31:0] write_mask;

  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------
  logic [31:0] read_value;
  logic        read_mapped;
  logic [47:0] read_gain;

  // Status copies
  // Gains, partition counters and ZONE_CYCLES come from across the die, so
  // they are registered here before the read multiplexer. A read returns
  // them as they were one cfg_clk cycle earlier.
  logic [4*48-1:0] gain_copy;
  logic [4*16-1:0] frames_copy;
  logic [4*16-1:0] skipped_copy;
  logic [4*16-1:0] errors_copy;
  logic [15:0]     zone_cycles_copy;

  always_ff @(posedge clk) begin
    gain_copy        <= gain_data;
    frames_copy      <= stat_frames;
    skipped_copy     <= stat_skipped;
    errors_copy      <= stat_errors;
    zone_cycles_copy <= zone_cycles;
  end

  assign read_gain = gain_copy[48*read_index +: 48];

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    if (read_global) begin
      case (read_addr[4:2])
        3'd0:    read_value = ID_VALUE;
        3'd1:    read_value = {31'b0, hold};
        3'd2:    read_value = {23'b0, mbist_running, hist_done, 2'b0, held, idle};
        3'd3:    read_value = {6'b0, min_sum};
        3'd4:    read_value = {28'b0, smooth};
        3'd5:    read_value = {16'b0, zone_cycles_copy};
        default: read_mapped = 1'b0;
      endcase
    end else if (read_pipe) begin
      case (read_addr[5:2])
        4'd0:    read_value = {20'b0, shadow_last_line[read_index]};
        4'd1:    read_value = {4'b0, shadow_y_split[read_index], 4'b0, shadow_x_split[read_index]};
        4'd2:    read_value = {4'b0, shadow_clip[read_index], 4'b0, shadow_dark[read_index]};
        4'd3:    read_value = {3'b0, shadow_v_offset[read_index], 3'b0, shadow_u_offset[read_index]};
        4'd4:    read_value = '0;
        4'd5:    read_value = {16'b0, frames_copy[16*read_index +: 16]};
        4'd6:    read_value = {16'b0, skipped_copy[16*read_index +: 16]};
        4'd7:    read_value = {16'b0, errors_copy[16*read_index +: 16]};
        4'd8:    read_value = read_gain[47:16];
        4'd9:    read_value = {16'b0, read_gain[15:0]};
        4'd10:   read_value = {16'b0, gain_count[read_index]};
        default: read_mapped = 1'b0;
      endcase
    end else begin
      read_mapped = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Request ordering
  // --------------------------------------------------------------------------
  // A read waits for a write accepted before it. A write waits for a table
  // read accepted in the same cycle or earlier, and for any table access in
  // flight, so that CTRL.hold never changes under an access.
  logic read_step;
  logic read_issue;
  logic read_finish;
  logic write_step;
  logic write_issue;

  assign read_step   = read_pending & ~(read_after_write & write_pending);
  assign read_issue  = read_step & read_table & held & ~table_busy;
  assign read_finish = read_step & ~(read_table & held);
  assign write_step  = write_pending & ~table_busy & ~(read_pending & read_table & ~read_after_write);
  assign write_issue = write_step & write_table & held & write_last_part;

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready       <= 1'b0;
      read_pending     <= 1'b0;
      read_wait        <= 1'b0;
      read_after_write <= 1'b0;
      read_addr        <= '0;
      read_valid    <= 1'b0;
      s_axil_rresp     <= OKAY;
      s_axil_rdata     <= '0;
    end else begin
      read_ready <= ~read_ready & s_axil_arvalid & ~read_busy;

      if (read_accept) begin
        read_pending     <= 1'b1;
        read_addr        <= s_axil_araddr[15:2];
        read_after_write <= write_pending;
      end else if (!write_pending) begin
        read_after_write <= 1'b0;
      end

      if (read_finish) begin
        read_pending  <= 1'b0;
        read_valid <= 1'b1;
        s_axil_rresp  <= read_mapped ? OKAY : SLVERR;
        s_axil_rdata  <= read_mapped ? read_value : '0;
      end else if (read_issue) begin
        read_pending <= 1'b0;
        read_wait    <= 1'b1;
      end else if (read_wait && table_done) begin
        read_wait     <= 1'b0;
        read_valid <= 1'b1;
        s_axil_rresp  <= OKAY;
        s_axil_rdata  <= read_filter ? tbl_rdata[32*read_addr[3:2] +: 32] : tbl_rdata[32*read_addr[2] +: 32];
      end else if (read_valid && s_axil_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready   <= 1'b0;
      write_pending <= 1'b0;
      write_wait    <= 1'b0;
      write_addr    <= '0;
      write_data    <= '0;
      write_strobe  <= '0;
      write_valid <= 1'b0;
      s_axil_bresp  <= OKAY;
    end else begin
      write_ready <= ~write_ready & s_axil_awvalid & s_axil_wvalid & ~write_busy;

      if (write_accept) begin
        write_pending <= 1'b1;
        write_addr    <= s_axil_awaddr[15:2];
        write_data    <= s_axil_wdata;
        write_strobe  <= s_axil_wstrb;
      end

      if (write_issue) begin
        write_pending <= 1'b0;
        write_wait    <= 1'b1;
      end else if (write_step) begin
        write_pending <= 1'b0;
        write_valid <= 1'b1;
        if (write_table) begin
          s_axil_bresp <= held ? OKAY : SLVERR;
        end else if (write_global) begin
          s_axil_bresp <= (write_addr[4:3] == 2'b11) ? SLVERR : OKAY;
        end else if (write_pipe) begin
          s_axil_bresp <= (write_addr[5:2] > 4'd10) ? SLVERR : OKAY;
        end else begin
          s_axil_bresp <= SLVERR;
        end
      end else if (write_wait && table_done) begin
        write_wait    <= 1'b0;
        write_valid <= 1'b1;
        s_axil_bresp  <= OKAY;
      end else if (write_valid && s_axil_bready) begin
        write_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table requests
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req  <= 1'b0;
      tbl_sel  <= 1'b0;
      tbl_we   <= 1'b0;
      tbl_addr <= '0;
    end else if (read_issue) begin
      tbl_req  <= ~tbl_req;
      tbl_sel  <= read_bias;
      tbl_we   <= 1'b0;
      tbl_addr <= read_filter ? read_addr[11:4] : read_addr[10:3];
    end else if (write_issue) begin
      tbl_req  <= ~tbl_req;
      tbl_sel  <= write_bias;
      tbl_we   <= 1'b1;
      tbl_addr <= write_filter ? write_addr[11:4] : write_addr[10:3];
    end
  end

  // Staging parts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_stage <= '0;
      bias_stage   <= '0;
    end else if (write_step && write_table && held) begin
      for (int k = 0; k < 4; k++) begin
        if (write_filter && write_addr[3:2] == k[1:0]) begin
          filter_stage[k] <= (filter_stage[k] & ~write_mask) | (write_data & write_mask);
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (write_bias && write_addr[2] == k[0]) begin
          bias_stage[k] <= (bias_stage[k] & ~write_mask) | (write_data & write_mask);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Global registers
  // --------------------------------------------------------------------------
  logic write_register;

  assign write_register = write_step & ~write_table;

  // SMOOTH saturates at 8, the largest shift the smoother takes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold    <= 1'b1;
      min_sum <= 26'd64;
      smooth  <= 4'd2;
    end else if (write_register && write_global) begin
      case (write_addr[4:2])
        3'd1: begin
          if (write_strobe[0]) begin
            hold <= write_data[0];
          end
        end
        3'd3: begin
          min_sum <= (min_sum & ~write_mask[25:0]) | (write_data[25:0] & write_mask[25:0]);
        end
        3'd4: begin
          if (write_strobe[0]) begin
            smooth <= (write_data[3:0] > 4'd8) ? 4'd8 : write_data[3:0];
          end
        end
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Pipe registers
  // --------------------------------------------------------------------------
  logic [3:0] pipe_select;
  logic [3:0] commit;

  always_comb begin
    pipe_select = '0;
    if (write_register && write_pipe) begin
      pipe_select[write_index] = 1'b1;
    end
  end

  assign commit = pipe_select & {4{write_addr[5:2] == 4'd4 && write_strobe[0] && write_data[0]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_last_line <= {4{12'd1079}};
      shadow_x_split   <= {4{12'd960}};
      shadow_y_split   <= {4{12'd540}};
      shadow_dark      <= {4{12'd16}};
      shadow_clip      <= {4{12'd4032}};
      shadow_u_offset  <= {4{13'd264}};
      shadow_v_offset  <= {4{13'd264}};
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (pipe_select[p]) begin
          case (write_addr[5:2])
            4'd0: begin
              shadow_last_line[p] <= (shadow_last_line[p] & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
            end
            4'd1: begin
              shadow_x_split[p] <= (shadow_x_split[p] & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
              shadow_y_split[p] <= (shadow_y_split[p] & ~write_mask[27:16]) | (write_data[27:16] & write_mask[27:16]);
            end
            4'd2: begin
              shadow_dark[p] <= (shadow_dark[p] & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
              shadow_clip[p] <= (shadow_clip[p] & ~write_mask[27:16]) | (write_data[27:16] & write_mask[27:16]);
            end
            4'd3: begin
              shadow_u_offset[p] <= (shadow_u_offset[p] & ~write_mask[12:0]) | (write_data[12:0] & write_mask[12:0]);
              shadow_v_offset[p] <= (shadow_v_offset[p] & ~write_mask[28:16]) | (write_data[28:16] & write_mask[28:16]);
            end
            default: ;
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_last_line <= {4{12'd1079}};
      active_x_split   <= {4{12'd960}};
      active_y_split   <= {4{12'd540}};
      active_dark      <= {4{12'd16}};
      active_clip      <= {4{12'd4032}};
      active_u_offset  <= {4{13'd264}};
      active_v_offset  <= {4{13'd264}};
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (commit[p]) begin
          active_last_line[p] <= shadow_last_line[p];
          active_x_split[p]   <= shadow_x_split[p];
          active_y_split[p]   <= shadow_y_split[p];
          active_dark[p]      <= shadow_dark[p];
          active_clip[p]      <= shadow_clip[p];
          active_u_offset[p]  <= shadow_u_offset[p];
          active_v_offset[p]  <= shadow_v_offset[p];
        end
      end
    end
  end

  // Gain pulses arrive widened to two core cycles, so each is seen on
  // exactly one edge of this clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_count <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (gain_strobe[p]) begin
          gain_count[p] <= gain_count[p] + 16'd1;
        end
      end
    end
  end

endmodule
