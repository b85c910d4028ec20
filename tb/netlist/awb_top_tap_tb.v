// ============================================================================
// awb_top_tap_tb.v : top netlist, TAP resets, instructions and registers
// ============================================================================

`timescale 1ns/100fs

module awb_top_tap_tb;

  `include "awb_top_harness.vh"
  `include "tap_tasks.vh"

  // ==========================================================================
  // Expected values
  // ==========================================================================
  localparam [3:0]  IR_CAPTURE      = 4'b0001;
  localparam [3:0]  IR_IDCODE       = 4'b0010;
  localparam [3:0]  IR_MBIST_RUN    = 4'b1000;
  localparam [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam [3:0]  IR_BYPASS       = 4'b1111;

  reg [31:0] idcode_expected = 32'h1A7B_0001;
  integer    errors          = 0;
  integer    checks          = 0;

  task check(input condition, input string name, input string detail);
    begin
      checks = checks + 1;
      if (condition) begin
        $display("TAP PASS %0s", name);
      end else begin
        errors = errors + 1;
        $display("TAP FAIL %0s: %0s", name, detail);
      end
    end
  endtask

  function integer expected_length(input [3:0] code);
    begin
      case (code)
        IR_IDCODE:       expected_length = 32;
        IR_MBIST_STATUS: expected_length = 39;
        default:         expected_length = 1;
      endcase
    end
  endfunction

  function [63:0] expected_capture(input [3:0] code);
    begin
      expected_capture = (code == IR_IDCODE) ? {32'd0, idcode_expected} : 64'd0;
    end
  endfunction

  // ==========================================================================
  // IDCODE after a reset
  // ==========================================================================
  // From Test-Logic-Reset the IR must hold IDCODE without any IR scan.
  reg [31:0] idcode_read;

  task check_idcode_selected(input string name);
    reg [MAX_SCAN-1:0] shifted;
    begin
      if (tap_state != TLR)
        $display("TAP FAIL bench not in Test-Logic-Reset before %0s", name);
      tap_dr(32, {MAX_SCAN{1'b0}}, shifted);
      idcode_read = shifted[31:0];
      check(idcode_read === idcode_expected, name,
            $sformatf("read 0x%h, expected 0x%h", idcode_read, idcode_expected));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  reg [MAX_SCAN-1:0] capture;
  reg [MAX_SCAN-1:0] shifted;
  reg [3:0]          ir_captured;
  reg                sampled;
  integer            length;
  integer            code;
  integer            k;

  initial begin
    if ($value$plusargs("idcode=%h", idcode_expected))
      $display("TAP INFO expected IDCODE taken from the command line: 0x%h", idcode_expected);
    $display("TAP START awb_top");

    // Both resets from power-up
    reset_both;
    $display("TAP INFO resets released at %0.3f ns", $realtime);

    // IDCODE straight after trst_n
    check_idcode_selected("idcode after both resets");
    $display("TAP MEASURE idcode %h", idcode_read);

    // IR length and capture value
    tap_measure(1'b1, length, capture);
    $display("TAP MEASURE ir_length %0d", length);
    $display("TAP MEASURE ir_capture %b", capture[3:0]);
    check(length == 4, "ir length", $sformatf("measured %0d", length));
    check(capture[3:0] === IR_CAPTURE, "ir capture", $sformatf("captured %b", capture[3:0]));

    // Every opcode
    for (code = 0; code < 16; code = code + 1) begin
      tap_ir(code[3:0], ir_captured);
      check(ir_captured === IR_CAPTURE, $sformatf("ir capture loading %b", code[3:0]),
            $sformatf("captured %b", ir_captured));
      tap_measure(1'b0, length, capture);
      $display("TAP MEASURE dr %b %0d %h", code[3:0], length, capture[63:0]);
      check(length == expected_length(code[3:0]), $sformatf("dr length of %b", code[3:0]),
            $sformatf("measured %0d, expected %0d", length, expected_length(code[3:0])));
      check(capture[63:0] === expected_capture(code[3:0]), $sformatf("dr capture of %b", code[3:0]),
            $sformatf("captured 0x%h", capture[63:0]));
    end

    // BYPASS as a one-bit path
    tap_ir(IR_BYPASS, ir_captured);
    tap_dr(MARKER_BITS + 1, {{(MAX_SCAN-MARKER_BITS){1'b0}}, MARKER}, shifted);
    check(shifted[0] === 1'b0 && shifted[MARKER_BITS:1] === MARKER, "bypass one-bit path",
          $sformatf("tdo 0x%h", shifted[MARKER_BITS:0]));

    // Five tms high from Shift-DR
    tap_ir(IR_BYPASS, ir_captured);
    tap_goto_idle;
    tap_clock(1'b1, 1'b0, sampled);
    tap_clock(1'b0, 1'b0, sampled);
    for (k = 0; k < 7; k = k + 1)
      tap_clock(1'b0, k[0], sampled);
    tap_reset_tms;
    check_idcode_selected("idcode after tms reset from Shift-DR");

    // Five tms high from Pause-IR
    tap_ir(IR_MBIST_STATUS, ir_captured);
    tap_goto_idle;
    tap_clock(1'b1, 1'b0, sampled);
    tap_clock(1'b1, 1'b0, sampled);
    tap_clock(1'b0, 1'b0, sampled);
    tap_clock(1'b0, 1'b0, sampled);
    tap_clock(1'b0, 1'b1, sampled);
    tap_clock(1'b1, 1'b1, sampled);
    tap_clock(1'b0, 1'b0, sampled);
    tap_reset_tms;
    check_idcode_selected("idcode after tms reset from Pause-IR");

    // trst_n in the middle of a DR shift
    tap_ir(IR_BYPASS, ir_captured);
    tap_goto_idle;
    tap_clock(1'b1, 1'b0, sampled);
    tap_clock(1'b0, 1'b0, sampled);
    for (k = 0; k < 5; k = k + 1)
      tap_clock(1'b0, 1'b1, sampled);
    @(negedge tck);
    #(TAP_DRIVE);
    tms    = 1'b1;
    trst_n = 1'b0;
    #(TAP_DRIVE);
    check(tdo === 1'b0, "tdo low while trst_n is low", $sformatf("tdo %b", tdo));
    @(negedge tck);
    @(negedge tck);
    #(TAP_DRIVE);
    trst_n    = 1'b1;
    tap_state = TLR;
    check_idcode_selected("idcode after trst_n in Shift-DR");

    // Verdict
    errors = errors + tap_errors;
    $display("TAP INFO tck rises in %0d of %0d phase bins of clk", phase_bins_covered(0), PHASE_BINS);
    $display("TAP INFO %0d checks over %0d tck and %0d core cycles", checks, tck_count, cycle);
    $display("TAP END awb_top errors=%0d", errors);
    $finish;
  end

endmodule
