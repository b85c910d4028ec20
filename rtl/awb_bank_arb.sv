// ============================================================================
// awb_bank_arb.sv : merge and split of a pixel pair over the banks
// ============================================================================

module awb_bank_arb (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        freeze,
    input  logic        kill,

    input  logic [1:0]  pixel_en,
    input  logic [1:0]  zone0,
    input  logic [1:0]  zone1,
    input  logic        bank0,
    input  logic        bank1,
    input  logic [6:0]  addr0,
    input  logic [6:0]  addr1,
    input  logic [1:0]  lane0,
    input  logic [1:0]  lane1,

    output logic        advance,
    output logic        split_next,
    output logic        busy,

    output logic [7:0]  req_valid,
    output logic [55:0] req_addr,
    output logic [15:0] req_lane,
    output logic [7:0]  req_double
);

    // ------------------------------------------------------------------------
    // Cycle 2: pair flags
    // ------------------------------------------------------------------------
    logic       same_bank;
    logic       same_bin;
    logic       merge_in;
    logic       conflict_in;

    assign same_bank   = ({zone0, bank0} == {zone1, bank1});
    assign same_bin    = same_bank & (addr0 == addr1) & (lane0 == lane1);
    assign merge_in    = &pixel_en & same_bin;
    assign conflict_in = &pixel_en & same_bank & ~same_bin;

    // ------------------------------------------------------------------------
    // Pair register
    // ------------------------------------------------------------------------
    logic [1:0] pair_en;
    logic [2:0] pair_target0;
    logic [2:0] pair_target1;
    logic [6:0] pair_addr0;
    logic [6:0] pair_addr1;
    logic [1:0] pair_lane0;
    logic [1:0] pair_lane1;
    logic       pair_merge;
    logic       pair_conflict;
    logic       second_half;
    logic       split_first;

    assign split_first = pair_conflict & ~second_half;
    assign advance     = ~split_first & ~freeze;

    // tready is registered, so the stall of the next cycle is decided now
    assign split_next  = advance ? conflict_in : (freeze & split_first);

    always_ff @(posedge clk) begin
        if (!rst_n || kill) begin
            pair_en       <= 2'b00;
            pair_merge    <= 1'b0;
            pair_conflict <= 1'b0;
            second_half   <= 1'b0;
        end else if (advance) begin
            pair_en       <= pixel_en;
            pair_merge    <= merge_in;
            pair_conflict <= conflict_in;
            second_half   <= 1'b0;
        end else if (split_first && !freeze) begin
            second_half   <= 1'b1;
        end

        if (advance) begin
            pair_target0 <= {zone0, bank0};
            pair_target1 <= {zone1, bank1};
            pair_addr0   <= addr0;
            pair_addr1   <= addr1;
            pair_lane0   <= lane0;
            pair_lane1   <= lane1;
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 3: bank requests
    // ------------------------------------------------------------------------
    logic issue0;
    logic issue1;

    assign issue0 = pair_en[0] & ~(pair_conflict & second_half);
    assign issue1 = pair_en[1] & ~pair_merge & ~split_first;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            logic hit0;
            logic hit1;

            hit0 = issue0 & (pair_target0 == 3'(k));
            hit1 = issue1 & (pair_target1 == 3'(k));

            if (!rst_n || kill || freeze)
                req_valid[k] <= 1'b0;
            else
                req_valid[k] <= hit0 | hit1;

            req_addr[7 * k +: 7]  <= hit1 ? pair_addr1 : pair_addr0;
            req_lane[2 * k +: 2]  <= hit1 ? pair_lane1 : pair_lane0;
            req_double[k]         <= pair_merge;
        end
    end

    assign busy = |pair_en | |req_valid;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
`ifndef SYNTHESIS
    // Simulation only. Until the internal reset has been seen low at a clock
    // edge, the registers hold their power-up values, so the check starts at
    // that edge and is disabled while the reset stays low.
    logic checks_on;
    initial checks_on = 1'b0;
    always @(posedge clk)
        if (!rst_n)
            checks_on <= 1'b1;

    // Two requests to one bank in a cycle would lose a count.
    one_per_bank : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
        !(issue0 && issue1 && pair_target0 == pair_target1));
`endif

endmodule
