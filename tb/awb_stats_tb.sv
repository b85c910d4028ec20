// ============================================================================
// awb_stats_tb.sv : statistics partition testbench
// ============================================================================

`timescale 1ns/1ps

module awb_stats_tb;

  // ==========================================================================
  // Limits
  // ==========================================================================
  localparam int RECORDS        = 16384;
  localparam int SEGMENTS       = 32;
  localparam int WORDS          = 512;
  localparam int READ_LATENCY   = 3;
  localparam int DONE_LATENCY   = 13;
  localparam int CLEAR_CYCLES   = 128;
  localparam int RELEASE_CYCLES = 2;
  localparam int MIN_RESET      = 2;           // internal reset edges from the shortest rst_n
  localparam int BIST_CYCLES    = 8000;
  localparam int DONE_TIMEOUT   = 4000;
  localparam int WATCHDOG       = 400000;

  typedef enum int {COUNTED, SKIPPED, LOOSE, PARTIAL} kind_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic          clk           = 1'b0;
  logic          rst_n         = 1'b0;
  logic          test_mode     = 1'b0;
  logic          scan_en       = 1'b0;
  logic [7:0]    scan_in       = '0;
  wire  [7:0]    scan_out;
  logic [71:0]   pix_tdata     = '0;
  logic          pix_tvalid    = 1'b0;
  wire           pix_tready;
  logic          pix_tuser     = 1'b0;
  logic          pix_tlast     = 1'b0;
  logic [11:0]   cfg_last_line = '0;
  logic [11:0]   cfg_x_split   = '0;
  logic [11:0]   cfg_y_split   = '0;
  logic [11:0]   cfg_dark      = '0;
  logic [11:0]   cfg_clip      = '0;
  logic [12:0]   cfg_u_offset  = '0;
  logic [12:0]   cfg_v_offset  = '0;
  wire           hist_done;
  logic          hist_rd_en    = 1'b0;
  logic [1:0]    hist_rd_zone  = '0;
  logic [6:0]    hist_rd_addr  = '0;
  wire           hist_rd_valid;
  wire  [127:0]  hist_rd_data;
  logic          hist_release  = 1'b0;
  wire  [15:0]   stat_frames;
  wire  [15:0]   stat_skipped;
  wire  [15:0]   stat_errors;
  wire  [12:0]   stat_u_offset;
  wire  [12:0]   stat_v_offset;
  logic          bist_start    = 1'b0;
  wire           bist_done;
  wire  [7:0]    bist_fail;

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
  real period_ns = 0.8888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================
  // Record: tdata [71:0], tlast [72], tuser [73], frame end [74], idle
  // cycles before the beat [79:76], extra copies [95:80].
  // Segment: first record [15:0], records [31:16], split pairs [47:32],
  // last line [59:48], x split [71:60], y split [83:72], dark [95:84],
  // clip [107:96], u offset [120:108], v offset [133:121], word of the last
  // update [142:134].
  logic [95:0]   records  [RECORDS];
  logic [143:0]  segments [SEGMENTS];
  logic [127:0]  expected [SEGMENTS * WORDS];

  string test = "workload";

  task automatic load_cases(string name);
    string path;

    foreach (records[i]) records[i] = '0;
    foreach (segments[i]) segments[i] = '0;
    foreach (expected[i]) expected[i] = '0;

    path = {"tests/cases/stats/", name};
    $readmemh({path, "_beats.hex"}, records);
    $readmemh({path, "_segments.hex"}, segments);
    $readmemh({path, "_hist.hex"}, expected);
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // A private generator keeps the stimulus the same on every simulator and
  // on netlists, where $urandom is reseeded.
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int unsigned  cycle               = 0;
  int           errors              = 0;
  logic         ready_seen          = 1'b0;
  logic         checking            = 1'b0;
  int           bist_low            = 0;

  // stream
  logic         stream_busy         = 1'b0;
  int           stream_segment      = 0;
  kind_t        stream_kind         = LOOSE;
  logic         stream_scramble     = 1'b0;
  int           stream_record       = 0;
  int           stream_last         = 0;
  int           stream_copies       = 0;
  int           stream_gap          = 0;
  int           stream_beats        = 0;
  logic         stream_started      = 1'b0;
  logic         random_gaps         = 1'b0;
  int unsigned  stream_start_cycle  = 0;

  // frame ownership
  logic         end_pending         = 1'b0;
  int unsigned  end_cycle           = 0;
  int           end_segment         = 0;
  logic         done_seen           = 1'b0;
  logic         release_pending     = 1'b0;
  int unsigned  release_cycle       = 0;
  int           done_latency_max    = 0;
  int           expected_frames     = 0;
  int           expected_skipped    = 0;
  int           expected_errors     = 0;

  // early restart
  logic         restart_expected    = 1'b0;
  logic         restart_active      = 1'b0;
  int           restart_low         = 0;
  int           restart_cycles      = 0;
  int           restart_onset       = 0;

  // stalls and rate
  logic         check_stalls        = 1'b0;
  logic         stall_active        = 1'b0;
  int           stall_count         = 0;
  int           stall_segment       = 0;
  longint       rate_pixels         = 0;
  longint       rate_cycles         = 0;

  // reads in flight
  logic         read_valid  [8];
  logic [127:0] read_expect [8];
  int           read_index  [8];

  // ==========================================================================
  // Checks
  // ==========================================================================
  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %s cycle %0d: %s", test, cycle, text);
  endfunction

  function automatic int segment_field(int segment, int low, int width);
    logic [143:0] entry;

    entry = segments[segment] >> low;
    return int'(entry[31:0] & ((32'd1 << width) - 1));
  endfunction

  function automatic void check_counters(string where);
    if (stat_frames !== 16'(expected_frames))
      fail($sformatf("%s: stat_frames %0d, expected %0d", where, stat_frames, expected_frames));
    if (stat_skipped !== 16'(expected_skipped))
      fail($sformatf("%s: stat_skipped %0d, expected %0d", where, stat_skipped, expected_skipped));
    if (stat_errors !== 16'(expected_errors))
      fail($sformatf("%s: stat_errors %0d, expected %0d", where, stat_errors, expected_errors));
  endfunction

  // ==========================================================================
  // Configuration
  // ==========================================================================
  function automatic void drive_config(int segment);
    cfg_last_line = 12'(segment_field(segment, 48, 12));
    cfg_x_split   = 12'(segment_field(segment, 60, 12));
    cfg_y_split   = 12'(segment_field(segment, 72, 12));
    cfg_dark      = 12'(segment_field(segment, 84, 12));
    cfg_clip      = 12'(segment_field(segment, 96, 12));
    cfg_u_offset  = 13'(segment_field(segment, 108, 13));
    cfg_v_offset  = 13'(segment_field(segment, 121, 13));
  endfunction

  function automatic void scramble_config();
    cfg_last_line = 12'(random_word());
    cfg_x_split   = 12'(random_word());
    cfg_y_split   = 12'(random_word());
    cfg_dark      = 12'(random_word());
    cfg_clip      = 12'(random_word());
    cfg_u_offset  = 13'(random_word());
    cfg_v_offset  = 13'(random_word());
  endfunction

  // ==========================================================================
  // Pixel stream
  // ==========================================================================
  function automatic void load_record();
    logic [95:0] record;

    record        = records[stream_record];
    stream_copies = int'(record[95:80]) + 1;
    stream_gap    = int'(record[79:76]);
  endfunction

  function automatic void idle_stream();
    logic [95:0] junk;

    junk       = {random_word(), random_word(), random_word()};
    pix_tvalid = 1'b0;
    pix_tdata  = junk[71:0];
    pix_tuser  = junk[72];
    pix_tlast  = junk[73];
  endfunction

  function automatic void present();
    logic [95:0] record;

    if (!stream_busy || pix_tvalid)
      return;

    if (stream_gap > 0) begin
      stream_gap--;
      idle_stream();
      if (stream_scramble)
        scramble_config();
      return;
    end

    record     = records[stream_record];
    pix_tdata  = record[71:0];
    pix_tlast  = record[72];
    pix_tuser  = record[73];
    pix_tvalid = 1'b1;

    if (stream_scramble && record[73])
      drive_config(stream_segment);

    if (!stream_started) begin
      stream_started     = 1'b1;
      stream_start_cycle = cycle;
    end
  endfunction

  function automatic void accept_beat();
    logic [95:0] record;
    int unsigned accepted_cycle;

    accepted_cycle = cycle - 1;
    if (!stream_busy) begin
      fail("beat accepted with no stream");
      return;
    end
    record = records[stream_record];
    stream_beats++;

    // first beat of a counted frame
    if (record[73] && stream_kind == COUNTED) begin
      stall_active     = check_stalls;
      stall_count      = 0;
      stall_segment    = stream_segment;
      restart_active   = restart_expected;
      restart_expected = 1'b0;
      restart_low      = 0;
      restart_cycles   = 0;
      restart_onset    = 0;
    end

    // configured end of a counted frame
    if (record[74] && stream_kind == COUNTED && stream_copies == 1) begin
      end_pending = 1'b1;
      end_cycle   = accepted_cycle;
      end_segment = stream_segment;
      expected_frames++;
    end

    if (stream_scramble)
      scramble_config();

    stream_copies--;
    if (stream_copies == 0) begin
      stream_record++;
      if (stream_record > stream_last) begin
        stream_busy  = 1'b0;
        rate_pixels += 2 * stream_beats;
        rate_cycles += accepted_cycle - stream_start_cycle + 1;
        idle_stream();
        return;
      end
      load_record();
    end else begin
      stream_gap = int'(record[79:76]);
    end

    if (random_gaps && random_below(4) == 0)
      stream_gap += 1 + random_below(3);
    idle_stream();
  endfunction

  task automatic start_stream(int segment, kind_t kind, bit scramble = 1'b0);
    stream_segment  = segment;
    stream_kind     = kind;
    stream_scramble = scramble;
    stream_record   = segment_field(segment, 0, 16);
    stream_last     = stream_record + segment_field(segment, 16, 16) - 1;
    stream_beats    = 0;
    stream_started  = 1'b0;
    stream_busy     = 1'b1;
    if (kind == SKIPPED)
      expected_skipped++;
    if (!scramble)
      drive_config(segment);
    load_record();
    present();
  endtask

  // ==========================================================================
  // Cycle step
  // ==========================================================================
  // Inputs change and outputs are sampled on the falling edge, so the values
  // seen here are the ones the design saw or drove at the rising edge.
  function automatic void observe();
    int slot;
    int latency;

    // beat handshake at the last rising edge
    if (pix_tvalid && ready_seen && rst_n)
      accept_beat();
    if (!rst_n && pix_tready !== 1'b0)
      fail("pix_tready high during reset");
    ready_seen = pix_tready;

    if (!checking)
      return;

    if ($isunknown({pix_tready, hist_done, hist_rd_valid, bist_done}))
      fail("control output unknown after reset");

    // histogram reads
    slot = int'((cycle - READ_LATENCY) % 8);
    if (hist_rd_valid !== read_valid[slot])
      fail($sformatf("hist_rd_valid %b, expected %b", hist_rd_valid, read_valid[slot]));
    else if (read_valid[slot] && hist_rd_data !== read_expect[slot])
      fail($sformatf("zone %0d addr %0d read %h, expected %h", read_index[slot] / 128,
                     read_index[slot] % 128, hist_rd_data, read_expect[slot]));
    read_valid[slot] = 1'b0;

    // ownership
    if (hist_done && !done_seen) begin
      done_seen = 1'b1;
      if (!end_pending) begin
        fail("hist_done rose with no counted frame end");
      end else begin
        latency = int'(cycle - end_cycle);
        if (latency > done_latency_max)
          done_latency_max = latency;
        if (latency > DONE_LATENCY)
          fail($sformatf("hist_done %0d cycles after the last beat", latency));
        if (stat_frames !== 16'(expected_frames))
          fail($sformatf("stat_frames %0d at hist_done, expected %0d", stat_frames,
                         expected_frames));
      end
      end_pending = 1'b0;
      if (stall_active && stall_count != segment_field(stall_segment, 32, 16))
        fail($sformatf("segment %0d: %0d stall cycles, expected %0d", stall_segment,
                       stall_count, segment_field(stall_segment, 32, 16)));
      stall_active = 1'b0;
    end else if (!hist_done && done_seen) begin
      if (!release_pending)
        fail("hist_done fell with no hist_release");
      done_seen       = 1'b0;
      release_pending = 1'b0;
    end
    if (done_seen && release_pending && cycle - release_cycle >= RELEASE_CYCLES)
      fail("hist_done still high after hist_release");

    if (done_seen && !release_pending &&
        (stat_u_offset !== 13'(segment_field(end_segment, 108, 13)) ||
         stat_v_offset !== 13'(segment_field(end_segment, 121, 13))))
      fail($sformatf("stat offsets %h %h while hist_done is high", stat_u_offset, stat_v_offset));

    if (stall_active && !pix_tready)
      stall_count++;

    if (restart_active) begin
      restart_cycles++;
      if (!pix_tready) begin
        restart_low++;
      end else if (restart_low == 0 && restart_cycles <= 4) begin
        restart_onset = restart_cycles;
      end else begin
        restart_active = 1'b0;
        $display("RESULT pix_tready low for %0d cycles from cycle %0d after an early restart",
                 restart_low, restart_onset + 1);
        if (restart_low != CLEAR_CYCLES)
          fail($sformatf("pix_tready low for %0d cycles after an early restart", restart_low));
      end
    end

    bist_low = bist_start ? 0 : bist_low + 1;
    if (bist_low > 3 && bist_done !== 1'b0)
      fail("bist_done high with bist_start low");
  endfunction

  // The cycle work runs once in this process and the main thread follows it
  // through the event, so both act on the same falling edge in a fixed order.
  event stepped;

  always @(negedge clk) begin
    cycle++;
    if (cycle > WATCHDOG) begin
      $display("ERROR %s: watchdog at cycle %0d", test, cycle);
      $display("BENCH FAIL");
      $finish;
    end
    observe();
    read_valid[cycle % 8] = 1'b0;
    hist_rd_en   = 1'b0;
    hist_rd_zone = 2'(random_word());
    hist_rd_addr = 7'(random_word());
    hist_release = 1'b0;
    present();
    -> stepped;
  end

  task automatic step();
    @(stepped);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  task automatic wait_stream();
    while (stream_busy)
      step();
  endtask

  task automatic send(int segment, kind_t kind, bit scramble = 1'b0);
    start_stream(segment, kind, scramble);
    wait_stream();
  endtask

  task automatic wait_done();
    int waited;

    waited = 0;
    while (!done_seen && waited < DONE_TIMEOUT) begin
      step();
      waited++;
    end
    if (!done_seen)
      fail("hist_done never rose");
  endtask

  // ==========================================================================
  // Histogram reads
  // ==========================================================================
  task automatic issue_read(int zone, int address, logic [127:0] value);
    hist_rd_en             = 1'b1;
    hist_rd_zone           = 2'(zone);
    hist_rd_addr           = 7'(address);
    read_valid[cycle % 8]  = 1'b1;
    read_expect[cycle % 8] = value;
    read_index[cycle % 8]  = zone * 128 + address;
  endtask

  function automatic logic [127:0] expected_word(int segment, int index);
    return expected[segment * WORDS + index];
  endfunction

  task automatic read_words(int segment, int first, int last, bit descending, bit gaps,
                            bit cleared);
    int index;

    for (int i = first; i <= last; i++) begin
      index = descending ? first + last - i : i;
      if (gaps && random_below(4) == 0)
        idle(1 + random_below(2));
      issue_read(index / 128, index % 128, cleared ? 128'd0 : expected_word(segment, index));
      step();
    end
  endtask

  task automatic drain_reads();
    idle(READ_LATENCY + 1);
  endtask

  // A first beat is counted from the second cycle after the pulse, so the
  // task returns exactly then.
  task automatic release_histograms();
    hist_release    = 1'b1;
    release_pending = 1'b1;
    release_cycle   = cycle;
    idle(RELEASE_CYCLES);
  endtask

  // Reading starts at the word of the frame's last update, in the first cycle
  // of hist_done, so a drain that ends early shows as a missing count.
  task automatic finish_frame(int segment);
    int first;

    first = segment_field(segment, 134, 9);
    wait_done();
    read_words(segment, first, WORDS - 1, 1'b0, 1'b0, 1'b0);
    read_words(segment, 0, first - 1, 1'b0, 1'b0, 1'b0);
    drain_reads();
    release_histograms();
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================
  // The next segment's first beat is presented from the first cycle after
  // reset, so it must be taken in the first cycle that the bank clear allows.
  task automatic apply_reset(int length, int next_segment);
    int waited;

    rst_n            = 1'b0;
    bist_start       = 1'b0;
    stream_busy      = 1'b0;
    idle_stream();
    end_pending      = 1'b0;
    done_seen        = 1'b0;
    release_pending  = 1'b0;
    stall_active     = 1'b0;
    restart_expected = 1'b0;
    restart_active   = 1'b0;
    expected_frames  = 0;
    expected_skipped = 0;
    expected_errors  = 0;
    foreach (read_valid[i]) read_valid[i] = 1'b0;

    idle(length);
    rst_n = 1'b1;
    if (next_segment >= 0)
      start_stream(next_segment, COUNTED);

    waited = 0;
    do begin
      step();
      waited++;
    end while (!ready_seen && waited <= CLEAR_CYCLES);
    if (!checking)
      $display("RESULT pix_tready rose %0d cycles after reset", waited);
    checking = 1'b1;
    if (waited != CLEAR_CYCLES)
      fail($sformatf("pix_tready rose %0d cycles after reset", waited));
    check_counters("after reset");
    if (hist_done !== 1'b0 || bist_done !== 1'b0)
      fail("hist_done or bist_done high after reset");
  endtask

  // ==========================================================================
  // MBIST
  // ==========================================================================
  // A nonzero abort_after drops bist_start that many cycles into the run.
  task automatic run_mbist(logic [7:0] fail_expected, int abort_after);
    int waited;

    bist_start = 1'b1;
    idle(2);
    start_stream(0, LOOSE);

    waited = 0;
    while (bist_done !== 1'b1 && waited < BIST_CYCLES &&
           (abort_after == 0 || waited < abort_after)) begin
      if (pix_tready !== 1'b0)
        fail("pix_tready high during MBIST");
      step();
      waited++;
    end

    if (abort_after > 0) begin
      if (bist_done !== 1'b0)
        fail("bist_done high before the run could finish");
    end else if (bist_done !== 1'b1) begin
      fail("bist_done never rose");
    end else begin
      $display("RESULT MBIST done after %0d cycles, bist_fail %b", waited + 2, bist_fail);
      if (bist_fail !== fail_expected)
        fail($sformatf("bist_fail %b, expected %b", bist_fail, fail_expected));
      repeat (16) begin
        step();
        if (bist_done !== 1'b1 || bist_fail !== fail_expected || pix_tready !== 1'b0)
          fail("MBIST result not held while bist_start is high");
      end
    end

    bist_start  = 1'b0;
    stream_busy = 1'b0;
    idle_stream();
    idle(4);
    if (bist_done !== 1'b0)
      fail("bist_done still high after bist_start fell");
  endtask

  // ==========================================================================
  // Run programs
  // ==========================================================================
  // Command: operation [7:0], segment [15:8], a [31:16], b [47:32].
  localparam int OP_END            = 0;
  localparam int OP_SEND           = 1;
  localparam int OP_START          = 2;
  localparam int OP_WAIT_STREAM    = 3;
  localparam int OP_WAIT_DONE      = 4;
  localparam int OP_READ           = 5;
  localparam int OP_READ_RANDOM    = 6;
  localparam int OP_DRAIN          = 7;
  localparam int OP_RELEASE        = 8;
  localparam int OP_IDLE           = 9;
  localparam int OP_COUNTERS       = 10;
  localparam int OP_ERROR          = 11;
  localparam int OP_RESET          = 12;
  localparam int OP_BIST_START     = 13;
  localparam int OP_MBIST          = 14;
  localparam int OP_STOP_IF_FAULT  = 15;
  localparam int OP_SETTINGS       = 16;
  localparam int OP_FIGURE         = 17;
  localparam int OP_FINISH_FRAME   = 18;
  localparam int OP_LOOSE_RELEASE  = 19;

  logic [47:0]  program_words [256];
  logic [7:0]   fault_expected = '0;

  task automatic read_random(int segment);
    int order [WORDS];
    int other;
    int swap;

    foreach (order[i]) order[i] = i;
    for (int i = WORDS - 1; i > 0; i--) begin
      other        = random_below(i + 1);
      swap         = order[i];
      order[i]     = order[other];
      order[other] = swap;
    end
    foreach (order[i]) begin
      issue_read(order[i] / 128, order[i] % 128, expected_word(segment, order[i]));
      step();
    end
  endtask

  task automatic run_program();
    logic [47:0] command;
    int          operation;
    int          segment;
    int          a;
    int          b;
    int          last;

    for (int pc = 0; pc < 256; pc++) begin
      command   = program_words[pc];
      operation = int'(command[7:0]);
      segment   = int'(command[15:8]);
      a         = int'(command[31:16]);
      b         = int'(command[47:32]);
      case (operation)
        OP_END:
          return;
        OP_SEND, OP_START: begin
          start_stream(segment, kind_t'(a & 3), a[2]);
          if (operation == OP_SEND)
            wait_stream();
        end
        OP_WAIT_STREAM:
          wait_stream();
        OP_WAIT_DONE:
          wait_done();
        OP_READ: begin
          last = b & 511;
          if (b[15])
            last = a + random_below(last - a + 1);
          read_words(segment, a, last, b[12], b[13], b[14]);
        end
        OP_READ_RANDOM:
          read_random(segment);
        OP_DRAIN:
          drain_reads();
        OP_RELEASE:
          release_histograms();
        OP_IDLE:
          idle(a + (b > 0 ? random_below(b + 1) : 0));
        OP_COUNTERS: begin
          idle(8);
          check_counters($sformatf("command %0d", pc));
        end
        OP_ERROR: begin
          expected_errors++;
          restart_expected = 1'b1;
        end
        OP_LOOSE_RELEASE: begin
          hist_release = 1'b1;
          step();
        end
        OP_RESET: begin
          if (segment == 255)
            segment = -1;
          apply_reset(a == 0 ? MIN_RESET : a, segment);
        end
        OP_BIST_START:
          bist_start = 1'b1;
        OP_MBIST:
          run_mbist(fault_expected, a);
        OP_STOP_IF_FAULT:
          if (fault_expected != '0)
            return;
        OP_SETTINGS: begin
          check_stalls = a[0];
          random_gaps  = a[1];
        end
        OP_FIGURE:
          $display("FIGURE pixel_rate %.4f", real'(rate_pixels) / real'(rate_cycles));
        OP_FINISH_FRAME:
          finish_frame(segment);
        default:
          fail($sformatf("command %0d has unknown operation %0d", pc, operation));
      endcase
    end
    fail("program has no end");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int    seed;
    int    bank;
    string fault;

    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if ($value$plusargs("mem_fault=%s", fault)) begin
      if ($sscanf(fault, "u_bank%d", bank) == 1 && bank >= 0 && bank < 8)
        fault_expected[bank] = 1'b1;
      else
        fail($sformatf("mem_fault %s names no partition bank", fault));
    end

    load_cases(test);
    foreach (program_words[i]) program_words[i] = '0;
    $readmemh({"tests/cases/stats/", test, "_program.hex"}, program_words);
    foreach (read_valid[i]) read_valid[i] = 1'b0;

    idle_stream();
    idle(2);
    run_program();

    idle(4);
    $display("RESULT %s: %0d cycles, longest hist_done latency %0d, %0d errors", test, cycle,
             done_latency_max, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
