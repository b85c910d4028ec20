// ============================================================================
// tap_tasks.vh : IEEE 1149.1 master and state tracking
// ============================================================================

localparam [3:0] TLR        = 4'd0;
localparam [3:0] RTI        = 4'd1;
localparam [3:0] SELECT_DR  = 4'd2;
localparam [3:0] CAPTURE_DR = 4'd3;
localparam [3:0] SHIFT_DR   = 4'd4;
localparam [3:0] EXIT1_DR   = 4'd5;
localparam [3:0] PAUSE_DR   = 4'd6;
localparam [3:0] EXIT2_DR   = 4'd7;
localparam [3:0] UPDATE_DR  = 4'd8;
localparam [3:0] SELECT_IR  = 4'd9;
localparam [3:0] CAPTURE_IR = 4'd10;
localparam [3:0] SHIFT_IR   = 4'd11;
localparam [3:0] EXIT1_IR   = 4'd12;
localparam [3:0] PAUSE_IR   = 4'd13;
localparam [3:0] EXIT2_IR   = 4'd14;
localparam [3:0] UPDATE_IR  = 4'd15;

localparam integer MAX_SCAN = 72;

reg  [3:0] tap_state      = TLR;
integer    tap_errors     = 0;
integer    update_dr_tck  = 0;
integer    update_dr_core = 0;
integer    capture_dr_tck = 0;
real       capture_dr_time = 0.0;

function [3:0] tap_next(input [3:0] state, input mode);
  begin
    case (state)
      TLR:        tap_next = mode ? TLR       : RTI;
      RTI:        tap_next = mode ? SELECT_DR : RTI;
      SELECT_DR:  tap_next = mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: tap_next = mode ? EXIT1_DR  : SHIFT_DR;
      SHIFT_DR:   tap_next = mode ? EXIT1_DR  : SHIFT_DR;
      EXIT1_DR:   tap_next = mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   tap_next = mode ? EXIT2_DR  : PAUSE_DR;
      EXIT2_DR:   tap_next = mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  tap_next = mode ? SELECT_DR : RTI;
      SELECT_IR:  tap_next = mode ? TLR       : CAPTURE_IR;
      CAPTURE_IR: tap_next = mode ? EXIT1_IR  : SHIFT_IR;
      SHIFT_IR:   tap_next = mode ? EXIT1_IR  : SHIFT_IR;
      EXIT1_IR:   tap_next = mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   tap_next = mode ? EXIT2_IR  : PAUSE_IR;
      EXIT2_IR:   tap_next = mode ? UPDATE_IR : SHIFT_IR;
      default:    tap_next = mode ? SELECT_DR : RTI;
    endcase
  end
endfunction

// ==========================================================================
// One tck cycle
// ==========================================================================
// tms and tdi change shortly after the falling edge and tdo is sampled at
// the rising edge. tdo must be low in every state but the two shifts.
task tap_clock(input mode, input data, output sampled);
  begin
    @(negedge tck);
    #(TAP_DRIVE);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
    if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
      tap_errors = tap_errors + 1;
      $display("TAP FAIL tdo %b in state %0d at %0.3f ns", tdo, tap_state, $realtime);
    end
    if (tap_state == UPDATE_DR) begin
      update_dr_tck  = tck_count;
      update_dr_core = cycle;
    end
    if (tap_state == CAPTURE_DR) begin
      capture_dr_tck  = tck_count;
      capture_dr_time = $realtime;
    end
    tap_state = tap_next(tap_state, mode);
  end
endtask

// ==========================================================================
// Resets
// ==========================================================================
// trst_n is held low for one tck period with tck running and released
// with tms high.
task tap_reset_trst;
  begin
    @(negedge tck);
    #(TAP_DRIVE);
    tms    = 1'b1;
    trst_n = 1'b0;
    @(negedge tck);
    @(negedge tck);
    #(TAP_DRIVE);
    trst_n    = 1'b1;
    tap_state = TLR;
  end
endtask

