// ============================================================================
// awb_top_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module awb_top_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_MIN_SUM     = 16'h000C;
  localparam logic [15:0] REG_SMOOTH      = 16'h0010;
  localparam logic [15:0] REG_ZONE_CYCLES = 16'h0014;

  localparam logic [15:0] PIPE_LAST_LINE  = 16'h00;
  localparam logic [15:0] PIPE_ZONE_SPLIT = 16'h04;
  localparam logic [15:0] PIPE_LEVELS     = 16'h08;
  localparam logic [15:0] PIPE_OFFSET     = 16'h0C;
  localparam logic [15:0] PIPE_COMMIT     = 16'h10;
  localparam logic [15:0] PIPE_FRAMES     = 16'h14;
  localparam logic [15:0] PIPE_SKIPPED    = 16'h18;
  localparam logic [15:0] PIPE_ERRORS     = 16'h1C;
  localparam logic [15:0] PIPE_GAIN_RG    = 16'h20;
  localparam logic [15:0] PIPE_GAIN_B     = 16'h24;
  localparam logic [15:0] PIPE_GAIN_COUNT = 16'h28;

  localparam logic [15:0] FILTER_BASE     = 16'h4000;
  localparam logic [15:0] BIAS_BASE       = 16'h5000;

  localparam logic [31:0] ID_VALUE        = 32'h4157_4201;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1A7B_0001;
  localparam logic [47:0] UNITY_GAINS     = {16'h1000, 16'h1000, 16'h1000};

  localparam logic [1:0]  OKAY            = 2'b00;
  localparam logic [1:0]  SLVERR          = 2'b10;

  // TAP instructions
  localparam logic [3:0]  IR_IDCODE       = 4'b0010;
  localparam logic [3:0]  IR_MBIST_RUN    = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================
  localparam int LINE_BEATS     = 32;          // 64 pixels a line
  localparam int FRAME_LINES    = 16;
  localparam int FRAME_BEATS    = LINE_BEATS * FRAME_LINES;
  localparam int LIBRARY_FRAMES = 29;
  localparam int EXPECT_DEPTH   = 64;
  localparam int CLEAR_CYCLES   = 128;
  localparam int SYNC_CYCLES    = 2;           // reset synchronizer after rst_n rises
  localparam int ZONE_SCHEDULE  = 12243;       // cycle budget of a qualifying zone
  localparam int READY_LIMIT    = 140;         // pix_tready high again after rst_n rises
  localparam int RESET_CYCLES   = 4;           // minimum rst_n length
  localparam int AXIL_TIMEOUT   = 4000;        // cfg_clk cycles for one handshake

  // Minimum vertical blanking 15 * Z + 1,000 core cycles, Z the largest
  // ZONE_CYCLES measured, from a frame's last beat to the next first beat
  localparam int BLANK_ZONES    = 15;
  localparam int BLANK_MARGIN   = 1000;

  // Frame library, in the order that tests/gen_top_cases.py writes it
  localparam int F_WORK     = 0;
  localparam int F_LONG1    = 1;
  localparam int F_LONG2    = 2;
  localparam int F_LONG3    = 3;
  localparam int F_BLANK0   = 4;
  localparam int F_BLANK1   = 5;
  localparam int F_BLANK2   = 6;
  localparam int F_BLANK3   = 7;
  localparam int F_ONE_A    = 8;
  localparam int F_ONE_B    = 9;
  localparam int F_ONE_C    = 10;
  localparam int F_ONE_D    = 11;
  localparam int F_STRIP_A  = 12;
  localparam int F_STRIP_B  = 13;
  localparam int F_WRAP_U   = 14;
  localparam int F_DARK     = 15;
  localparam int F_WRAP_V   = 16;
  localparam int F_PROBE    = 17;          // frame 1 of pipes 0 to 3, then frames 2 and 3

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        clk            = 1'b0;
  logic        cfg_phase      = 1'b0;
  logic        rst_n          = 1'b0;
  logic        tck            = 1'b0;
  logic        trst_n         = 1'b0;
  logic        tms            = 1'b1;
  logic        tdi            = 1'b0;
  wire         tdo;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [31:0] scan_in        = '0;
  wire  [31:0] scan_out;
  wire         bist_done;
  wire         bist_fail;

  logic [71:0] pix_tdata [4]  = '{default: '0};
  logic [3:0]  pix_tvalid     = '0;
  logic [3:0]  pix_tuser      = '0;
  logic [3:0]  pix_tlast      = '0;
  wire  [3:0]  pix_tready;
  wire  [47:0] gain_data [4];
  wire  [3:0]  gain_valid;

  logic [15:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready  = 1'b0;
  logic [15:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;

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
    .pix0_tdata     (pix_tdata[0]),
    .pix0_tvalid    (pix_tvalid[0]),
    .pix0_tready    (pix_tready[0]),
    .pix0_tuser     (pix_tuser[0]),
    .pix0_tlast     (pix_tlast[0]),
    .pix1_tdata     (pix_tdata[1]),
    .pix1_tvalid    (pix_tvalid[1]),
    .pix1_tready    (pix_tready[1]),
    .pix1_tuser     (pix_tuser[1]),
    .pix1_tlast     (pix_tlast[1]),
    .pix2_tdata     (pix_tdata[2]),
    .pix2_tvalid    (pix_tvalid[2]),
    .pix2_tready    (pix_tready[2]),
    .pix2_tuser     (pix_tuser[2]),
    .pix2_tlast     (pix_tlast[2]),
    .pix3_tdata     (pix_tdata[3]),
    .pix3_tvalid    (pix_tvalid[3]),
    .pix3_tready    (pix_tready[3]),
    .pix3_tuser     (pix_tuser[3]),
    .pix3_tlast     (pix_tlast[3]),
    .gain0_data     (gain_data[0]),
    .gain0_valid    (gain_valid[0]),
    .gain1_data     (gain_data[1]),
    .gain1_valid    (gain_valid[1]),
    .gain2_data     (gain_data[2]),
    .gain2_valid    (gain_valid[2]),
    .gain3_data     (gain_data[3]),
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
  // Run options and bookkeeping
  // ==========================================================================
  string  test_name    = "workload";
  string  mem_fault    = "";
  int     seed         = 1;
  real    period_ns    = 0.8888;
  real    half_ns      = 0.4444;
  real    quarter_ns   = 0.2222;
  real    tck_half_ns  = 10.0;
  real    tck_phase_ns = 0.0;
  int     errors       = 0;
  bit     finished     = 1'b0;

  longint cycle          = 0;    // core rising edges so far
  int     release_edges  = 0;    // rising edges with rst_n high since it rose
  bit     reset_edge     = 1'b1; // the last rising edge saw the core in reset
  bit     cfg_reset_edge = 1'b1; // the last cfg_clk edge saw the core in reset
  longint rst_rise_cycle = 0;
  bit     monitors_on    = 1'b0;

  // Core reset as the synchronizer takes it, bit 0 for the last rising edge
  realtime  edge_time       = 0.0;
  bit [2:0] edges_low       = 3'b111; // rst_n low before each of the last three edges
  bit [2:0] edges_changed   = 3'b000; // rst_n changed at the edge itself
  bit       core_reset_edge = 1'b1;   // the last edge reset the core registers
  bit       reset_unsure    = 1'b0;   // the last edge may or may not have done so

  // rst_n is copied with the time of its change in one step, so that a
  // reader in the same time step sees both old or both new. Both edges are
  // named because Verilator 5.046 left the time at 0 under a plain
  // always @(rst_n).
  logic     rst_level       = 1'b0;
  realtime  rst_change_time = 0.0;

  always @(posedge rst_n or negedge rst_n) begin
    rst_level = rst_n;
    rst_change_time = $realtime;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %.1f ns, cycle %0d: %s", $realtime, cycle, text);
  endtask

  task automatic note(input string text);
    $display("[%0d] %s", cycle, text);
  endtask

  task automatic check(input bit condition, input string text);
    if (!condition)
      fail(text);
  endtask

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [71:0] frame_mem   [LIBRARY_FRAMES * FRAME_BEATS];
  logic [31:0] filter_mem  [1024];
  logic [31:0] bias_mem    [512];
  logic [31:0] bias_alt    [512];
  logic [31:0] filter_probe [1024];
  logic [31:0] bias_probe   [1536];
  logic [31:0] probe_config [61];
  logic [51:0] expect_mem  [EXPECT_DEPTH];
  int          expect_count = 0;
  int          expect_index = 0;
  bit          gains_strict = 1'b0;

  task automatic load_expect(input string name);
    string path;
    path = {"tests/cases/top/", name, "_gains.hex"};
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = {4'hF, 48'd0};
    $readmemh(path, expect_mem);
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expect_mem[expect_count][51:48] != 4'hF)
      expect_count++;
    expect_index = 0;
    gains_strict = 1'b1;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The cfg_phase divider runs in the same process as clk, so that it toggles
  // a quarter period after each rising edge like every other input.
  task automatic run_core_clock();
    // Hold clk low for half a period before its first rise, so that the
    // first edge already finds rst_n low at the reset synchronizer.
    #(half_ns);
    forever begin
      clk = 1'b1;
      cycle++;
      edge_time = $realtime;
      if (!rst_n) begin
        reset_edge = 1'b1;
        release_edges = 0;
      end else begin
        if (release_edges == 0)
          rst_rise_cycle = cycle - 1;
        reset_edge = (release_edges < 2);
        release_edges++;
      end
      if (cfg_phase)
        cfg_reset_edge = reset_edge;
      #(quarter_ns) cfg_phase = !cfg_phase;

      // The core registers take the internal reset two edges after the first
      // synchronizer stage takes rst_n. A change in the time step of an edge
      // may be taken there or one edge later, so the edge that would show it
      // is not judged.
      edges_low = {edges_low[1:0], (rst_change_time >= edge_time) ? rst_level : !rst_level};
      edges_changed = {edges_changed[1:0], rst_change_time == edge_time};
      core_reset_edge = edges_low[2];
      reset_unsure = edges_changed[2];
      #(half_ns - quarter_ns) clk = 1'b0;
      #(half_ns);
    end
  endtask

  task automatic run_tck();
    #(tck_phase_ns);
    forever begin
      #(tck_half_ns) tck = 1'b1;
      #(tck_half_ns) tck = 1'b0;
    end
  endtask

  // Drive point: a quarter period after the next rising edge
  task automatic core_step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(quarter_ns);
  endtask

  // Sample point before the next cfg_clk edge
  task automatic cfg_sample();
    @(negedge clk);
    while (!cfg_phase)
      @(negedge clk);
  endtask

  // Drive point after the next cfg_clk edge
  task automatic cfg_step(input int cycles = 1);
    repeat (cycles) begin
      cfg_sample();
      @(posedge clk);
      #(quarter_ns);
    end
  endtask

  // First cfg_clk drive point, called between a drive point and the next edge
  task automatic cfg_first_cycle();
    if (cfg_phase) begin
      @(posedge clk);
    end else begin
      @(posedge clk);
      @(posedge clk);
    end
    #(quarter_ns);
  endtask

  // ==========================================================================
  // AXI4-Lite master on cfg_clk
  // ==========================================================================
  int     axil_ready_delay   = 0;
  longint write_accept_cycle = 0;
  longint write_resp_cycle   = 0;
  longint read_accept_cycle  = 0;

  // Each channel is served by one process, so that its handshake code exists
  // once in the compiled bench however many accesses the tests make.
  bit          write_request = 1'b0;
  logic [15:0] write_addr    = '0;
  logic [31:0] write_data    = '0;
  logic [3:0]  write_strb    = '0;
  int          write_lead    = 0;
  logic [1:0]  write_resp    = '0;
  bit          write_aborted = 1'b0;
  bit          read_request  = 1'b0;
  logic [15:0] read_addr     = '0;
  logic [31:0] read_data     = '0;
  logic [1:0]  read_resp     = '0;
  bit          read_aborted  = 1'b0;

  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp, input int aw_lead = 0);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_lead = aw_lead;
    write_request = 1'b1;
    wait (!write_request);
    resp = write_resp;
  endtask

  task automatic axil_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    read_addr = addr;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    resp = read_resp;
  endtask

  task automatic write_server();
    forever begin
      wait (write_request);
      write_channel();
      write_request = 1'b0;
    end
  endtask

  task automatic read_server();
    forever begin
      wait (read_request);
      read_channel();
      read_request = 1'b0;
    end
  endtask

  task automatic write_channel();
    int  waited;
    int  lead;
    int  delay;
    bit  aw_done;
    bit  w_done;
    write_resp = 2'b11;
    write_aborted = 1'b0;
    waited = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    lead = (write_lead < 0) ? -write_lead : write_lead;
    delay = (axil_ready_delay > 0) ? $urandom_range(axil_ready_delay) : 0;

    // address and data
    s_axil_awaddr = write_addr;
    s_axil_wdata = write_data;
    s_axil_wstrb = write_strb;
    s_axil_awvalid = (write_lead >= 0);
    s_axil_wvalid = (write_lead <= 0);
    s_axil_bready = (delay == 0);
    while (!(aw_done && w_done)) begin
      cfg_sample();
      if (!rst_n) begin
        drop_write();
        return;
      end
      if (s_axil_awready != s_axil_wready)
        fail("awready and wready differ");
      if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid))
        fail("write accepted without awvalid and wvalid together");
      if (s_axil_bvalid)
        fail("bvalid before the write was accepted");
      if (s_axil_awvalid && s_axil_awready)
        aw_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        w_done = 1'b1;
      if (aw_done && w_done)
        write_accept_cycle = cycle + 1;
      @(posedge clk);
      #(quarter_ns);
      if (aw_done)
        s_axil_awvalid = 1'b0;
      if (w_done)
        s_axil_wvalid = 1'b0;
      if (lead > 0) begin
        lead--;
        if (lead == 0) begin
          s_axil_awvalid = !aw_done;
          s_axil_wvalid = !w_done;
        end
      end
      if (++waited > AXIL_TIMEOUT) begin
        fail($sformatf("write 0x%04h not accepted", write_addr));
        drop_write();
        return;
      end
    end

    // response
    waited = 0;
    forever begin
      if (delay > 0) begin
        delay--;
        s_axil_bready = (delay == 0);
      end
      cfg_sample();
      if (!rst_n) begin
        drop_write();
        return;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        write_resp = s_axil_bresp;
        write_resp_cycle = cycle + 1;
        break;
      end
      @(posedge clk);
      #(quarter_ns);
      if (++waited > AXIL_TIMEOUT) begin
        fail($sformatf("no write response for 0x%04h", write_addr));
        drop_write();
        return;
      end
    end
    @(posedge clk);
    #(quarter_ns);
    s_axil_bready = 1'b0;
  endtask

  task automatic drop_write();
    write_aborted = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic read_channel();
    int waited;
    int delay;
    read_data = '0;
    read_resp = 2'b11;
    read_aborted = 1'b0;
    waited = 0;
    delay = (axil_ready_delay > 0) ? $urandom_range(axil_ready_delay) : 0;

    // address
    s_axil_araddr = read_addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = (delay == 0);
    forever begin
      cfg_sample();
      if (!rst_n) begin
        drop_read();
        return;
      end
      if (s_axil_rvalid)
        fail("rvalid before the read was accepted");
      if (s_axil_arready) begin
        read_accept_cycle = cycle + 1;
        break;
      end
      @(posedge clk);
      #(quarter_ns);
      if (++waited > AXIL_TIMEOUT) begin
        fail($sformatf("read 0x%04h not accepted", read_addr));
        drop_read();
        return;
      end
    end
    @(posedge clk);
    #(quarter_ns);
    s_axil_arvalid = 1'b0;

    // data
    waited = 0;
    forever begin
      if (delay > 0) begin
        delay--;
        s_axil_rready = (delay == 0);
      end
      cfg_sample();
      if (!rst_n) begin
        drop_read();
        return;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_data = s_axil_rdata;
        read_resp = s_axil_rresp;
        break;
      end
      @(posedge clk);
      #(quarter_ns);
      if (++waited > AXIL_TIMEOUT) begin
        fail($sformatf("no read data for 0x%04h", read_addr));
        drop_read();
        return;
      end
    end
    @(posedge clk);
    #(quarter_ns);
    s_axil_rready = 1'b0;
  endtask

  task automatic drop_read();
    read_aborted = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Checked accesses
  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data,
                           input logic [1:0] expected = OKAY, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axil_write(addr, data, strb, resp);
    if (!write_aborted && resp !== expected)
      fail($sformatf("write 0x%04h = 0x%08h: response %b, expected %b", addr, data, resp, expected));
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] resp;
    axil_read(addr, data, resp);
    if (!read_aborted && resp !== expected)
      fail($sformatf("read 0x%04h: response %b, expected %b", addr, resp, expected));
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] resp = OKAY);
    logic [31:0] data;
    read_reg(addr, data, resp);
    if (!read_aborted && (data & mask) !== (expected & mask))
      fail($sformatf("read 0x%04h = 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, expected, mask));
  endtask

  function automatic logic [15:0] pipe_reg(input int pipe, input logic [15:0] offset);
    return 16'h0100 + 16'(pipe * 16'h40) + offset;
  endfunction

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      read_reg(REG_STATUS, data);
      if ((data & mask) == value)
        return;
      if (++polls > limit) begin
        fail($sformatf("STATUS 0x%08h never reached %s", data, what));
        return;
      end
      cfg_step(8);
    end
  endtask

  // Pipe configuration through the shadow registers
  task automatic set_shadow(input int pipe, input int last_line, input int x_split, input int y_split,
                            input int dark, input int clip, input int u_offset, input int v_offset);
    write_reg(pipe_reg(pipe, PIPE_LAST_LINE), 32'(last_line));
    write_reg(pipe_reg(pipe, PIPE_ZONE_SPLIT), {4'd0, 12'(y_split), 4'd0, 12'(x_split)});
    write_reg(pipe_reg(pipe, PIPE_LEVELS), {4'd0, 12'(clip), 4'd0, 12'(dark)});
    write_reg(pipe_reg(pipe, PIPE_OFFSET), {3'd0, 13'(v_offset), 3'd0, 13'(u_offset)});
  endtask

  task automatic commit(input int pipe);
    write_reg(pipe_reg(pipe, PIPE_COMMIT), 32'd1);
  endtask

  // Small frames: 16 lines, zones split at column 32 and line 8
  task automatic config_small(input int pipe);
    set_shadow(pipe, 15, 32, 8, 16, 4032, 264, 264);
    commit(pipe);
  endtask

  // Tables through the staging register
  task automatic load_tables(input bit alternative_bias = 1'b0);
    for (int n = 0; n < 1024; n++)
      write_reg(FILTER_BASE + 16'(4 * n), filter_mem[n]);
    for (int n = 0; n < 512; n++)
      write_reg(BIAS_BASE + 16'(4 * n), alternative_bias ? bias_alt[n] : bias_mem[n]);
  endtask

  // ==========================================================================
  // Pixel stream drivers
  // ==========================================================================
  bit     pixel_abort   [4] = '{default: 1'b0};
  bit     stream_busy   [4] = '{default: 1'b0};
  bit     at_barrier    [4] = '{default: 1'b0};
  bit     barrier_go        = 1'b0;
  int     gap_percent       = 0;
  longint first_accept  [4] = '{default: 0};
  longint last_accept   [4] = '{default: 0};

  // One beat from a drive point; returns at the drive point after acceptance
  task automatic send_beat(input int pipe, input logic [71:0] data, input bit user, input bit last);
    pix_tdata[pipe] = data;
    pix_tuser[pipe] = user;
    pix_tlast[pipe] = last;
    pix_tvalid[pipe] = 1'b1;
    forever begin
      @(negedge clk);
      if (pixel_abort[pipe])
        break;
      if (pix_tready[pipe]) begin
        if (user)
          first_accept[pipe] = cycle + 1;
        last_accept[pipe] = cycle + 1;
        break;
      end
    end
    @(posedge clk);
    #(quarter_ns);
    pix_tvalid[pipe] = 1'b0;
    pix_tuser[pipe] = 1'b0;
    pix_tlast[pipe] = 1'b0;
  endtask

  // Lines past the library's 16 repeat its rows
  task automatic stream_frame(input int pipe, input int frame, input int lines, input bit hold_last);
    for (int line = 0; line < lines; line++) begin
      for (int k = 0; k < LINE_BEATS; k++) begin
        if (pixel_abort[pipe])
          return;
        while (gap_percent > 0 && $urandom_range(99) < gap_percent)
          core_step();
        if (hold_last && line == lines - 1 && k == LINE_BEATS - 1) begin
          at_barrier[pipe] = 1'b1;
          wait (barrier_go);
          at_barrier[pipe] = 1'b0;
        end
        send_beat(pipe, frame_mem[frame * FRAME_BEATS + (line % FRAME_LINES) * LINE_BEATS + k],
                  line == 0 && k == 0, k == LINE_BEATS - 1);
      end
    end
  endtask

  // One server per pipe; start_frame posts a request and returns at once
  int stream_frame_index [4] = '{default: 0};
  int stream_lines       [4] = '{default: 0};
  bit stream_hold_last   [4] = '{default: 1'b0};

  task automatic start_frame(input int pipe, input int frame, input int lines = FRAME_LINES, input bit hold_last = 1'b0);
    if (stream_busy[pipe])
      fail($sformatf("pipe %0d is still streaming", pipe));
    stream_frame_index[pipe] = frame;
    stream_lines[pipe] = lines;
    stream_hold_last[pipe] = hold_last;
    stream_busy[pipe] = 1'b1;
  endtask

  task automatic stream_server(input int pipe);
    forever begin
      wait (stream_busy[pipe]);
      stream_frame(pipe, stream_frame_index[pipe], stream_lines[pipe], stream_hold_last[pipe]);
      stream_busy[pipe] = 1'b0;
    end
  endtask

  task automatic wait_streams();
    wait (!stream_busy[0] && !stream_busy[1] && !stream_busy[2] && !stream_busy[3]);
    core_step();
  endtask

  task automatic abort_streams();
    for (int p = 0; p < 4; p++)
      pixel_abort[p] = 1'b1;
    wait_streams();
    for (int p = 0; p < 4; p++)
      pixel_abort[p] = 1'b0;
  endtask

  // ==========================================================================
  // TAP driver on tck
  // ==========================================================================
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  tap_state_t  tap_state      = TLR;
  logic [3:0]  tap_ir         = IR_IDCODE;
  bit          trst_seen      = 1'b0;
  longint      tap_update_cycle = 0;
  int          tap_updates    = 0;

  always @(negedge trst_n) begin
    trst_seen = 1'b1;
    tap_state = TLR;
    tap_ir = IR_IDCODE;
  end

  function automatic tap_state_t tap_next(input tap_state_t state, input bit m);
    case (state)
      TLR:      return m ? TLR : RTI;
      RTI:      return m ? SEL_DR : RTI;
      SEL_DR:   return m ? SEL_IR : CAP_DR;
      CAP_DR:   return m ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return m ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return m ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return m ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return m ? UPD_DR : SHIFT_DR;
      UPD_DR:   return m ? SEL_DR : RTI;
      SEL_IR:   return m ? TLR : CAP_IR;
      CAP_IR:   return m ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return m ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return m ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return m ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return m ? UPD_IR : SHIFT_IR;
      default:  return m ? SEL_DR : RTI;
    endcase
  endfunction

  // tms and tdi change on the falling edge, tdo is taken on the rising edge
  task automatic tap_clock(input bit m, input bit d, output bit o);
    @(negedge tck);
    tms = m;
    tdi = d;
    @(posedge tck);
    o = tdo;
    if (!trst_n || trst_seen) begin
      trst_seen = !trst_n;
      if (tdo !== 1'b0)
        fail("tdo not low in or after trst_n");
      tap_state = TLR;
      tap_ir = IR_IDCODE;
      if (!trst_n)
        return;
    end else if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
      fail($sformatf("tdo high outside a shift state (%s)", tap_state.name()));
    end
    tap_state = tap_next(tap_state, m);
    if (tap_state == TLR)
      tap_ir = IR_IDCODE;
    if (tap_state == UPD_DR) begin
      tap_update_cycle = cycle;
      tap_updates++;
    end
  endtask

  task automatic tap_idle_path();
    bit o;
    if (tap_state == TLR || tap_state == UPD_DR || tap_state == UPD_IR)
      tap_clock(1'b0, 1'b0, o);
    if (tap_state != RTI) begin
      repeat (5) tap_clock(1'b1, 1'b0, o);
      tap_clock(1'b0, 1'b0, o);
    end
  endtask

  // A scan stops early when trst_n is asserted during it
  task automatic tap_scan(input bit instruction, input int bits, input logic [63:0] data, output logic [63:0] captured);
    bit o;
    int resets;
    captured = '0;
    resets = tap_resets;
    tap_idle_path();
    tap_clock(1'b1, 1'b0, o);
    if (instruction)
      tap_clock(1'b1, 1'b0, o);
    tap_clock(1'b0, 1'b0, o);
    tap_clock(1'b0, 1'b0, o);
    for (int i = 0; i < bits; i++) begin
      if (tap_resets != resets)
        return;
      tap_clock(i == bits - 1, data[i], o);
      captured[i] = o;
    end
    tap_clock(1'b1, 1'b0, o);
    tap_clock(1'b0, 1'b0, o);
    if (instruction && tap_state == RTI && tap_resets == resets)
      tap_ir = data[3:0];
  endtask

  typedef enum int {TAP_STEP, TAP_IDLE, TAP_RESET, TAP_IR, TAP_DR} tap_op_t;

  bit          tap_request  = 1'b0;
  tap_op_t     tap_op       = TAP_STEP;
  int          tap_bits     = 0;
  logic [63:0] tap_data     = '0;
  logic [63:0] tap_captured = '0;
  int          tap_resets   = 0;

  always @(negedge trst_n)
    tap_resets++;

  task automatic tap_server();
    bit o;
    forever begin
      wait (tap_request);
      case (tap_op)
        TAP_STEP: begin
          tap_clock(tap_data[0], tap_data[1], o);
          tap_captured = {63'd0, o};
        end
        TAP_IDLE:
          tap_idle_path();
        TAP_RESET: begin
          repeat (5) tap_clock(1'b1, 1'b0, o);
          if (tap_state != TLR)
            fail("TAP not in Test-Logic-Reset after five TMS ones");
          tap_clock(1'b0, 1'b0, o);
        end
        TAP_IR:
          tap_scan(1'b1, 4, tap_data, tap_captured);
        default:
          tap_scan(1'b0, tap_bits, tap_data, tap_captured);
      endcase
      tap_request = 1'b0;
    end
  endtask

  task automatic tap_call(input tap_op_t op, input int bits, input logic [63:0] data, output logic [63:0] captured);
    tap_op = op;
    tap_bits = bits;
    tap_data = data;
    tap_request = 1'b1;
    wait (!tap_request);
    captured = tap_captured;
  endtask

  task automatic tap_step(input bit m, input bit d, output bit o);
    logic [63:0] captured;
    tap_call(TAP_STEP, 1, {62'd0, d, m}, captured);
    o = captured[0];
  endtask

  task automatic tap_goto_idle();
    logic [63:0] captured;
    tap_call(TAP_IDLE, 0, 64'd0, captured);
  endtask

  task automatic tap_reset_tms();
    logic [63:0] captured;
    tap_call(TAP_RESET, 0, 64'd0, captured);
  endtask

  task automatic tap_scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] shifted;
    tap_call(TAP_IR, 4, {60'd0, code}, shifted);
    captured = shifted[3:0];
  endtask

  task automatic tap_scan_dr(input int bits, input logic [63:0] data, output logic [63:0] captured);
    tap_call(TAP_DR, bits, data, captured);
  endtask

  task automatic tap_ir_load(input logic [3:0] code);
    logic [3:0] captured;
    tap_scan_ir(code, captured);
    if (captured != 4'b0001)
      fail($sformatf("IR captured %b, expected 0001", captured));
  endtask

  task automatic tap_check_idcode();
    logic [63:0] captured;
    tap_scan_dr(32, 64'h0, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE 0x%08h", captured[31:0]));
  endtask

  task automatic mbist_request(input bit value);
    logic [63:0] captured;
    if (tap_ir != IR_MBIST_RUN)
      tap_ir_load(IR_MBIST_RUN);
    tap_scan_dr(1, {63'd0, value}, captured);
  endtask

  task automatic mbist_status(output logic [38:0] status);
    logic [63:0] captured;
    if (tap_ir != IR_MBIST_STATUS)
      tap_ir_load(IR_MBIST_STATUS);
    tap_scan_dr(39, 64'h0, captured);
    status = captured[38:0];
  endtask

  task automatic mbist_wait_done(output logic [38:0] status);
    int polls;
    polls = 0;
    forever begin
      mbist_status(status);
      if (status[0])
        return;
      if (++polls > 40) begin
        fail("MBIST_STATUS never showed done");
        return;
      end
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================
  logic [47:0] last_gain   [4] = '{default: UNITY_GAINS};
  int          gain_pulses [4] = '{default: 0};
  int          pulses_total     = 0;
  bit          mbist_active     = 1'b0;
  bit          ready_seen  [4]  = '{default: 1'b1};
  logic [40:0] axil_first_half  = '0;
  logic        prev_bvalid      = 1'b0;
  logic        prev_bready      = 1'b0;
  logic [1:0]  prev_bresp       = '0;
  logic        prev_rvalid      = 1'b0;
  logic        prev_rready      = 1'b0;
  logic [33:0] prev_rpayload    = '0;

  function automatic logic [40:0] axil_outputs();
    return {s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready,
            s_axil_rdata, s_axil_rresp, s_axil_rvalid};
  endfunction

  // Ready and valid bits of axil_outputs(), gated with rst_n
  localparam logic [40:0] AXIL_GATED = {1'b1, 1'b1, 2'b00, 1'b1, 1'b1, 32'd0, 2'b00, 1'b1};

  // Outputs to compare with an earlier sample. Once rst_n is low, a ready or
  // valid bit of that sample may have fallen with it, at any time.
  function automatic logic [40:0] axil_outputs_since(input logic [40:0] earlier);
    if (rst_n)
      return axil_outputs();
    return axil_outputs() | (earlier & AXIL_GATED);
  endfunction

  function automatic logic [12:0] handshake_outputs();
    return {pix_tready, gain_valid, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};
  endfunction

  // Gain ports between pulses. A change of rst_n in the time step of the
  // sample may or may not have reached the port yet, so either value passes
  // there and the next sample judges the new level.
  task automatic check_gain_hold(input int p);
    if (rst_change_time == $realtime) begin
      if (gain_data[p] != UNITY_GAINS && gain_data[p] != last_gain[p])
        fail($sformatf("gain%0d_data 0x%012h as rst_n changed", p, gain_data[p]));
    end else if (!rst_n) begin
      if (gain_data[p] != UNITY_GAINS)
        fail($sformatf("gain%0d_data 0x%012h with rst_n low", p, gain_data[p]));
      last_gain[p] = UNITY_GAINS;
    end else if (core_reset_edge && !reset_unsure) begin
      if (gain_data[p] != UNITY_GAINS)
        fail($sformatf("gain%0d_data 0x%012h in reset", p, gain_data[p]));
      last_gain[p] = UNITY_GAINS;
    end else if (gain_data[p] != last_gain[p] && !mbist_active) begin
      fail($sformatf("gain%0d_data changed without a pulse", p));
      last_gain[p] = gain_data[p];
    end
  endtask

  // Core side: reset values, pix_tready after reset, gain pulses
  always @(negedge clk) begin
    if (monitors_on) begin
      if (reset_edge) begin
        check(pix_tready == 4'b0, "pix_tready high in reset");
        check(gain_valid == 4'b0, "gain_valid high in reset");
        if (core_reset_edge && !reset_unsure)
          check(!bist_done && !bist_fail, "bist_done or bist_fail high in reset");

        for (int p = 0; p < 4; p++) begin
          check_gain_hold(p);
          ready_seen[p] = 1'b0;
        end
      end else begin
        for (int p = 0; p < 4; p++) begin
          if (!ready_seen[p]) begin
            if (pix_tready[p]) begin
              ready_seen[p] = 1'b1;
              if (cycle - rst_rise_cycle < SYNC_CYCLES + CLEAR_CYCLES)
                fail($sformatf("pix%0d_tready high %0d cycles after rst_n rose", p, cycle - rst_rise_cycle));
            end else if (cycle - rst_rise_cycle > READY_LIMIT && !mbist_active) begin
              ready_seen[p] = 1'b1;
              fail($sformatf("pix%0d_tready still low %0d cycles after rst_n rose", p, cycle - rst_rise_cycle));
            end
          end
          if (gain_valid[p]) begin
            gain_pulses[p]++;
            pulses_total++;
            if (gains_strict) begin
              if (expect_index >= expect_count)
                fail($sformatf("unexpected gain%0d pulse 0x%012h", p, gain_data[p]));
              else if (expect_mem[expect_index][51:48] != 4'(p) || expect_mem[expect_index][47:0] != gain_data[p])
                fail($sformatf("gain%0d pulse 0x%012h, expected pipe %0d 0x%012h", p, gain_data[p],
                               expect_mem[expect_index][51:48], expect_mem[expect_index][47:0]));
              else
                $display("gain %0d: pipe %0d 0x%012h at cycle %0d", expect_index, p, gain_data[p], cycle);
              expect_index++;
            end
            last_gain[p] = gain_data[p];
          end else begin
            check_gain_hold(p);
          end
        end
      end
    end
  end

  // cfg_clk side: outputs change only on cfg_clk edges, responses hold until taken
  always @(negedge clk) begin
    if (monitors_on) begin
      if (!cfg_phase) begin
        axil_first_half = axil_outputs();
      end else begin
        check(axil_outputs_since(axil_first_half) == axil_first_half,
              "AXI4-Lite output changed between cfg_clk edges");
        if (cfg_reset_edge) begin
          check(!s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid,
                "AXI4-Lite ready or valid high in reset");
        end else if (rst_n) begin
          if (prev_bvalid && !prev_bready)
            check(s_axil_bvalid && s_axil_bresp == prev_bresp, "write response dropped or changed before bready");
          if (prev_rvalid && !prev_rready)
            check(s_axil_rvalid && {s_axil_rdata, s_axil_rresp} == prev_rpayload, "read data dropped or changed before rready");
          check(!s_axil_bvalid || s_axil_bresp == OKAY || s_axil_bresp == SLVERR, "bresp not OKAY or SLVERR");
        end
        prev_bvalid = s_axil_bvalid;
        prev_bready = s_axil_bready;
        prev_bresp = s_axil_bresp;
        prev_rvalid = s_axil_rvalid;
        prev_rready = s_axil_rready;
        prev_rpayload = {s_axil_rdata, s_axil_rresp};
      end
    end
  end

  // AXI4-Lite outputs come from cfg_clk registers, so a falling clk edge
  // never changes them
  always @(posedge clk) begin
    logic [40:0] rising_half;
    #(0.4 * period_ns);
    rising_half = axil_outputs();
    @(negedge clk);
    #(0.4 * period_ns);
    if (monitors_on && axil_outputs_since(rising_half) !== rising_half)
      fail("AXI4-Lite output changed on a falling clk edge");
  end

  // Ready and valid ports fall, and gain ports take their reset value, in the
  // time step in which rst_n falls, so they are checked 1 ps later, the next
  // step, and at every change until rst_n rises. A change in the time step of
  // the fall is not judged.
  always @(negedge rst_n) begin
    #(0.001);
    if (monitors_on && !rst_n && handshake_outputs() != '0)
      fail($sformatf("ready or valid output high 1 ps after rst_n fell (0x%04h)", handshake_outputs()));
    for (int p = 0; p < 4; p++)
      if (monitors_on && !rst_n && gain_data[p] != UNITY_GAINS)
        fail($sformatf("gain%0d_data 0x%012h 1 ps after rst_n fell", p, gain_data[p]));
  end

  always @(pix_tready or gain_valid or s_axil_awready or s_axil_wready or s_axil_arready or
           s_axil_bvalid or s_axil_rvalid) begin
    if (monitors_on && !rst_n && !rst_level && rst_change_time < $realtime && handshake_outputs() != '0)
      fail($sformatf("ready or valid output rose while rst_n was low (0x%04h)", handshake_outputs()));
  end

  always @(gain_data[0] or gain_data[1] or gain_data[2] or gain_data[3]) begin
    for (int p = 0; p < 4; p++)
      if (monitors_on && !rst_n && !rst_level && rst_change_time < $realtime && gain_data[p] != UNITY_GAINS)
        fail($sformatf("gain%0d_data changed to 0x%012h while rst_n was low", p, gain_data[p]));
  end

  // ==========================================================================
  // Reset sequences
  // ==========================================================================
  task automatic power_on();
    bit o;
    rst_n = 1'b0;
    trst_n = 1'b0;
    core_step(8);
    #(tck_half_ns * 2.0);
    @(negedge tck);
    trst_n = 1'b1;
    core_step();
    #(quarter_ns);
    rst_n = 1'b1;
    monitors_on = 1'b1;
    tap_state = TLR;
    tap_ir = IR_IDCODE;
    tap_step(1'b0, 1'b0, o);
    wait_ready();
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    core_step();
    while (pix_tready != 4'hF && waited < 400) begin
      core_step();
      waited++;
    end
    check(pix_tready == 4'hF, "pix_tready not high after reset");
  endtask

  // rst_n for a number of core cycles, from the current time
  task automatic pulse_rst(input int cycles);
    rst_n = 1'b0;
    #(period_ns * cycles);
    rst_n = 1'b1;
  endtask

  task automatic pulse_trst(input real length_ns);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  task automatic setup_search(input int pipes_small = 4);
    load_tables();
    for (int p = 0; p < pipes_small; p++)
      config_small(p);
  endtask

  task automatic release_hold();
    write_reg(REG_CTRL, 32'd0);
  endtask

  task automatic wait_gains(input int count, input int limit_cycles);
    longint start;
    start = cycle;
    while (pulses_total < count && cycle - start < limit_cycles)
      core_step(16);
    check(pulses_total >= count, $sformatf("%0d of %0d gain pulses after %0d cycles", pulses_total, count, limit_cycles));
    core_step(4);
  endtask

  task automatic wait_idle(input int limit);
    wait_status(32'h0000_00F1, 32'h0000_0001, limit, "idle with no pipe waiting");
  endtask

  task automatic check_pipe_gains(input int pipe);
    expect_reg(pipe_reg(pipe, PIPE_GAIN_RG), {last_gain[pipe][47:32], last_gain[pipe][31:16]});
    expect_reg(pipe_reg(pipe, PIPE_GAIN_B), {16'd0, last_gain[pipe][15:0]});
    expect_reg(pipe_reg(pipe, PIPE_GAIN_COUNT), 32'(gain_pulses[pipe]));
  endtask

  task automatic check_expect_done();
    check(expect_index == expect_count,
          $sformatf("%0d of %0d expected gain results seen", expect_index, expect_count));
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  // Pipe 0 ends a small frame with four qualifying zones while pipes 1 to 3
  // stream long frames, and pipe 0 streams again once it is released, so all
  // four partitions accumulate during the last zone of the search.
  localparam int LONG_LINES = 2048;

  task automatic test_workload();
    logic [31:0] data;
    longint      search_start;

    load_expect("workload");
    setup_search(1);
    for (int p = 1; p < 4; p++) begin
      set_shadow(p, LONG_LINES - 1, 32, 8, 16, 4032, 264, 264);
      commit(p);
    end
    release_hold();

    note("pipe 0 frame, long frames on the others");
    start_frame(0, F_WORK);
    for (int p = 1; p < 4; p++)
      start_frame(p, p == 1 ? F_LONG1 : p == 2 ? F_LONG2 : F_LONG3, LONG_LINES);
    wait (!stream_busy[0]);
    search_start = last_accept[0];
    $display("FIGURE search_start_ns %0d", longint'($realtime));

    note("next pipe 0 frame from its release");
    set_shadow(0, 399, 32, 8, 16, 4032, 264, 264);
    commit(0);
    wait_status(32'h0000_0010, 32'h0, 20000, "pipe 0 released");
    start_frame(0, F_LONG1, 400);

    wait_gains(1, 80000);
    $display("FIGURE search_end_ns %0d", longint'($realtime));
    $display("search of pipe 0 took %0d cycles from its last beat", cycle - search_start);
    read_reg(REG_ZONE_CYCLES, data);
    $display("FIGURE zone_cycles %0d", data[15:0]);
    check(data == ZONE_SCHEDULE, $sformatf("ZONE_CYCLES 0x%08h, expected %0d", data, ZONE_SCHEDULE));
    check_pipe_gains(0);

    note("pipe 0 counted its second frame, pipes 1 to 3 are still in theirs");
    wait (!stream_busy[0]);
    core_step(20);
    expect_reg(pipe_reg(0, PIPE_FRAMES), 32'd2);
    for (int p = 0; p < 4; p++) begin
      expect_reg(pipe_reg(p, PIPE_SKIPPED), 32'd0);
      expect_reg(pipe_reg(p, PIPE_ERRORS), 32'd0);
    end
    for (int p = 1; p < 4; p++)
      expect_reg(pipe_reg(p, PIPE_FRAMES), 32'd0);
    check_expect_done();
    abort_streams();
  endtask

  // ==========================================================================
  // Test: axil
  // ==========================================================================
  logic [31:0] reg_model [int];

  task automatic model_reset();
    reg_model.delete();
    reg_model[REG_CTRL] = 32'h1;
    reg_model[REG_MIN_SUM] = 32'h40;
    reg_model[REG_SMOOTH] = 32'h2;
    for (int p = 0; p < 4; p++) begin
      reg_model[pipe_reg(p, PIPE_LAST_LINE)] = 32'h0000_0437;
      reg_model[pipe_reg(p, PIPE_ZONE_SPLIT)] = 32'h021C_03C0;
      reg_model[pipe_reg(p, PIPE_LEVELS)] = 32'h0FC0_0010;
      reg_model[pipe_reg(p, PIPE_OFFSET)] = 32'h0108_0108;
    end
  endtask

  function automatic logic [31:0] field_mask(input logic [15:0] addr);
    if (addr == REG_CTRL) return 32'h0000_0001;
    if (addr == REG_MIN_SUM) return 32'h03FF_FFFF;
    if (addr == REG_SMOOTH) return 32'h0000_000F;
    case (addr[5:0])
      PIPE_LAST_LINE:  return 32'h0000_0FFF;
      PIPE_ZONE_SPLIT: return 32'h0FFF_0FFF;
      PIPE_LEVELS:     return 32'h0FFF_0FFF;
      default:         return 32'h1FFF_1FFF;
    endcase
  endfunction

  function automatic logic [31:0] model_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] merged;
    merged = reg_model[addr];
    for (int b = 0; b < 4; b++)
      if (strb[b])
        merged[8 * b +: 8] = data[8 * b +: 8];
    merged &= field_mask(addr);
    if (addr == REG_SMOOTH && merged > 8)
      merged = 8;
    return merged;
  endfunction

  // Random register from the RW set, the RO set or the unmapped space
  function automatic logic [15:0] random_reg(output bit mapped_rw);
    int pick;
    logic [15:0] rw_list [7];
    rw_list = '{REG_CTRL, REG_MIN_SUM, REG_SMOOTH, PIPE_LAST_LINE, PIPE_ZONE_SPLIT, PIPE_LEVELS, PIPE_OFFSET};
    pick = $urandom_range(6);
    mapped_rw = 1'b1;
    if (pick >= 3)
      return pipe_reg($urandom_range(3), rw_list[pick]);
    return rw_list[pick];
  endfunction

  task automatic check_reset_values();
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_CTRL, 32'h1);
    expect_reg(REG_STATUS, 32'h3);
    expect_reg(REG_MIN_SUM, 32'h40);
    expect_reg(REG_SMOOTH, 32'h2);
    expect_reg(REG_ZONE_CYCLES, 32'h0);
    for (int p = 0; p < 4; p++) begin
      expect_reg(pipe_reg(p, PIPE_LAST_LINE), 32'h0000_0437);
      expect_reg(pipe_reg(p, PIPE_ZONE_SPLIT), 32'h021C_03C0);
      expect_reg(pipe_reg(p, PIPE_LEVELS), 32'h0FC0_0010);
      expect_reg(pipe_reg(p, PIPE_OFFSET), 32'h0108_0108);
      expect_reg(pipe_reg(p, PIPE_COMMIT), 32'h0);
      expect_reg(pipe_reg(p, PIPE_FRAMES), 32'h0);
      expect_reg(pipe_reg(p, PIPE_SKIPPED), 32'h0);
      expect_reg(pipe_reg(p, PIPE_ERRORS), 32'h0);
      expect_reg(pipe_reg(p, PIPE_GAIN_RG), 32'h1000_1000);
      expect_reg(pipe_reg(p, PIPE_GAIN_B), 32'h0000_1000);
      expect_reg(pipe_reg(p, PIPE_GAIN_COUNT), 32'h0);
    end
  endtask

  task automatic test_axil();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    logic [15:0] addr;
    logic [15:0] unmapped [10];
    logic [15:0] read_only [8];
    bit          rw;

    note("reset values");
    check_reset_values();
    model_reset();

    note("fields, strobes and the SMOOTH limit");
    foreach (reg_model[a]) begin
      addr = 16'(a);
      write_reg(addr, 32'hFFFF_FFFF);
      reg_model[a] = model_write(addr, 32'hFFFF_FFFF, 4'hF);
      expect_reg(addr, reg_model[a]);
      write_reg(addr, 32'h0);
      reg_model[a] = 0;
      expect_reg(addr, 32'h0);
      for (int s = 1; s < 16; s += 5) begin
        data = $urandom();
        write_reg(addr, data, OKAY, 4'(s));
        reg_model[a] = model_write(addr, data, 4'(s));
        expect_reg(addr, reg_model[a]);
      end
    end
    for (int k = 0; k < 16; k++) begin
      write_reg(REG_SMOOTH, 32'(k));
      expect_reg(REG_SMOOTH, k > 8 ? 32'd8 : 32'(k));
    end
    reg_model[REG_SMOOTH] = 8;
    write_reg(REG_CTRL, 32'h1);
    reg_model[REG_CTRL] = 1;

    note("address bits [1:0] are ignored");
    expect_reg(REG_ID | 16'h3, ID_VALUE);
    write_reg(REG_MIN_SUM | 16'h2, 32'h0000_1234);
    reg_model[REG_MIN_SUM] = 32'h1234;
    expect_reg(REG_MIN_SUM | 16'h1, 32'h1234);

    note("read-only registers keep their value, COMMIT reads 0");
    read_only = '{REG_ID, REG_STATUS, REG_ZONE_CYCLES, pipe_reg(1, PIPE_FRAMES), pipe_reg(2, PIPE_SKIPPED),
                  pipe_reg(3, PIPE_ERRORS), pipe_reg(0, PIPE_GAIN_RG), pipe_reg(3, PIPE_GAIN_COUNT)};
    foreach (read_only[i]) begin
      read_reg(read_only[i], old_value);
      write_reg(read_only[i], ~old_value);
      expect_reg(read_only[i], old_value);
    end
    expect_reg(pipe_reg(2, PIPE_COMMIT), 32'h0);

    note("unmapped addresses");
    unmapped = '{16'h0018, 16'h00FC, 16'h012C, 16'h013C, 16'h01EC, 16'h0200, 16'h3FFC, 16'h5800, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF, SLVERR);
      expect_reg(unmapped[i], 32'h0, 32'hFFFF_FFFF, SLVERR);
    end
    foreach (reg_model[a])
      expect_reg(16'(a), reg_model[a]);

    note("write channels offered apart: no acceptance until both are valid");
    axil_write(REG_MIN_SUM, 32'h0000_0777, 4'hF, resp, 3);
    check(resp == OKAY, "write with address first");
    axil_write(REG_MIN_SUM, 32'h0000_0555, 4'hF, resp, -3);
    check(resp == OKAY, "write with data first");
    reg_model[REG_MIN_SUM] = 32'h555;
    expect_reg(REG_MIN_SUM, 32'h555);

    note("second write offered before the first response is taken");
    begin
      int    held_cycles;
      bit    second_early;
      bit    second_taken;
      cfg_step();
      s_axil_awaddr = REG_MIN_SUM;
      s_axil_wdata = 32'h0000_0101;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b0;
      do cfg_sample(); while (!s_axil_awready);
      cfg_step();
      s_axil_awaddr = REG_SMOOTH;
      s_axil_wdata = 32'h0000_0003;
      held_cycles = 0;
      second_early = 1'b0;
      do begin
        cfg_sample();
        if (s_axil_awready)
          second_early = 1'b1;
        cfg_step();
        held_cycles++;
      end while (held_cycles < 6);
      check(!second_early, "second write accepted before the first response was taken");

      // take the first response, then let the second write in
      s_axil_bready = 1'b1;
      do cfg_sample(); while (!s_axil_bvalid);
      second_taken = s_axil_awready;
      cfg_step();
      while (!second_taken) begin
        cfg_sample();
        second_taken = s_axil_awready;
        cfg_step();
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      do cfg_sample(); while (!s_axil_bvalid);
      cfg_step();
      s_axil_bready = 1'b0;
      reg_model[REG_MIN_SUM] = 32'h101;
      reg_model[REG_SMOOTH] = 32'h3;
      expect_reg(REG_MIN_SUM, 32'h101);
      expect_reg(REG_SMOOTH, 32'h3);
    end

    note("read and write together, then random traffic with slow masters");
    for (int round = 0; round < 120; round++) begin
      logic [15:0] waddr;
      logic [15:0] raddr;
      logic [31:0] wvalue;
      logic [3:0]  wstrb;
      logic [31:0] old_read;
      logic [31:0] after;
      int          read_lag;
      axil_ready_delay = (round < 20) ? 0 : 3;
      waddr = random_reg(rw);
      raddr = ($urandom_range(1) == 0) ? waddr : random_reg(rw);
      if (round < 20)
        raddr = waddr;
      wvalue = $urandom();
      wstrb = (round % 3 == 0) ? 4'hF : 4'($urandom_range(15));
      read_lag = (round < 20) ? 0 : $urandom_range(3);
      old_read = reg_model[raddr];
      after = model_write(waddr, wvalue, wstrb);
      fork
        axil_write(waddr, wvalue, wstrb, resp);
        begin
          repeat (read_lag) cfg_step();
          axil_read(raddr, data, read_resp);
        end
      join
      check(resp == OKAY && read_resp == OKAY, "response in random traffic");
      if (raddr == waddr && write_accept_cycle < read_accept_cycle)
        old_read = after;
      if (data != old_read)
        fail($sformatf("read 0x%04h = 0x%08h, expected 0x%08h (write 0x%04h accepted %0d, read %0d)",
                       raddr, data, old_read, waddr, write_accept_cycle, read_accept_cycle));
      reg_model[waddr] = after;
    end
    axil_ready_delay = 0;

    note("STATUS follows the hold bit");
    write_reg(REG_CTRL, 32'h0);
    expect_reg(REG_STATUS, 32'h1);
    write_reg(REG_CTRL, 32'h1);
    expect_reg(REG_STATUS, 32'h3);
    reg_model[REG_CTRL] = 32'h1;
    foreach (reg_model[a])
      expect_reg(16'(a), reg_model[a]);
  endtask

  // ==========================================================================
  // Test: tables
  // ==========================================================================
  int table_writes = 0;

  task automatic check_filter_word(input int w, input logic [31:0] part0, input logic [31:0] part1,
                                   input logic [31:0] part2, input logic [31:0] part3);
    expect_reg(FILTER_BASE + 16'(16 * w), part0);
    expect_reg(FILTER_BASE + 16'(16 * w + 4), part1);
    expect_reg(FILTER_BASE + 16'(16 * w + 8), part2);
    expect_reg(FILTER_BASE + 16'(16 * w + 12), part3);
  endtask

  task automatic restore_filter_word(input int w);
    for (int k = 0; k < 4; k++)
      write_reg(FILTER_BASE + 16'(16 * w + 4 * k), filter_mem[4 * w + k]);
  endtask

  // A write and a read driven at the pins, the read accepted on the cfg_clk
  // edge after the one that accepts the write
  task automatic write_then_read(input logic [15:0] write_address, input logic [31:0] data,
                                 input logic [3:0] strb, input logic [15:0] read_address,
                                 input logic [31:0] expected);
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    bit          write_done;
    bit          read_done;
    int          waited;

    cfg_step();
    s_axil_awaddr = write_address;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_araddr = read_address;
    s_axil_rready = 1'b1;
    cfg_step();
    s_axil_arvalid = 1'b1;
    cfg_sample();
    check(s_axil_awready && s_axil_wready && !s_axil_arready,
          $sformatf("setup: write 0x%04h not accepted alone", write_address));
    @(posedge clk);
    #(quarter_ns);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    cfg_sample();
    check(s_axil_arready, $sformatf("setup: read 0x%04h not accepted one cfg_clk cycle after the write", read_address));
    @(posedge clk);
    #(quarter_ns);
    s_axil_arvalid = 1'b0;

    write_done = 1'b0;
    read_done = 1'b0;
    waited = 0;
    while (!(write_done && read_done) && waited < 200) begin
      cfg_sample();
      if (s_axil_bvalid && !write_done) begin
        write_done = 1'b1;
        bresp = s_axil_bresp;
      end
      if (s_axil_rvalid && !read_done) begin
        read_done = 1'b1;
        rresp = s_axil_rresp;
        rdata = s_axil_rdata;
      end
      @(posedge clk);
      #(quarter_ns);
      waited++;
    end
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    check(write_done && bresp == OKAY, $sformatf("write 0x%04h before a read: response %b", write_address, bresp));
    check(read_done && rresp == OKAY && rdata == expected,
          $sformatf("read 0x%04h one cfg_clk cycle after a write of 0x%04h: response %b data 0x%08h, expected OKAY 0x%08h",
                    read_address, write_address, rresp, rdata, expected));
  endtask

  task automatic test_tables();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  resp2;

    load_expect("tables");
    expect_reg(REG_STATUS, 32'h3);

    note("default tables under hold, read back one part of every word");
    load_tables();
    for (int w = 0; w < 256; w++) begin
      expect_reg(FILTER_BASE + 16'(16 * w + 4 * (w % 4)), filter_mem[4 * w + w % 4]);
      expect_reg(BIAS_BASE + 16'(8 * w + 4 * (w % 2)), bias_mem[2 * w + w % 2]);
    end
    check_filter_word(200, filter_mem[800], filter_mem[801], filter_mem[802], filter_mem[803]);

    note("staging: parts other than the last do not reach the RAM");
    write_reg(FILTER_BASE + 16'(16 * 7), 32'h1111_2222);
    expect_reg(FILTER_BASE + 16'(16 * 7), filter_mem[28]);

    note("staging: the last part writes the staged parts of any word");
    write_reg(FILTER_BASE + 16'(16 * 9 + 12), 32'h3333_4444);
    check_filter_word(9, 32'h1111_2222, filter_mem[1021], filter_mem[1022], 32'h3333_4444);

    note("strobes merge into the staged parts, the last one included");
    write_reg(FILTER_BASE + 16'(16 * 11 + 4), 32'hAAAA_BBBB, OKAY, 4'b0011);
    write_reg(FILTER_BASE + 16'(16 * 11 + 12), 32'hCCCC_DDDD, OKAY, 4'b1100);
    check_filter_word(11, 32'h1111_2222, {filter_mem[1021][31:16], 16'hBBBB}, filter_mem[1022], 32'hCCCC_4444);
    write_reg(BIAS_BASE + 16'(8 * 5), 32'h0123_4567, OKAY, 4'b1001);
    write_reg(BIAS_BASE + 16'(8 * 5 + 4), 32'h89AB_CDEF, OKAY, 4'b0110);
    expect_reg(BIAS_BASE + 16'(8 * 5), {8'h01, bias_mem[510][23:8], 8'h67});
    expect_reg(BIAS_BASE + 16'(8 * 5 + 4), {bias_mem[511][31:24], 16'hABCD, bias_mem[511][7:0]});

    note("table read and write of one word accepted together: the read sees the old word");
    fork
      axil_write(FILTER_BASE + 16'(16 * 9 + 12), 32'h5555_6666, 4'hF, resp);
      axil_read(FILTER_BASE + 16'(16 * 9 + 12), data, resp2);
    join
    check(resp == OKAY && resp2 == OKAY, "table read and write together");
    if (write_accept_cycle == read_accept_cycle)
      check(data == 32'h3333_4444, $sformatf("table read with a write of its word returned 0x%08h", data));
    else if (write_accept_cycle < read_accept_cycle)
      check(data == 32'h5555_6666, $sformatf("table read after a write of its word returned 0x%08h", data));
    expect_reg(FILTER_BASE + 16'(16 * 9 + 12), 32'h5555_6666);

    note("CTRL written while a table access is in flight waits for it");
    fork
      axil_write(REG_CTRL, 32'h1, 4'hF, resp);
      axil_read(FILTER_BASE + 16'(16 * 200 + 4), data, resp2);
    join
    check(resp == OKAY && resp2 == OKAY && data == filter_mem[801], "CTRL write against a table read");

    note("a read accepted one cfg_clk cycle after a last-part write waits for it");
    expect_reg(REG_STATUS, 32'h3);
    write_then_read(FILTER_BASE + 16'(16 * 17 + 12), 32'h2468_ACE0, 4'hF, FILTER_BASE + 16'(16 * 17 + 12), 32'h2468_ACE0);
    write_then_read(FILTER_BASE + 16'(16 * 17 + 12), 32'h1357_9BDF, 4'b0110, REG_STATUS, 32'h3);
    write_then_read(BIAS_BASE + 16'(8 * 23 + 4), 32'h0F1E_2D3C, 4'hF, BIAS_BASE + 16'(8 * 23 + 4), 32'h0F1E_2D3C);
    write_then_read(BIAS_BASE + 16'(8 * 23 + 4), 32'h4B5A_6978, 4'b1000, REG_STATUS, 32'h3);
    write_then_read(BIAS_BASE + 16'(8 * 23 + 4), 32'h8796_A5B4, 4'hF, FILTER_BASE + 16'(16 * 200 + 8), filter_mem[802]);
    restore_filter_word(17);
    write_reg(BIAS_BASE + 16'(8 * 23), bias_mem[46]);
    write_reg(BIAS_BASE + 16'(8 * 23 + 4), bias_mem[47]);
    check_filter_word(17, filter_mem[68], filter_mem[69], filter_mem[70], filter_mem[71]);
    expect_reg(BIAS_BASE + 16'(8 * 23 + 4), bias_mem[47]);

    restore_filter_word(9);
    restore_filter_word(11);
    write_reg(BIAS_BASE + 16'(8 * 5), bias_mem[10]);
    write_reg(BIAS_BASE + 16'(8 * 5 + 4), bias_mem[11]);
    check_filter_word(9, filter_mem[36], filter_mem[37], filter_mem[38], filter_mem[39]);
    expect_reg(BIAS_BASE + 16'(8 * 5), bias_mem[10]);

    note("outside the hold every table access ends with SLVERR and changes nothing");
    release_hold();
    expect_reg(REG_STATUS, 32'h1);
    write_reg(FILTER_BASE + 16'(16 * 3), 32'h7777_7777, SLVERR);
    write_reg(FILTER_BASE + 16'(16 * 3 + 12), 32'h7777_7777, SLVERR);
    write_reg(BIAS_BASE + 16'(8 * 3 + 4), 32'h7777_7777, SLVERR);
    expect_reg(FILTER_BASE + 16'(16 * 3 + 12), 32'h0, 32'hFFFF_FFFF, SLVERR);
    expect_reg(BIAS_BASE + 16'(8 * 3), 32'h0, 32'hFFFF_FFFF, SLVERR);
    write_reg(REG_CTRL, 32'h1);
    wait_status(32'h3, 32'h3, 50, "held");
    check_filter_word(3, filter_mem[12], filter_mem[13], filter_mem[14], filter_mem[15]);
    expect_reg(BIAS_BASE + 16'(8 * 3 + 4), bias_mem[7]);
    write_reg(FILTER_BASE + 16'(16 * 3 + 12), filter_mem[15]);
    check_filter_word(3, filter_mem[44], filter_mem[45], filter_mem[46], filter_mem[15]);
    restore_filter_word(3);
    check_filter_word(3, filter_mem[12], filter_mem[13], filter_mem[14], filter_mem[15]);

    note("search with the default tables, hold set while it runs");
    gap_percent = 20;
    config_small(0);
    config_small(1);
    release_hold();
    start_frame(0, F_ONE_A);
    wait_streams();
    wait_status(32'h1, 32'h0, 100, "a search running");
    write_reg(REG_CTRL, 32'h1);
    read_reg(REG_STATUS, data);
    check(data[1:0] == 2'b00, $sformatf("STATUS 0x%08h while a search runs under hold", data));
    write_reg(FILTER_BASE + 16'(16 * 3 + 12), 32'h7777_7777, SLVERR);
    expect_reg(BIAS_BASE + 16'(8 * 3), 32'h0, 32'hFFFF_FFFF, SLVERR);
    wait_gains(1, 40000);
    wait_status(32'h3, 32'h3, 50, "held after the search");
    check_filter_word(3, filter_mem[12], filter_mem[13], filter_mem[14], filter_mem[15]);

    note("reload cut by a frame end: the frame waits, a later one is skipped");
    table_writes = 0;
    fork
      begin
        for (int n = 0; n < 1024; n++) begin
          write_reg(FILTER_BASE + 16'(4 * n), filter_mem[n]);
          table_writes++;
        end
        for (int n = 0; n < 512; n++) begin
          write_reg(BIAS_BASE + 16'(4 * n), bias_alt[n]);
          table_writes++;
        end
      end
      begin
        wait (table_writes >= 500);
        start_frame(1, F_ONE_B);
        wait_streams();
        check(table_writes < 1536, "frame ended after the reload");
        core_step(20);
        start_frame(1, F_ONE_A);
        wait_streams();
        check(table_writes < 1536, "second frame ended after the reload");
      end
    join
    read_reg(REG_STATUS, data);
    check(data[5] && data[1:0] == 2'b11, $sformatf("STATUS 0x%08h with pipe 1 waiting under hold", data));
    expect_reg(pipe_reg(1, PIPE_SKIPPED), 32'd1);
    expect_reg(BIAS_BASE + 16'(8 * 100 + 4), bias_alt[201]);
    check(pulses_total == 1, "a search ran under hold");
    release_hold();
    wait_gains(2, 40000);
    wait_idle(400);
    check_pipe_gains(0);
    check_pipe_gains(1);
    expect_reg(pipe_reg(1, PIPE_FRAMES), 32'd1);
    check_expect_done();
  endtask

  // ==========================================================================
  // Test: commit
  // ==========================================================================
  // Configurations A, B and C, mirrored in tests/gen_top_cases.py
  localparam int B_LAST_LINE = 11;
  localparam int B_DARK      = 200;
  localparam int B_U_OFFSET  = 272;
  localparam int B_V_OFFSET  = 252;

  task automatic shadow_a(input int pipe);
    set_shadow(pipe, 15, 32, 16, 16, 4032, 264, 264);
  endtask

  task automatic shadow_b(input int pipe);
    set_shadow(pipe, B_LAST_LINE, 32, 16, B_DARK, 4032, B_U_OFFSET, B_V_OFFSET);
  endtask

  task automatic shadow_c(input int pipe);
    set_shadow(pipe, 15, 32, 16, 16, 3000, 244, 284);
  endtask

  // Stream a frame whose first beat is accepted exactly 'lag' cycles after
  // the last write response
  task automatic start_frame_after_response(input int pipe, input int frame, input int lag);
    longint target;
    target = write_resp_cycle + lag;
    while (cycle + 1 < target)
      core_step();
    check(pix_tready[pipe], "pix_tready low when the first beat is due");
    start_frame(pipe, frame);
    core_step();
    check(first_accept[pipe] == target,
          $sformatf("first beat accepted at %0d, wanted %0d", first_accept[pipe], target));
  endtask

  task automatic test_commit();
    load_expect("commit");
    load_tables();
    shadow_a(0);
    commit(0);
    shadow_a(1);
    commit(1);
    release_hold();

    note("pipe 0: shadow B written across the first beat without a commit");
    write_reg(pipe_reg(0, PIPE_LAST_LINE), 32'(B_LAST_LINE));
    write_reg(pipe_reg(0, PIPE_ZONE_SPLIT), {4'd0, 12'd16, 4'd0, 12'd32});
    start_frame(0, F_STRIP_A);
    wait (first_accept[0] != 0);
    write_reg(pipe_reg(0, PIPE_LEVELS), {4'd0, 12'd4032, 4'd0, 12'(B_DARK)});
    write_reg(pipe_reg(0, PIPE_OFFSET), {3'd0, 13'(B_V_OFFSET), 3'd0, 13'(B_U_OFFSET)});
    commit(0);
    wait_streams();

    note("pipe 1: commit answered 4 cycles before the first beat, then C after it");
    shadow_b(1);
    commit(1);
    core_step();
    start_frame_after_response(1, F_STRIP_A, 4);
    cfg_first_cycle();
    shadow_c(1);
    wait_streams();
    fork
      begin
        longint beat;
        beat = first_accept[1];
        commit(1);
        check(write_accept_cycle > beat, "commit accepted before the first beat");
      end
    join
    wait_gains(2, 60000);

    note("second round: pipe 0 takes B, pipe 1 takes C and ignores a false commit");
    first_accept[0] = 0;
    start_frame(0, F_STRIP_B);
    wait_streams();
    set_shadow(1, 7, 8, 4, 100, 2000, 300, 300);
    write_reg(pipe_reg(1, PIPE_COMMIT), 32'h0000_0002);
    write_reg(pipe_reg(1, PIPE_COMMIT), 32'h0000_0001, OKAY, 4'b1110);
    start_frame(1, F_STRIP_B);
    wait_streams();
    wait_gains(4, 60000);
    wait_idle(400);
    for (int p = 0; p < 2; p++) begin
      expect_reg(pipe_reg(p, PIPE_FRAMES), 32'd2);
      expect_reg(pipe_reg(p, PIPE_SKIPPED), 32'd0);
      expect_reg(pipe_reg(p, PIPE_ERRORS), 32'd0);
      check_pipe_gains(p);
    end
    check_expect_done();
  endtask

  // ==========================================================================
  // Probe frames
  // ==========================================================================
  // In each probe round every pipe holds the same kept pixels in one zone and
  // the bias map ties every score of that zone, so one count more or less
  // anywhere in it moves the pipe's gains. Every later frame counts on banks
  // that the read of the one before must have cleared.
  task automatic probe_shadow(input int pipe, input int round_index);
    int base;
    base = 16 * round_index + 4 * pipe;
    write_reg(pipe_reg(pipe, PIPE_LAST_LINE), probe_config[base]);
    write_reg(pipe_reg(pipe, PIPE_ZONE_SPLIT), probe_config[base + 1]);
    write_reg(pipe_reg(pipe, PIPE_LEVELS), probe_config[base + 2]);
    write_reg(pipe_reg(pipe, PIPE_OFFSET), probe_config[base + 3]);
  endtask

  localparam int PROBE_ROUNDS   = 3;
  localparam int PROBE_MIN_SUM  = 48;        // word of probe_config.hex
  localparam int PROBE_LINES    = 49;

  task automatic test_probe();
    note("probe frames: core reset, noisy filter, bias map tying one zone per pipe");
    pulse_rst(RESET_CYCLES);
    wait_ready();
    pulses_total = 0;
    for (int p = 0; p < 4; p++)
      gain_pulses[p] = 0;
    load_expect("probe");
    for (int n = 0; n < 1024; n++)
      write_reg(FILTER_BASE + 16'(4 * n), filter_probe[n]);
    write_reg(REG_MIN_SUM, probe_config[PROBE_MIN_SUM]);
    for (int p = 0; p < 4; p++) begin
      probe_shadow(p, 0);
      commit(p);
    end

    for (int round_index = 0; round_index < PROBE_ROUNDS; round_index++) begin
      note($sformatf("probe round %0d, the next configuration committed inside each frame", round_index));
      if (round_index > 0) begin
        wait_gains(4 * round_index, 250000);
        write_reg(REG_CTRL, 32'h1);
        wait_status(32'h3, 32'h3, 50, "held");
      end
      for (int n = 0; n < 512; n++)
        write_reg(BIAS_BASE + 16'(4 * n), bias_probe[512 * round_index + n]);
      release_hold();
      for (int p = 0; p < 4; p++) begin
        first_accept[p] = 0;
        start_frame(p, F_PROBE + 4 * round_index + p, probe_config[PROBE_LINES + 4 * round_index + p]);
        if (round_index + 1 < PROBE_ROUNDS) begin
          wait (first_accept[p] != 0);
          probe_shadow(p, round_index + 1);
          commit(p);
          check(stream_busy[p], $sformatf("pipe %0d frame ended before its commit", p));
        end
        wait (!stream_busy[p]);
      end
    end

    wait_gains(4 * PROBE_ROUNDS, 250000);
    wait_idle(400);
    for (int p = 0; p < 4; p++) begin
      expect_reg(pipe_reg(p, PIPE_FRAMES), 32'(PROBE_ROUNDS));
      expect_reg(pipe_reg(p, PIPE_SKIPPED), 32'd0);
      expect_reg(pipe_reg(p, PIPE_ERRORS), 32'd0);
      check_pipe_gains(p);
    end
    check_expect_done();
  endtask

  // ==========================================================================
  // Test: phase
  // ==========================================================================
  // Both channels valid from the release of rst_n: the monitors check that
  // nothing is accepted on the reset edges
  task automatic access_at_release(input int variant);
    int waited;
    bit write_taken;
    bit read_taken;
    bit write_accepted;
    bit read_accepted;
    s_axil_awaddr = REG_SMOOTH;
    s_axil_wdata = 32'(variant + 4);
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_araddr = REG_ID;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    write_taken = 1'b0;
    read_taken = 1'b0;
    waited = 0;
    while (!(write_taken && read_taken) && waited < 40) begin
      cfg_sample();
      if (s_axil_bvalid) begin
        write_taken = 1'b1;
        check(s_axil_bresp == OKAY, "write from the release answered SLVERR");
      end
      if (s_axil_rvalid) begin
        read_taken = 1'b1;
        check(s_axil_rresp == OKAY && s_axil_rdata == ID_VALUE,
              $sformatf("read from the release returned 0x%08h", s_axil_rdata));
      end
      write_accepted = s_axil_awready;
      read_accepted = s_axil_arready;
      @(posedge clk);
      #(quarter_ns);
      if (write_accepted) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (read_accepted)
        s_axil_arvalid = 1'b0;
      waited++;
    end
    check(write_taken && read_taken, $sformatf("phase %0d: access from the release not answered", variant));
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    expect_reg(REG_SMOOTH, 32'(variant + 4));
  endtask

  task automatic test_phase();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    longint      first_cfg;

    for (int variant = 0; variant < 4; variant++) begin
      write_reg(REG_MIN_SUM, 32'h1234);
      core_step();
      #(quarter_ns);
      pulse_rst(RESET_CYCLES + variant);
      access_at_release(variant);

      note("release in a cycle with cfg_phase at variant[0], early or late in it");
      rst_n = 1'b0;
      core_step(RESET_CYCLES);
      while (cfg_phase != variant[0])
        core_step();
      #(variant[1] ? (0.55 * period_ns) : (0.1 * period_ns));
      rst_n = 1'b1;

      note("access in the first cfg_clk cycle after the release");
      cfg_first_cycle();
      first_cfg = cycle;
      fork
        axil_write(REG_MIN_SUM, 32'(16'h0A00 + variant), 4'hF, resp);
        axil_read(REG_ID, data, read_resp);
      join
      check(resp == OKAY && read_resp == OKAY && data == ID_VALUE,
            $sformatf("phase %0d: first access after reset answered %b %b 0x%08h", variant, resp, read_resp, data));
      check(write_accept_cycle - first_cfg <= 8,
            $sformatf("phase %0d: first write accepted %0d cycles after the first cfg_clk edge", variant,
                      write_accept_cycle - first_cfg));
      expect_reg(REG_MIN_SUM, 32'(16'h0A00 + variant));
      expect_reg(REG_CTRL, 32'h1);
      expect_reg(REG_STATUS, 32'h3);
      wait_ready();
    end
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================
  bit axil_loop_stop = 1'b0;
  bit axil_loop_busy = 1'b0;

  task automatic axil_read_loop();
    logic [31:0] data;
    logic [1:0]  resp;
    axil_loop_busy = 1'b1;
    while (!axil_loop_stop) begin
      axil_read(REG_ID, data, resp);
      if (read_aborted)
        break;
      check(resp == OKAY && data == ID_VALUE, $sformatf("ID read 0x%08h during traffic", data));
      cfg_step($urandom_range(3));
    end
    axil_loop_busy = 1'b0;
  endtask

  task automatic test_resets();
    logic [63:0] captured;
    logic [31:0] data;
    bit          o;

    load_expect("resets");
    setup_search(2);
    release_hold();

    note("trst_n alone during a search, pixel and AXI4-Lite traffic");
    start_frame(0, F_ONE_C);
    wait (!stream_busy[0]);
    for (int p = 1; p < 4; p++)
      start_frame(p, p == 1 ? F_LONG1 : p == 2 ? F_LONG2 : F_LONG3, 300);
    axil_loop_stop = 1'b0;
    fork
      axil_read_loop();
    join_none
    core_step(500);
    fork
      tap_scan_dr(32, 64'h0, captured);
      begin
        #(tck_half_ns * (20 + $urandom_range(20)));
        trst_n = 1'b0;
        #(tck_half_ns * 3.0);
        trst_n = 1'b1;
      end
    join
    tap_step(1'b0, 1'b0, o);
    check(tap_state == RTI, "TAP not idle one cycle after trst_n");
    tap_check_idcode();
    wait_gains(1, 40000);
    axil_loop_stop = 1'b1;
    wait (!axil_loop_busy);
    abort_streams();
    check_pipe_gains(0);

    note("rst_n alone during the search of pipe 1 and a TAP access");
    start_frame(1, F_ONE_A);
    wait_streams();
    start_frame(2, F_LONG2, 300);
    start_frame(3, F_LONG3, 300);
    axil_loop_stop = 1'b0;
    fork
      axil_read_loop();
    join_none
    core_step(3000);
    fork
      begin
        tap_scan_dr(32, 64'h0, captured);
        check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE 0x%08h across rst_n", captured[31:0]));
      end
      begin
        #(tck_half_ns * 30.0 + 0.37 * period_ns);
        rst_n = 1'b0;
        core_step(10);
        abort_streams();
        wait (!axil_loop_busy);
        core_step(2);
        #($urandom_range(60) * 0.01 * period_ns);
        rst_n = 1'b1;

        note("first cycle after: a beat on pipe 2 and a read of CTRL");
        fork
          begin
            core_step();
            send_beat(2, frame_mem[F_ONE_D * FRAME_BEATS], 1'b1, 1'b1);
          end
          begin
            cfg_first_cycle();
            expect_reg(REG_CTRL, 32'h1);
          end
        join
      end
    join
    tap_check_idcode();

    note("state after the reset, then a new search without reloading the tables");
    expect_reg(REG_STATUS, 32'h3);
    expect_reg(pipe_reg(0, PIPE_FRAMES), 32'd0);
    expect_reg(pipe_reg(0, PIPE_GAIN_COUNT), 32'd0);
    expect_reg(pipe_reg(2, PIPE_LAST_LINE), 32'h437);
    gain_pulses[0] = 0;
    gain_pulses[1] = 0;
    config_small(2);
    release_hold();
    start_frame(2, F_ONE_D);
    wait_streams();
    wait_gains(2, 40000);
    wait_idle(400);
    expect_reg(pipe_reg(2, PIPE_ERRORS), 32'd1);
    expect_reg(pipe_reg(2, PIPE_FRAMES), 32'd1);
    check_pipe_gains(1);
    check_pipe_gains(2);
    check_expect_done();
  endtask

  // ==========================================================================
  // Test: resets, assertion inside a cycle
  // ==========================================================================
  // rst_n falls part way through a cycle with a transfer offered on one port.
  // No handshake may complete at the next edge, so every ready and valid
  // output is sampled 0.1 core period before it.
  function automatic string open_ports();
    string text;
    text = "";
    for (int p = 0; p < 4; p++) begin
      if (pix_tready[p] !== 1'b0)
        text = {text, $sformatf(" pix%0d_tready", p)};
      if (gain_valid[p] !== 1'b0)
        text = {text, $sformatf(" gain%0d_valid", p)};
    end
    if (s_axil_awready !== 1'b0)
      text = {text, " s_axil_awready"};
    if (s_axil_wready !== 1'b0)
      text = {text, " s_axil_wready"};
    if (s_axil_arready !== 1'b0)
      text = {text, " s_axil_arready"};
    if (s_axil_bvalid !== 1'b0)
      text = {text, " s_axil_bvalid"};
    if (s_axil_rvalid !== 1'b0)
      text = {text, " s_axil_rvalid"};
    return text;
  endfunction

  task automatic check_closed(input string what);
    string text;
    text = open_ports();
    if (text != "")
      fail($sformatf("%s: high with rst_n low:%s", what, text));
  endtask

  // rst_n falls after fall_cycles, raising both response readies with it, and
  // the ports are checked check_cycles later
  task automatic fall_and_check(input real fall_cycles, input real check_cycles, input string what);
    #(fall_cycles * period_ns);
    rst_n = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    #(check_cycles * period_ns);
    check_closed(what);
  endtask

  task automatic end_reset();
    #(RESET_CYCLES * period_ns);
    rst_n = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    abort_streams();
    wait_ready();
  endtask

  // Times in core cycles after the rising edge that opens the window. The
  // checks are made 0.1 cycle before the edge that closes it.
  task automatic test_reset_assertion();
    real fall_at [2];
    int  waited;
    bit  accepted;

    note("pixels: rst_n falls with pipe 0 streaming");
    fall_at = '{0.35, 0.7};
    for (int k = 0; k < 2; k++) begin
      start_frame(0, F_LONG1, 64);
      do
        @(negedge clk);
      while (!(pix_tvalid[0] && pix_tready[0]));
      @(posedge clk);
      #(0.3 * period_ns);
      check(pix_tvalid[0] && pix_tready == 4'hF, "setup: pipe 0 not streaming");
      fall_and_check(fall_at[k] - 0.3, 0.9 - fall_at[k],
                     $sformatf("beat offered on pipe 0, rst_n fell at %.2f", fall_at[k]));
      end_reset();
    end

    note("AXI4-Lite: rst_n falls with a write response waiting for bready");
    fall_at = '{0.3, 1.6};
    for (int k = 0; k < 2; k++) begin
      cfg_step();
      s_axil_awaddr = REG_SMOOTH;
      s_axil_wdata = 32'h5;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      waited = 0;
      forever begin
        cfg_sample();
        if (s_axil_bvalid || waited > 20)
          break;
        accepted = s_axil_awready;
        waited++;
        @(posedge clk);
        #(quarter_ns);
        if (accepted) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
      end
      @(posedge clk);
      #(0.05 * period_ns);
      check(s_axil_bvalid && !s_axil_awvalid, "setup: no write response waiting");
      fall_and_check(fall_at[k] - 0.05, 1.9 - fall_at[k],
                     $sformatf("write response waiting, rst_n fell at %.2f", fall_at[k]));
      end_reset();
    end

    note("AXI4-Lite: rst_n falls with read data waiting for rready");
    for (int k = 0; k < 2; k++) begin
      cfg_step();
      s_axil_araddr = REG_SMOOTH;
      s_axil_arvalid = 1'b1;
      waited = 0;
      forever begin
        cfg_sample();
        if (s_axil_rvalid || waited > 20)
          break;
        accepted = s_axil_arready;
        waited++;
        @(posedge clk);
        #(quarter_ns);
        if (accepted)
          s_axil_arvalid = 1'b0;
      end
      @(posedge clk);
      #(0.05 * period_ns);
      check(s_axil_rvalid && !s_axil_arvalid, "setup: no read data waiting");
      fall_and_check(fall_at[k] - 0.05, 1.9 - fall_at[k],
                     $sformatf("read data waiting, rst_n fell at %.2f", fall_at[k]));
      end_reset();
    end

    note("AXI4-Lite: rst_n falls with awready, wready and arready high");
    for (int k = 0; k < 2; k++) begin
      cfg_step();
      s_axil_awaddr = REG_SMOOTH;
      s_axil_wdata = 32'h6;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_araddr = REG_ID;
      s_axil_arvalid = 1'b1;
      cfg_sample();
      @(posedge clk);
      #(0.05 * period_ns);
      check(s_axil_awready && s_axil_wready && s_axil_arready, "setup: ready outputs not high");
      fall_and_check(fall_at[k] - 0.05, 1.9 - fall_at[k],
                     $sformatf("write and read offered, rst_n fell at %.2f", fall_at[k]));
      end_reset();
    end

    // rst_n falls after the falling edge, at which the monitor takes the pulse
    note("gains: rst_n falls in the cycle of a gain0_valid pulse");
    gains_strict = 1'b0;
    config_small(0);
    release_hold();
    start_frame(0, F_ONE_A);
    wait_streams();
    wait (gain_valid[0] === 1'b1);
    #(0.65 * period_ns);
    rst_n = 1'b0;
    #(0.05 * period_ns);
    check(gain_valid == 4'h0, "gain0_valid high just after rst_n fell");
    #(0.2 * period_ns);
    check_closed("gain0_valid pulse, rst_n fell at 0.65");
    end_reset();
  endtask

  // ==========================================================================
  // Test: reset_min
  // ==========================================================================
  // Minimum lengths: rst_n 4 core cycles, trst_n and both together one TCK period
  task automatic min_reset(input int kind);
    case (kind)
      0: pulse_rst(RESET_CYCLES);
      1: pulse_trst(2.0 * tck_half_ns);
      default: begin
        rst_n = 1'b0;
        pulse_trst(2.0 * tck_half_ns);
        rst_n = 1'b1;
      end
    endcase
  endtask

  task automatic random_start();
    int pick;
    pick = $urandom_range(7);
    write_reg(REG_CTRL, 32'h0);
    for (int p = 0; p < 4; p++) begin
      if (pick[0] || p == 0) begin
        set_shadow(p, $urandom_range(15), 32, 8, 16, 4032, 264, 264);
        commit(p);
        start_frame(p, F_BLANK0 + p, 16);
      end
    end
    if (pick[1]) begin
      fork
        axil_read_loop();
      join_none
    end
    core_step($urandom_range(2000));
  endtask

  task automatic check_core_reset();
    expect_reg(REG_CTRL, 32'h1);
    expect_reg(REG_MIN_SUM, 32'h40);
    expect_reg(REG_STATUS, 32'h3);
    for (int p = 0; p < 4; p++) begin
      expect_reg(pipe_reg(p, PIPE_LAST_LINE), 32'h437);
      expect_reg(pipe_reg(p, PIPE_FRAMES), 32'h0);
      expect_reg(pipe_reg(p, PIPE_GAIN_COUNT), 32'h0);
      gain_pulses[p] = 0;
    end
  endtask

  // One frame counted on every pipe shows that the frame state was reset
  task automatic check_frames_count();
    for (int p = 0; p < 4; p++) begin
      config_small(p);
      start_frame(p, F_DARK);
    end
    wait_streams();
    core_step(20);
    expect_reg(REG_STATUS, 32'hF3);
    for (int p = 0; p < 4; p++)
      expect_reg(pipe_reg(p, PIPE_FRAMES), 32'd1);
  endtask

  task automatic test_reset_min();
    logic [38:0] status;
    logic [31:0] data;
    bit          o;
    int          window;

    note("from a random start: rst_n alone, trst_n alone, both");
    for (int kind = 0; kind < 3; kind++) begin
      axil_loop_stop = 1'b0;
      random_start();
      #($urandom_range(99) * 0.01 * period_ns);
      axil_loop_stop = 1'b1;
      if (kind != 1) begin
        min_reset(kind);
        abort_streams();
        wait (!axil_loop_busy);
        wait_ready();
        check_core_reset();
        check_frames_count();
        pulse_rst(RESET_CYCLES);
        wait_ready();
      end else begin
        fork
          tap_scan_ir(IR_MBIST_STATUS, status[3:0]);
          begin
            #(tck_half_ns * (2 + $urandom_range(8)));
            min_reset(kind);
          end
        join
        tap_step(1'b0, 1'b0, o);
        tap_check_idcode();
        wait (!axil_loop_busy);
        wait_streams();
        pulse_rst(RESET_CYCLES);
        wait_ready();
      end
    end

    note("in each core cycle of the MBIST request's transfer to core_clk");
    window = int'(2.0 * tck_half_ns / period_ns) + 6;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= window; offset++) begin
        mbist_active = 1'b1;
        fork
          mbist_request(1'b1);
          begin
            int updates;
            updates = tap_updates;
            wait (tap_updates != updates);
            #(tck_half_ns * 0.0);
            while (cycle < tap_update_cycle + offset)
              @(posedge clk);
            #(quarter_ns);
            min_reset(kind);
          end
        join
        tap_goto_idle();
        core_step(8);

        // rst_n alone leaves the request set, so a run starts again
        read_reg(REG_STATUS, data);
        if (data[8] != (kind == 0))
          fail($sformatf("STATUS 0x%08h after reset kind %0d at offset %0d", data, kind, offset));
        mbist_request(1'b0);
        core_step(8);
        check(!bist_done, $sformatf("bist_done high after the request dropped (kind %0d, offset %0d)", kind, offset));
        read_reg(REG_STATUS, data);
        check(data[8] == 1'b0, $sformatf("MBIST running after the request dropped (kind %0d, offset %0d)", kind, offset));
        mbist_status(status);
        check(status == 39'd0, $sformatf("MBIST_STATUS 0x%010h after the request dropped", status));
        mbist_active = 1'b0;
        if (kind != 1) begin
          pulse_rst(RESET_CYCLES);
          wait_ready();
        end
      end
    end

    note("a full run still passes");
    mbist_active = 1'b1;
    mbist_request(1'b1);
    mbist_wait_done(status);
    check(status == 39'd1, $sformatf("MBIST_STATUS 0x%010h after the sweep", status));
    check(bist_done && !bist_fail, "bist ports after the sweep");
    mbist_request(1'b0);
    mbist_active = 1'b0;
  endtask

  // ==========================================================================
  // Test: blanking
  // ==========================================================================
  task automatic test_blanking();
    longint      frame_end;
    logic [31:0] data;
    int          zone_max;
    int          blanking;

    load_expect("blanking");
    setup_search(4);
    release_hold();

    note("four frames whose last beats are accepted together");
    barrier_go = 1'b0;
    for (int p = 0; p < 4; p++)
      start_frame(p, F_BLANK0 + p, FRAME_LINES, 1'b1);
    wait (at_barrier[0] && at_barrier[1] && at_barrier[2] && at_barrier[3]);
    core_step(8);
    barrier_go = 1'b1;
    wait_streams();
    barrier_go = 1'b0;
    frame_end = last_accept[0];
    for (int p = 1; p < 4; p++)
      check(last_accept[p] == frame_end, $sformatf("pipe %0d ended at %0d, pipe 0 at %0d", p, last_accept[p], frame_end));
    core_step(20);
    read_reg(REG_STATUS, data);
    check(data[7:4] == 4'hF, $sformatf("STATUS 0x%08h after four frame ends", data));

    note("blanking from the zone cycles of the first three pipes");
    zone_max = 0;
    for (int k = 1; k <= 3; k++) begin
      wait_gains(k, 80000);
      read_reg(REG_ZONE_CYCLES, data);
      check(data == ZONE_SCHEDULE, $sformatf("ZONE_CYCLES 0x%08h, expected %0d", data, ZONE_SCHEDULE));
      if (data[15:0] > zone_max)
        zone_max = data[15:0];
    end
    blanking = BLANK_ZONES * zone_max + BLANK_MARGIN;
    $display("FIGURE vblank_cycles %0d", blanking);
    check(cycle + 64 < frame_end + blanking, "third pipe result after the end of the blanking");

    note("next frames after the minimum vertical blanking");
    while (cycle + 1 < frame_end + blanking)
      core_step(cycle + 64 < frame_end + blanking ? 32 : 1);
    for (int p = 0; p < 4; p++)
      start_frame(p, F_BLANK0 + p);
    core_step();
    for (int p = 0; p < 4; p++)
      check(first_accept[p] == frame_end + blanking,
            $sformatf("pipe %0d first beat at %0d, wanted %0d", p, first_accept[p], frame_end + blanking));
    for (int p = 0; p < 4; p++)
      expect_reg(pipe_reg(p, PIPE_SKIPPED), 32'd0);
    wait_streams();
    core_step(20);
    for (int p = 0; p < 4; p++)
      expect_reg(pipe_reg(p, PIPE_FRAMES), 32'd2);
    wait_gains(4, 60000);
    for (int p = 0; p < 4; p++)
      check_pipe_gains(p);
    check_expect_done();
  endtask

  // ==========================================================================
  // Test: mbist and mbist_fault
  // ==========================================================================
  function automatic bit contains(input string text, input string part);
    if (part.len() == 0)
      return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Fail bits whose macro names contain the planted fault's text
  function automatic logic [37:0] expected_fails(input string text);
    logic [37:0] fails;
    fails = '0;
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 8; b++)
        if (contains($sformatf("u_stats%0d.u_bank%0d.u_mem", p, b), text))
          fails[8 * p + b] = 1'b1;
    for (int k = 0; k < 4; k++)
      if (contains($sformatf("u_fft_buf%0d", k), text))
        fails[32 + k] = 1'b1;
    if (contains("u_filter_ram", text))
      fails[36] = 1'b1;
    if (contains("u_bias_ram", text))
      fails[37] = 1'b1;
    return fails;
  endfunction

  task automatic mbist_full_run(input logic [37:0] fails);
    logic [38:0] status;
    logic [31:0] data;
    logic [63:0] captured;

    mbist_active = 1'b1;
    mbist_request(1'b1);
    core_step(40);
    read_reg(REG_STATUS, data);
    check(data[8] && !data[0], $sformatf("STATUS 0x%08h while MBIST runs", data));
    check(pix_tready == 4'h0, "pix_tready high while MBIST runs");
    tap_scan_dr(1, 64'h1, captured);
    check(captured[0] == 1'b1, "MBIST_RUN did not capture the request");
    mbist_wait_done(status);
    check(status[38:1] == fails, $sformatf("MBIST fail bits 0x%010h, expected 0x%010h", status[38:1], fails));
    check(bist_done && bist_fail == (fails != 0), $sformatf("bist_done %b bist_fail %b", bist_done, bist_fail));
    mbist_request(1'b0);
    core_step(10);
    check(!bist_done && !bist_fail, "bist ports high after the request dropped");
    mbist_status(status);
    check(status == 39'd0, $sformatf("MBIST_STATUS 0x%010h after the request dropped", status));
    mbist_active = 1'b0;
  endtask

  task automatic test_mbist();
    logic [63:0] captured;
    logic [38:0] status;
    logic [31:0] data;
    logic [3:0]  ir_captured;
    bit          o;

    note("IDCODE after reset, IR capture, BYPASS for every other code");
    tap_check_idcode();
    tap_scan_ir(IR_BYPASS, ir_captured);
    check(ir_captured == 4'b0001, $sformatf("IR captured %b", ir_captured));
    tap_scan_dr(8, 64'hA5, captured);
    check(captured[7:0] == 8'h4A, $sformatf("BYPASS shifted 0x%02h", captured[7:0]));
    tap_ir_load(4'b0101);
    tap_scan_dr(8, 64'h3C, captured);
    check(captured[7:0] == 8'h78, $sformatf("code 0101 shifted 0x%02h", captured[7:0]));
    tap_ir_load(IR_MBIST_STATUS);
    tap_scan_dr(39, 64'h0, captured);
    check(captured[38:0] == 39'd0, "MBIST_STATUS before any run");
    tap_reset_tms();
    tap_check_idcode();

    // A controller that skips words still passes on zeros, which is all that
    // the bank clear leaves, so the macros carry data into the run.
    note("a table word in each RAM and a frame's counts in every partition before the run");
    for (int k = 0; k < 4; k++)
      write_reg(FILTER_BASE + 16'(16 * 200 + 4 * k), filter_mem[800 + k]);
    write_reg(BIAS_BASE + 16'(8 * 100), bias_mem[200]);
    write_reg(BIAS_BASE + 16'(8 * 100 + 4), bias_mem[201]);
    check_filter_word(200, filter_mem[800], filter_mem[801], filter_mem[802], filter_mem[803]);
    expect_reg(BIAS_BASE + 16'(8 * 100 + 4), bias_mem[201]);
    for (int p = 0; p < 4; p++) begin
      config_small(p);
      start_frame(p, F_BLANK0 + p);
    end
    wait_streams();
    core_step(20);
    expect_reg(REG_STATUS, 32'hF3);

    note("full run, tables refused while it runs");
    fork
      mbist_full_run('0);
      begin
        wait_status(32'h0000_0101, 32'h0000_0100, 200, "MBIST running");
        write_reg(FILTER_BASE, 32'h1, SLVERR);
        expect_reg(BIAS_BASE, 32'h0, 32'hFFFF_FFFF, SLVERR);
        expect_reg(REG_ID, ID_VALUE);
      end
    join

    note("trst_n aborts a run");
    mbist_active = 1'b1;
    mbist_request(1'b1);
    core_step(300);
    pulse_trst(1.5 * 2.0 * tck_half_ns);
    tap_step(1'b0, 1'b0, o);
    core_step(600);
    check(!bist_done, "bist_done after trst_n");
    read_reg(REG_STATUS, data);
    check(data[8] == 1'b0, $sformatf("STATUS 0x%08h after trst_n aborted MBIST", data));
    mbist_status(status);
    check(status == 39'd0, $sformatf("MBIST_STATUS 0x%010h after trst_n", status));

    note("rst_n loses a run, and a new one starts with the request still set");
    mbist_request(1'b1);
    core_step(500);
    pulse_rst(RESET_CYCLES);
    core_step(20);
    read_reg(REG_STATUS, data);
    check(data[8] == 1'b1, $sformatf("STATUS 0x%08h after rst_n with the request set", data));
    mbist_wait_done(status);
    check(status == 39'd1, $sformatf("MBIST_STATUS 0x%010h after the rerun", status));
    mbist_request(1'b0);
    core_step(10);
    mbist_active = 1'b0;
    pulse_rst(RESET_CYCLES);
    wait_ready();
    expect_reg(REG_STATUS, 32'h3);
  endtask

  // rst_n falls 1 ns after tck edge E0 + lead, E0 being the first edge that
  // sees the synchronized done (the third after bist_done rises), and
  // MBIST_STATUS is captured at E4. Done falls before E1 + lead, so the
  // capture reads done 0 for lead 0 and the finished run's fail bits for the
  // others.
  task automatic status_across_reset(input logic [37:0] fails, input int lead);
    logic [63:0] captured;
    logic [38:0] status;

    mbist_active = 1'b1;
    mbist_request(1'b1);
    tap_ir_load(IR_MBIST_STATUS);
    check(!bist_done, $sformatf("setup: bist_done high before the lead %0d capture", lead));
    @(posedge bist_done);
    fork
      begin
        repeat (4) @(posedge tck);
        tap_scan_dr(39, 64'h0, captured);
      end
      begin
        repeat (3 + lead) @(posedge tck);
        #(1.0);
        pulse_rst(RESET_CYCLES);
      end
    join
    if (lead == 0)
      check(captured[38:0] == 39'd0,
            $sformatf("MBIST_STATUS 0x%010h at E4, rst_n after E0", captured[38:0]));
    else
      check(captured[38:0] == {fails, 1'b1},
            $sformatf("MBIST_STATUS 0x%010h at E4, rst_n after E%0d, expected 0x%010h", captured[38:0],
                      lead, {fails, 1'b1}));

    // the request is still set, so a new run follows the reset
    mbist_wait_done(status);
    check(status == {fails, 1'b1}, $sformatf("MBIST_STATUS 0x%010h after the run that followed rst_n", status));
    mbist_request(1'b0);
    core_step(10);
  endtask

  task automatic test_mbist_fault();
    logic [37:0] fails;
    fails = expected_fails(mem_fault);
    check(fails != 0, $sformatf("+mem_fault=%s names no macro", mem_fault));
    mbist_full_run(fails);

    note("rst_n across the tck edges that sample and take the fail bits");
    for (int lead = 0; lead < 4; lead++)
      status_across_reset(fails, lead);
    mbist_active = 1'b0;
    pulse_rst(RESET_CYCLES);
    wait_ready();
  endtask

  // ==========================================================================
  // Test: gain_reset
  // ==========================================================================
  // Four lines of four beats from F_ONE_A with MIN_SUM 1, served alone after a
  // reset that is aligned to cfg_clk, so that the gain pulse comes a fixed
  // number of cycles after the last beat.
  localparam int GAIN_RESET_LINES = 4;
  localparam int GAIN_RESET_BEATS = 4;
  localparam int GAIN_RESET_LIMIT = 40000;   // last beat to pulse
  localparam int GAIN_RESET_AFTER = 64;      // watched after rst_n rises

  bit          gain_watch      = 1'b0;
  logic [47:0] gain_watch_held = '0;

  always @(gain_data[0] or gain_valid[0]) begin
    if (gain_watch) begin
      if (gain_data[0] != gain_watch_held && gain_data[0] != UNITY_GAINS)
        fail($sformatf("gain0_data 0x%012h after rst_n fell, held 0x%012h", gain_data[0], gain_watch_held));
      if (gain_valid[0])
        fail($sformatf("gain0_valid high %s", rst_n ? "after the reset" : "with rst_n low"));
    end
  end

  // Returns the last beat's distance from the release of rst_n
  task automatic gain_reset_frame(output longint frame_end);
    cfg_step();
    pulse_rst(RESET_CYCLES);
    wait_ready();
    write_reg(REG_MIN_SUM, 32'd1);
    set_shadow(0, GAIN_RESET_LINES - 1, 32, 8, 16, 4032, 264, 264);
    commit(0);
    release_hold();
    for (int line = 0; line < GAIN_RESET_LINES; line++)
      for (int k = 0; k < GAIN_RESET_BEATS; k++)
        send_beat(0, frame_mem[F_ONE_A * FRAME_BEATS + line * LINE_BEATS + k], line == 0 && k == 0,
                  k == GAIN_RESET_BEATS - 1);
    frame_end = last_accept[0] - rst_rise_cycle;
  endtask

  task automatic gain_reset_reference(output longint frame_end, output longint distance);
    gain_reset_frame(frame_end);
    expect_index = 0;
    do
      @(negedge clk);
    while (!gain_valid[0] && cycle - last_accept[0] < GAIN_RESET_LIMIT);
    distance = cycle - last_accept[0];
    check(gain_valid[0] && gain_data[0] == expect_mem[0][47:0] && gain_data[0] != UNITY_GAINS,
          $sformatf("reference: gain0 pulse %b 0x%012h after %0d cycles, expected 0x%012h",
                    gain_valid[0], gain_data[0], distance, expect_mem[0][47:0]));
    core_step();
    check_expect_done();
  endtask

  task automatic test_gain_reset();
    real    fall_point [3];
    longint reference_end;
    longint distance;
    longint frame_end;
    longint repeat_distance;
    longint pulse_cycle;
    int     pulses;

    fall_point = '{0.1, 0.5, 0.9};
    load_expect("gain_reset");
    load_tables();

    note("reference frame after a reset");
    gain_reset_reference(reference_end, distance);
    note($sformatf("gain0 pulse 0x%012h %0d cycles after the last beat", last_gain[0], distance));

    for (int lead = 1; lead <= 2; lead++) begin
      foreach (fall_point[i]) begin
        note($sformatf("rst_n falls %.1f cycles before the pulse edge", lead - fall_point[i]));
        gain_reset_frame(frame_end);
        if (frame_end != reference_end) begin
          fail($sformatf("setup: last beat %0d cycles after the release, reference %0d", frame_end, reference_end));
          continue;
        end
        pulse_cycle = last_accept[0] + distance;
        while (cycle < pulse_cycle - lead)
          @(posedge clk);
        #(fall_point[i] * period_ns);
        pulses = gain_pulses[0];
        gain_watch_held = gain_data[0];
        rst_n = 1'b0;
        gain_watch = 1'b1;
        #(RESET_CYCLES * period_ns);
        rst_n = 1'b1;
        core_step(GAIN_RESET_AFTER);
        gain_watch = 1'b0;
        check(gain_pulses[0] == pulses && gain_data[0] == UNITY_GAINS,
              $sformatf("gain0 after the reset: %0d pulses, 0x%012h", gain_pulses[0] - pulses, gain_data[0]));
      end
    end

    note("reference again after the trials");
    gain_reset_reference(frame_end, repeat_distance);
    check(frame_end == reference_end && repeat_distance == distance,
          $sformatf("reference again: last beat at %0d, pulse after %0d cycles (first %0d and %0d)",
                    frame_end, repeat_distance, reference_end, distance));
  endtask

  // ==========================================================================
  // Test: wrap
  // ==========================================================================
  task automatic test_wrap();
    load_expect("wrap");
    gap_percent = 20;
    load_tables();
    write_reg(REG_MIN_SUM, 32'd100);
    set_shadow(0, 15, 32, 8, 16, 4032, 8, 8);
    commit(0);
    config_small(1);
    set_shadow(2, 15, 32, 8, 16, 4032, 8, 8);
    commit(2);
    release_hold();

    start_frame(0, F_WRAP_U);
    wait_streams();
    core_step(50);
    start_frame(1, F_DARK);
    wait_streams();
    core_step(50);
    start_frame(2, F_WRAP_V);
    wait_streams();
    wait_gains(2, 80000);
    wait_idle(400);
    check(gain_pulses[1] == 0, "gain1_valid for a pipe with no qualifying zone");
    for (int p = 0; p < 3; p++) begin
      expect_reg(pipe_reg(p, PIPE_FRAMES), 32'd1);
      check_pipe_gains(p);
    end
    check_expect_done();
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  function automatic int watchdog_for(input string name);
    case (name)
      "blanking":    return 330000;
      "workload":    return 120000;
      "commit":      return 900000;
      "reset_min":   return 400000;
      "axil":        return 60000;
      "mbist":       return 150000;
      "mbist_fault": return 120000;
      "gain_reset":  return 200000;
      default:       return 150000;
    endcase
  endfunction

  task automatic run_test(input string name);
    power_on();
    case (name)
      "workload":    test_workload();
      "axil":        test_axil();
      "tables":      test_tables();
      "commit": begin
        test_commit();
        test_probe();
      end
      "resets": begin
        test_resets();
        test_reset_assertion();
        test_phase();
      end
      "reset_min":   test_reset_min();
      "blanking":    test_blanking();
      "mbist":       test_mbist();
      "mbist_fault": test_mbist_fault();
      "wrap":        test_wrap();
      "gain_reset":  test_gain_reset();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mem_fault=%s", mem_fault));
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    half_ns = period_ns / 2.0;
    quarter_ns = period_ns / 4.0;
    void'($urandom(seed));
    tck_phase_ns = 0.137 * (seed % 97);
    $display("awb_top_tb: test %s, seed %0d, clk %.4f ns, tck %.1f ns", test_name, seed, period_ns, 2.0 * tck_half_ns);

    $readmemh("tests/cases/top/frames.hex", frame_mem);
    $readmemh("tests/cases/top/filter.hex", filter_mem);
    $readmemh("tests/cases/top/bias.hex", bias_mem);
    $readmemh("tests/cases/top/bias_alt.hex", bias_alt);
    $readmemh("tests/cases/top/filter_probe.hex", filter_probe);
    $readmemh("tests/cases/top/bias_probe.hex", bias_probe);
    $readmemh("tests/cases/top/probe_config.hex", probe_config);

    fork
      run_core_clock();
      run_tck();
      write_server();
      read_server();
      tap_server();
      stream_server(0);
      stream_server(1);
      stream_server(2);
      stream_server(3);
    join_none

    run_test(test_name);
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    #(period_ns * watchdog_for(test_name));
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_for(test_name)));
    finish_run();
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
