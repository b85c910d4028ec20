// ============================================================================
// awb_top_mbist_tb.v : top netlist or RTL, March C- through the TAP
// ============================================================================

`timescale 1ns/100fs

module awb_top_mbist_tb;

  `include "awb_top_harness.vh"
  `include "tap_tasks.vh"

  localparam [3:0]  IR_MBIST_RUN    = 4'b1000;
  localparam [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam integer MACROS         = 38;
  localparam integer STATUS_BITS    = MACROS + 1;
  localparam integer POLL_LIMIT     = 400;
  localparam integer STOP_LIMIT     = 20;

  integer errors = 0;
  integer checks = 0;
  string  test   = "kinds";

  task check(input condition, input string name, input string detail);
    begin
      checks = checks + 1;
      if (condition) begin
        $display("MBIST PASS %0s", name);
      end else begin
        errors = errors + 1;
        $display("MBIST FAIL %0s: %0s", name, detail);
      end
    end
  endtask

  // ==========================================================================
  // Stuck read bit
  // ==========================================================================
  // mbist_faults.vh is written by scripts/mbist_sim.sh from the netlists. It
  // gives macro_name(index) in fail-bit order, and stick(index) and
  // unstick(index), which force and release the net on read data bit
  // FAULT_BIT of that macro to stuck_value. On the RTL they turn the
  // model's planted fault on and off instead.
  reg stuck_value = 1'b1;

  `include "mbist_faults.vh"

  // ==========================================================================
  // Core side of a run
  // ==========================================================================
  // pix_tready is watched from the end of the MBIST_RUN scan, one tck
  // after Update-DR, by which time the request has crossed to core_clk.
  integer done_cycle = -1;
  reg     running    = 1'b0;
  reg     watching   = 1'b0;
  integer ready_high = 0;

  always @(negedge clk) begin
    if (running && done_cycle < 0 && bist_done === 1'b1)
      done_cycle = cycle;
    if (watching && pix_tready !== 4'b0000)
      ready_high = ready_high + 1;
  end

  // ==========================================================================
  // One MBIST run
  // ==========================================================================
  integer runs     = 0;
  integer run_tck  = 0;
  integer run_core = 0;
  reg [MACROS-1:0] status_fail;

  task mbist_start;
    reg [3:0]          ir_captured;
    reg [MAX_SCAN-1:0] shifted;
    begin
      tap_ir(IR_MBIST_RUN, ir_captured);
      done_cycle = -1;
      ready_high = 0;
      running    = 1'b1;
      tap_dr(1, {{(MAX_SCAN-1){1'b0}}, 1'b1}, shifted);
      watching   = 1'b1;
      check(shifted[0] === 1'b0, $sformatf("run %0d request captured 0 before the run", runs),
            $sformatf("captured %b", shifted[0]));
    end
  endtask

  task mbist_run(input [MACROS-1:0] expected, input string name);
    reg [3:0]          ir_captured;
    reg [MAX_SCAN-1:0] shifted;
    integer            polls;
    integer            start_tck;
    integer            start_core;
    begin
      runs = runs + 1;
      mbist_start;
      start_tck  = update_dr_tck;
      start_core = update_dr_core;

      // Poll done, which is shifted out first
      tap_ir(IR_MBIST_STATUS, ir_captured);
      polls      = 0;
      shifted[0] = 1'b0;
      while (shifted[0] !== 1'b1 && polls < POLL_LIMIT) begin
        tap_dr(1, {MAX_SCAN{1'b0}}, shifted);
        polls = polls + 1;
      end
      run_tck  = capture_dr_tck - start_tck;
      run_core = done_cycle - start_core;
      running  = 1'b0;
      watching = 1'b0;
      check(polls < POLL_LIMIT, $sformatf("run %0d (%0s) done", runs, name),
            $sformatf("done not seen after %0d polls", polls));

      // Whole status register
      tap_dr(STATUS_BITS, {MAX_SCAN{1'b0}}, shifted);
      status_fail = shifted[STATUS_BITS-1:1];
      $display("MBIST RUN %0d %0s tck=%0d core=%0d done=%b fail=%b", runs, name, run_tck, run_core,
               shifted[0], status_fail);
      check(shifted[0] === 1'b1, $sformatf("run %0d status done", runs), "done 0 in the full scan");
      check(status_fail === expected, $sformatf("run %0d (%0s) fail bits", runs, name),
            $sformatf("read %b, expected %b", status_fail, expected));
      check(bist_done === 1'b1 && bist_fail === (|expected), $sformatf("run %0d done and fail ports", runs),
            $sformatf("bist_done %b, bist_fail %b", bist_done, bist_fail));
      check(ready_high == 0, $sformatf("run %0d pix_tready low", runs),
            $sformatf("high in %0d cycles", ready_high));
    end
  endtask

  // MBIST_RUN 0 returns the controllers to idle and clears done
  task mbist_stop;
    reg [3:0]          ir_captured;
    reg [MAX_SCAN-1:0] shifted;
    integer            polls;
    begin
      tap_ir(IR_MBIST_RUN, ir_captured);
      tap_dr(1, {MAX_SCAN{1'b0}}, shifted);
      check(shifted[0] === 1'b1, $sformatf("run %0d request captured 1", runs),
            $sformatf("captured %b", shifted[0]));
      tap_ir(IR_MBIST_STATUS, ir_captured);
      polls      = 0;
      shifted[0] = 1'b1;
      while (shifted[0] !== 1'b0 && polls < STOP_LIMIT) begin
        tap_dr(STATUS_BITS, {MAX_SCAN{1'b0}}, shifted);
        polls = polls + 1;
      end
      check(shifted[STATUS_BITS-1:0] === {STATUS_BITS{1'b0}} && bist_done === 1'b0,
            $sformatf("run %0d status cleared after MBIST_RUN 0", runs),
            $sformatf("status %b, bist_done %b", shifted[STATUS_BITS-1:0], bist_done));
    end
  endtask

  // ==========================================================================
  // AXI4-Lite
  // ==========================================================================
  // Handshakes are sampled at the falling core edge before a cfg_clk edge,
  // where cfg_phase is high, to avoid racing the netlist.
  localparam integer AXI_TIMEOUT = 200;

  task axil_write(input [15:0] address, input [31:0] data);
    integer waited;
    begin
      s_axil_awaddr  = address;
      s_axil_wdata   = data;
      s_axil_wstrb   = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid  = 1'b1;
      waited         = 0;
      @(negedge clk);
      while (!(cfg_phase && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < AXI_TIMEOUT) begin
        waited = waited + 1;
        @(negedge clk);
      end
      @(posedge clk);
      #(DRIVE_DELAY);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      @(negedge clk);
      while (!(cfg_phase && s_axil_bvalid === 1'b1) && waited < AXI_TIMEOUT) begin
        waited = waited + 1;
        @(negedge clk);
      end
      check(waited < AXI_TIMEOUT && s_axil_bresp === 2'b00, $sformatf("write 0x%h", address),
            $sformatf("waited %0d, bresp %b", waited, s_axil_bresp));
      @(posedge clk);
      #(DRIVE_DELAY);
    end
  endtask

  task axil_read(input [15:0] address, output [31:0] data);
    integer waited;
    begin
      s_axil_araddr  = address;
      s_axil_arvalid = 1'b1;
      waited         = 0;
      @(negedge clk);
      while (!(cfg_phase && s_axil_arready === 1'b1) && waited < AXI_TIMEOUT) begin
        waited = waited + 1;
        @(negedge clk);
      end
      @(posedge clk);
      #(DRIVE_DELAY);
      s_axil_arvalid = 1'b0;
      @(negedge clk);
      while (!(cfg_phase && s_axil_rvalid === 1'b1) && waited < AXI_TIMEOUT) begin
        waited = waited + 1;
        @(negedge clk);
      end
      data = s_axil_rdata;
      check(waited < AXI_TIMEOUT && s_axil_rresp === 2'b00, $sformatf("read 0x%h", address),
            $sformatf("waited %0d, rresp %b", waited, s_axil_rresp));
      @(posedge clk);
      #(DRIVE_DELAY);
    end
  endtask

  // ==========================================================================
  // Frame after MBIST
  // ==========================================================================
  // The partition bench's MBIST case gives a 32 x 8 frame and the reference
  // model's histogram words for it.
  localparam integer BEATS = 128;
  localparam integer WORDS = 512;

  reg [95:0]  beat_record [0:BEATS-1];
  reg [143:0] segment     [0:0];
  reg [127:0] hist_expected [0:WORDS-1];
  reg [127:0] hist_read     [0:WORDS-1];
  reg         word_read     [0:WORDS-1];

  // Readout at the partition ports, data 3 cycles after the read
  reg [9:0] request [0:3];
  reg       request_valid [0:3];
  integer   readouts = 0;
  integer   readout_errors = 0;
  integer   slot;

  initial
    for (slot = 0; slot < 4; slot = slot + 1)
      request_valid[slot] = 1'b0;

  always @(negedge clk) begin
    for (slot = 3; slot > 0; slot = slot - 1) begin
      request[slot]       = request[slot - 1];
      request_valid[slot] = request_valid[slot - 1];
    end
    request[0]       = {dut.u_stats0.hist_rd_zone, dut.u_stats0.hist_rd_addr, 1'b0};
    request_valid[0] = (dut.u_stats0.hist_rd_en === 1'b1);
    if (dut.u_stats0.hist_rd_valid === 1'b1) begin
      if (!request_valid[3]) begin
        readout_errors = readout_errors + 1;
      end else begin
        hist_read[request[3][9:1]] = dut.u_stats0.hist_rd_data;
        word_read[request[3][9:1]] = 1'b1;
        readouts = readouts + 1;
      end
    end
  end

  task send_frame;
    integer index;
    integer copy;
    begin
      for (index = 0; index < BEATS; index = index + 1) begin
        for (copy = 0; copy <= beat_record[index][95:80]; copy = copy + 1) begin
          pix0_tdata  = beat_record[index][71:0];
          pix0_tlast  = beat_record[index][72];
          pix0_tuser  = beat_record[index][73] && copy == 0;
          pix0_tvalid = 1'b1;
          @(negedge clk);
          while (pix_tready[0] !== 1'b1)
            @(negedge clk);
          @(posedge clk);
          #(DRIVE_DELAY);
        end
      end
      pix0_tvalid = 1'b0;
      pix0_tuser  = 1'b0;
      pix0_tlast  = 1'b0;
    end
  endtask

  task frame_after_mbist;
    reg [31:0] data;
    integer    waited;
    integer    word;
    integer    mismatches;
    integer    nonzero;
    begin
      for (word = 0; word < WORDS; word = word + 1) begin
        hist_expected[word] = 128'd0;
        word_read[word]     = 1'b0;
      end
      $readmemh("tests/cases/stats/mbist_beats.hex", beat_record);
      $readmemh("tests/cases/stats/mbist_segments.hex", segment);
      $readmemh("tests/cases/stats/mbist_hist.hex", hist_expected);

      // Core reset before functional use
      core_reset;
      waited = 0;
      while (pix_tready[0] !== 1'b1 && waited < 400) begin
        @(posedge clk);
        waited = waited + 1;
      end
      check(waited < 400, "pix_tready after the core reset", $sformatf("low for %0d cycles", waited));
      #(DRIVE_DELAY);

      // Pipe 0 configuration, no zone qualifies so the search only reads
      axil_write(16'h0100, {20'd0, segment[0][59:48]});
      axil_write(16'h0104, {4'd0, segment[0][83:72], 4'd0, segment[0][71:60]});
      axil_write(16'h0108, {4'd0, segment[0][107:96], 4'd0, segment[0][95:84]});
      axil_write(16'h010C, {3'd0, segment[0][133:121], 3'd0, segment[0][120:108]});
      axil_write(16'h0110, 32'd1);
      axil_write(16'h000C, 32'h03FF_FFFF);
      axil_write(16'h0004, 32'd0);

      send_frame;
      waited = 0;
      while (readouts < WORDS && waited < 20000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      #(DRIVE_DELAY);

      mismatches = 0;
      nonzero    = 0;
      for (word = 0; word < WORDS; word = word + 1) begin
        if (hist_expected[word] != 128'd0)
          nonzero = nonzero + 1;
        if (!word_read[word] || hist_read[word] !== hist_expected[word]) begin
          if (mismatches < 4)
            $display("MBIST INFO zone %0d word %0d read %h, model %h", word / 128, word % 128,
                     hist_read[word], hist_expected[word]);
          mismatches = mismatches + 1;
        end
      end
      $display("MBIST INFO frame of %0d beats, %0d histogram words read, %0d of them nonzero in the model",
               BEATS, readouts, nonzero);
      check(readouts == WORDS && readout_errors == 0, "histogram readout after MBIST",
            $sformatf("%0d words read, %0d without a read", readouts, readout_errors));
      check(mismatches == 0, "histogram after MBIST equals the model",
            $sformatf("%0d of %0d words differ", mismatches, WORDS));
      axil_read(16'h0114, data);
      check(data === 32'd1, "FRAMES of pipe 0 after MBIST", $sformatf("read 0x%h", data));
    end
  endtask

  // ==========================================================================
  // rst_n just after done
  // ==========================================================================
  // rst_n falls between the tck edge at which the first stage of the done
  // synchronizer takes done (T1) and the one that takes the fail bits (T1 +
  // 2), and MBIST_STATUS is captured on a chosen tck edge after T1. A capture
  // with done 1 must hold the fail bits of the run, and every capture from
  // the reset until the next run has finished must read 0. The request stays
  // 1, so a new run follows each reset.
  localparam integer DONE_MACRO = 21;

  real done_time = 0.0;
  real fall_time = 0.0;

  always @(posedge bist_done)
    done_time = $realtime;

  always @(negedge rst_n)
    fall_time = $realtime;

  task check_capture(input [STATUS_BITS-1:0] status, input [MACROS-1:0] expected, input string name);
    begin
      if (status[0] === 1'b1)
        check(status[STATUS_BITS-1:1] === expected, $sformatf("%0s done with the run's fail bits", name),
              $sformatf("captured at %0.3f ns: done 1, fail %b, expected %b", capture_dr_time,
                        status[STATUS_BITS-1:1], expected));
      if (fall_time > done_time && capture_dr_time > fall_time)
        check(status === {STATUS_BITS{1'b0}}, $sformatf("%0s reads 0 until a new run has finished", name),
              $sformatf("captured %0.3f ns after rst_n fell: done %b, fail %b", capture_dr_time - fall_time,
                        status[0], status[STATUS_BITS-1:1]));
    end
  endtask

  task reset_after_done(input real delay, input integer capture_edge, input [MACROS-1:0] expected);
    reg [MAX_SCAN-1:0] shifted;
    integer            k;
    real               first_time;
    string             name;
    begin
      name = $sformatf("rst_n %0.1f ns after T1, capture at T1 + %0d:", delay, capture_edge);
      if (bist_done === 1'b1) begin
        check(1'b0, $sformatf("%0s run under way at the start", name), "bist_done already high");
      end else begin
        @(posedge bist_done);
        fork
          begin
            @(posedge tck);
            #(delay);
            rst_n = 1'b0;
            repeat (RESET_CYCLES) @(posedge clk);
            #(DRIVE_DELAY);
            rst_n = 1'b1;
          end
          begin
            // The TAP idles in Run-Test/Idle with tms low through T1
            @(posedge tck);
            first_time = $realtime;
            for (k = 0; k < capture_edge - 3; k = k + 1)
              tap_clock(1'b0, 1'b0, shifted[0]);
            tap_dr(STATUS_BITS, {MAX_SCAN{1'b0}}, shifted);
          end
        join
        check(capture_dr_time - first_time > (capture_edge - 0.5) * TCK_PERIOD &&
              capture_dr_time - first_time < (capture_edge + 0.5) * TCK_PERIOD, $sformatf("%0s capture edge", name),
              $sformatf("captured %0.3f ns after T1", capture_dr_time - first_time));
        $display("MBIST INFO %0s captured done=%b fail=%b", name, shifted[0], shifted[STATUS_BITS-1:1]);
        check_capture(shifted[STATUS_BITS-1:0], expected, name);
        tap_dr(STATUS_BITS, {MAX_SCAN{1'b0}}, shifted);
        check_capture(shifted[STATUS_BITS-1:0], expected, $sformatf("%0s next capture", name));
      end
    end
  endtask

  task test_done_reset;
    reg [3:0]          ir_captured;
    reg [MAX_SCAN-1:0] shifted;
    reg [MACROS-1:0]   expected;
    integer            polls;
    integer            delay_index;
    integer            capture_edge;
    real               delays [0:1];
    begin
      delays[0] = 1.0;
      delays[1] = 25.0;
      expected  = {{(MACROS-1){1'b0}}, 1'b1} << DONE_MACRO;
      core_reset;
      stuck_value = 1'b1;
      stick(DONE_MACRO);
      runs = runs + 1;
      mbist_start;
      tap_ir(IR_MBIST_STATUS, ir_captured);

      for (delay_index = 0; delay_index < 2; delay_index = delay_index + 1)
        for (capture_edge = 3; capture_edge <= 6; capture_edge = capture_edge + 1)
          reset_after_done(delays[delay_index], capture_edge, expected);

      // The last run finishes undisturbed
      polls      = 0;
      shifted[0] = 1'b0;
      while (shifted[0] !== 1'b1 && polls < POLL_LIMIT) begin
        tap_dr(STATUS_BITS, {MAX_SCAN{1'b0}}, shifted);
        check_capture(shifted[STATUS_BITS-1:0], expected, "poll after the last reset");
        polls = polls + 1;
      end
      running  = 1'b0;
      watching = 1'b0;
      check(shifted[0] === 1'b1 && shifted[STATUS_BITS-1:1] === expected, "run after the last reset",
            $sformatf("done %b, fail %b after %0d polls", shifted[0], shifted[STATUS_BITS-1:1], polls));
      mbist_stop;
      unstick(DONE_MACRO);
    end
  endtask

  // ==========================================================================
  // Core reset edges
  // ==========================================================================
  // The synchronized core reset is the synchronous reset of every clk and
  // cfg_clk register, so it may change only on a rising clk edge, whatever
  // the point of the cycle at which rst_n changes. It is probed inside the
  // RTL, whose names the netlists do not keep.
`ifdef RTL_SIM
  localparam integer PHASES      = 8;
  localparam integer HOLD_CYCLES = 8;

  real    clk_rise_time = 0.0;
  reg     watch_reset   = 1'b0;
  integer core_fall     = -1;
  integer core_rise     = -1;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(dut.core_rst_n) begin
    if (watch_reset) begin
      check($realtime == clk_rise_time, $sformatf("core reset changes on a clk edge (%b)", dut.core_rst_n),
            $sformatf("changed to %b at %0.3f ns, %0.3f ns after the last rising clk edge", dut.core_rst_n,
                      $realtime, $realtime - clk_rise_time));
      if (dut.core_rst_n === 1'b0)
        core_fall = cycle;
      else
        core_rise = cycle;
    end
  end

  task test_reset_edges;
    integer phase;
    integer fall_cycle;
    integer rise_cycle;
    real    fall_point;
    real    rise_point;
    begin
      core_reset;
      repeat (4) @(posedge clk);
      watch_reset = 1'b1;
      for (phase = 0; phase < PHASES; phase = phase + 1) begin
        fall_point = (phase + 0.5) / PHASES;
        rise_point = (PHASES - phase - 0.5) / PHASES;
        core_fall  = -1;
        core_rise  = -1;

        @(posedge clk);
        #(fall_point * CLK_PERIOD);
        rst_n      = 1'b0;
        fall_cycle = cycle;
        repeat (HOLD_CYCLES) @(posedge clk);
        #(rise_point * CLK_PERIOD);
        rst_n      = 1'b1;
        rise_cycle = cycle;
        repeat (4) @(posedge clk);
        #(DRIVE_DELAY);

        $display("MBIST INFO rst_n fell at %0.3f and rose at %0.3f of a cycle, core reset fell %0d and rose %0d edges later",
                 fall_point, rise_point, core_fall - fall_cycle, core_rise - rise_cycle);
        check(core_fall > fall_cycle && core_fall <= fall_cycle + HOLD_CYCLES - 2,
              $sformatf("core reset asserted on a clk edge after rst_n fell at %0.3f", fall_point),
              $sformatf("fell %0d edges after rst_n", core_fall - fall_cycle));
        check(core_rise == rise_cycle + 2, $sformatf("core reset released on the second edge after rst_n rose at %0.3f", rise_point),
              $sformatf("rose %0d edges after rst_n", core_rise - rise_cycle));
      end
      watch_reset = 1'b0;
    end
  endtask
`endif

  // ==========================================================================
  // Tests
  // ==========================================================================
  // kinds: clean run, one macro of each kind stuck with a core reset before
  // each next run, clean run, frame. map: six runs with macro i + 1 coded
  // in binary over the faulted sets, which names the macro of every bit.
  // done_reset: rst_n just after done, eight times. reset_edges: rst_n at
  // eight points of a core cycle, on the RTL.
  integer kinds [0:3];
  integer kind;
  integer index;
  integer bit_index;
  integer code;
  reg     miss = 1'b0;
  reg [MACROS-1:0] expected;
  reg [5:0]        codes [0:MACROS-1];

  initial begin
    kinds[0] = 11;
    kinds[1] = 34;
    kinds[2] = 37;
    kinds[3] = 36;
    void'($value$plusargs("test=%s", test));
    miss = $test$plusargs("miss");
    $display("MBIST START awb_top %0s", test);

    reset_both;
    tap_goto_idle;

    if (test == "kinds") begin
      mbist_run({MACROS{1'b0}}, "clean");
      $display("MBIST MEASURE run_tck %0d", run_tck);
      $display("MBIST MEASURE run_core %0d", run_core);
      mbist_stop;
      for (kind = 0; kind < 4; kind = kind + 1) begin
        core_reset;
        stuck_value = kind[0];
        stick(kinds[kind]);
        expected = {{(MACROS-1){1'b0}}, 1'b1} << kinds[kind];
        if (miss && kind == 0) begin
          $display("MBIST INFO expecting no fail bit for this run");
          expected = {MACROS{1'b0}};
        end
        mbist_run(expected, macro_name(kinds[kind]));
        mbist_stop;
        unstick(kinds[kind]);
      end
      core_reset;
      mbist_run({MACROS{1'b0}}, "clean after reset");
      mbist_stop;
      frame_after_mbist;
    end else if (test == "map") begin
      for (index = 0; index < MACROS; index = index + 1)
        codes[index] = 6'd0;
      for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin
        core_reset;
        expected = {MACROS{1'b0}};
        for (index = 0; index < MACROS; index = index + 1) begin
          if (((index + 1) >> bit_index) & 1) begin
            stick(index);
            expected[index] = 1'b1;
          end
        end
        mbist_run(expected, $sformatf("code bit %0d", bit_index));
        for (index = 0; index < MACROS; index = index + 1)
          codes[index][bit_index] = status_fail[index];
        mbist_stop;
        for (index = 0; index < MACROS; index = index + 1)
          unstick(index);
      end
      for (index = 0; index < MACROS; index = index + 1) begin
        code = codes[index];
        if (code >= 1 && code <= MACROS)
          $display("MBIST MAP %0d %0d %s", index, index + 1, macro_name(code - 1));
        else
          $display("MBIST MAP %0d %0d none", index, index + 1);
        check(code == index + 1, $sformatf("fail[%0d] names its macro", index),
              $sformatf("code %0d", code));
      end
    end else if (test == "done_reset") begin
      test_done_reset;
    end else if (test == "reset_edges") begin
`ifdef RTL_SIM
      test_reset_edges;
`else
      check(1'b0, "reset_edges", "the core reset is probed on the RTL only");
`endif
    end else begin
      $display("MBIST FAIL unknown test %0s", test);
      errors = errors + 1;
    end

    errors = errors + tap_errors;
    $display("MBIST INFO tck rises in %0d of %0d phase bins of clk", phase_bins_covered(0), PHASE_BINS);
    $display("MBIST INFO %0d checks over %0d tck and %0d core cycles", checks, tck_count, cycle);
    $display("MBIST END awb_top %0s errors=%0d", test, errors);
    $finish;
  end

endmodule