// Power-up: both resets together for one tck period (20 ns), which covers
// the 4 core cycles of rst_n. rst_n is released a quarter period after a
// core edge. A core reset while the TAP is still unknown would sample an
// unknown MBIST request and leave the controllers unknown.
task reset_both;
  begin
    @(negedge tck);
    #(TAP_DRIVE);
    tms    = 1'b1;
    trst_n = 1'b0;
    rst_n  = 1'b0;
    @(negedge tck);
    @(negedge tck);
    #(TAP_DRIVE);
    trst_n    = 1'b1;
    tap_state = TLR;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  end
endtask

task tap_reset_tms;
  reg sampled;
  begin
    repeat (5) tap_clock(1'b1, 1'b0, sampled);
    if (tap_state != TLR) begin
      tap_errors = tap_errors + 1;
      $display("TAP FAIL bench state %0d after 5 tms high", tap_state);
    end
  end
endtask

task tap_goto_idle;
  reg sampled;
  begin
    if (tap_state != RTI) begin
      if (tap_state != TLR && tap_state != UPDATE_DR && tap_state != UPDATE_IR)
        repeat (5) tap_clock(1'b1, 1'b0, sampled);
      tap_clock(1'b0, 1'b0, sampled);
    end
  end
endtask

// ==========================================================================
// Scans
// ==========================================================================
// From Run-Test/Idle through the register, LSB first, back to idle.
// The last bit leaves Shift with tms high.
task tap_scan(input instruction, input integer bits, input [MAX_SCAN-1:0] data,
              output [MAX_SCAN-1:0] captured);
  integer k;
  reg     sampled;
  begin
    captured = {MAX_SCAN{1'b0}};
    tap_goto_idle;
    tap_clock(1'b1, 1'b0, sampled);
    if (instruction)
      tap_clock(1'b1, 1'b0, sampled);
    tap_clock(1'b0, 1'b0, sampled);
    tap_clock(1'b0, 1'b0, sampled);
    for (k = 0; k < bits; k = k + 1) begin
      tap_clock(k == bits - 1, data[k], sampled);
      captured[k] = sampled;
    end
    tap_clock(1'b1, 1'b0, sampled);
    tap_clock(1'b0, 1'b0, sampled);
  end
endtask

task tap_ir(input [3:0] code, output [3:0] captured);
  reg [MAX_SCAN-1:0] shifted;
  begin
    tap_scan(1'b1, 4, {{(MAX_SCAN-4){1'b0}}, code}, shifted);
    captured = shifted[3:0];
  end
endtask

task tap_dr(input integer bits, input [MAX_SCAN-1:0] data, output [MAX_SCAN-1:0] captured);
  begin
    tap_scan(1'b0, bits, data, captured);
  end
endtask

// ==========================================================================
// Register length
// ==========================================================================
// A marker is shifted in behind the captured bits. The length is the
// smallest delay at which the marker reappears at tdo, and the bits before
// it are the capture value. Registers up to 48 bits can be measured.
localparam integer        MARKER_BITS = 24;
localparam [MARKER_BITS-1:0] MARKER   = 24'hB5_E30F;

task tap_measure(input instruction, output integer length, output [MAX_SCAN-1:0] capture);
  reg [MAX_SCAN-1:0] shifted;
  reg                match;
  integer            delay;
  integer            k;
  begin
    tap_scan(instruction, MAX_SCAN, {{(MAX_SCAN-MARKER_BITS){1'b0}}, MARKER}, shifted);
    length  = -1;
    capture = {MAX_SCAN{1'b0}};
    for (delay = 1; delay <= MAX_SCAN - MARKER_BITS && length < 0; delay = delay + 1) begin
      match = 1'b1;
      for (k = 0; k < MARKER_BITS; k = k + 1)
        if (shifted[delay + k] !== MARKER[k])
          match = 1'b0;
      if (match)
        length = delay;
    end
    for (k = 0; k < MAX_SCAN; k = k + 1)
      if (k < length)
        capture[k] = shifted[k];
  end
endtask
