// ============================================================================
// awb_reset_sync.sv : core reset synchronizer
// ============================================================================

module awb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // Assertion and release both pass the two stages, so every register behind
  // sync_rst_n takes the reset on a clock edge, whole or not at all. Both
  // stages stay off the scan chains.
  always_ff @(posedge clk) begin
    first_stage  <= rst_n;
    second_stage <= first_stage;
  end

  assign sync_rst_n = second_stage;

endmodule
