// ============================================================================
// awb_mbist_sync.sv : MBIST request and status between tck and core
// ============================================================================

module awb_mbist_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tck,
  input  logic        tck_rst_n,

  input  logic        request,
  output logic        bist_start,
  input  logic [4:0]  unit_done,
  input  logic [37:0] unit_fail,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        running,

  output logic        status_done,
  output logic [37:0] status_fail
);

  // --------------------------------------------------------------------------
  // Request to the core
  // --------------------------------------------------------------------------
  awb_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (bist_start)
  );

  // --------------------------------------------------------------------------
  // Core status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= bist_start & (&unit_done);
      bist_fail <= bist_start & (&unit_done) & (|unit_fail);
    end
  end

  assign running = bist_start & ~bist_done;

  // --------------------------------------------------------------------------
  // Status to the TAP
  // --------------------------------------------------------------------------
  logic        done_synced;
  logic [1:0]  status_wait;
  logic [37:0] status_sample;

  awb_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk      (tck),
    .rst_n    (tck_rst_n),
    .data_in  (bist_done),
    .data_out (done_synced)
  );

  // The fail bits cross without a synchronizer. They are sampled on the first
  // tck edge that sees done, and taken three edges later only if done is seen
  // still high then, which proves that done was high after the sample. A core
  // reset clears done and the fail bits together, so a sample that it may
  // have cleared is dropped.
  always_ff @(posedge tck) begin
    if (!tck_rst_n || !done_synced) begin
      status_wait   <= '0;
      status_sample <= '0;
      status_done   <= 1'b0;
      status_fail   <= '0;
    end else if (!status_done) begin
      if (status_wait == 2'd0) begin
        status_sample <= unit_fail;
      end
      if (status_wait == 2'd3) begin
        status_done <= 1'b1;
        status_fail <= status_sample;
      end else begin
        status_wait <= status_wait + 2'd1;
      end
    end
  end

endmodule
