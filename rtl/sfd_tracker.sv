// Carrier tracker

module sfd_tracker (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_enable,

    input  logic [7:0]       carrier_enable,
    input  logic [7:0][23:0] superframe_length,
    input  logic [23:0]      decision_length,
    input  logic [2:0]       miss_limit,

    input  logic             result_ahead,
    input  logic [3:0]       result_best_lane,
    input  logic             result_valid,
    input  logic             result_hit,
    input  logic [7:0]       result_select,
    input  logic [23:0]      result_position,
    input  logic             result_tracking,
    input  logic             result_estimate_valid,
    input  logic             result_restarted,

    input  logic [7:0]       tracking_lost,

    output logic [7:0]       locked,
    output logic [7:0][2:0]  miss_count,
    output logic [7:0][23:0] expected_position,
    output logic [7:0]       miss_ends_lock,
    output logic [23:0]      detected_position,

    output logic             decision_lock,
    output logic             decision_track_hit,
    output logic             decision_track_miss,
    output logic             decision_estimate_load,
    output logic             decision_estimate_update,
    output logic             decision_credit_return,

    output logic             block_report_valid,
    output logic             block_report_lock_lost,
    output logic [23:0]      block_report_position,
    output logic [2:0]       block_report_miss_count
);

    logic [2:0]  effective_limit;
    logic        applies;
    logic        acquisition;
    logic [23:0] next_expected;
    logic        detected_clock;
    logic [7:0]  decision_select;
    logic [23:0] decided_expected;
    logic [2:0]  decided_misses;

    // A MISS_LIMIT of 0 acts as 1
    assign effective_limit = (miss_limit == 3'd0) ? 3'd1 : miss_limit;

    for (genvar c = 0; c < 8; c++) begin : limit_check
        assign miss_ends_lock[c] = 4'(miss_count[c]) + 4'd1 >= 4'(effective_limit);
    end

    // Select the deciding carrier's state
    always_comb begin
        decided_expected = 24'd0;
        decided_misses = 3'd0;
        for (int c = 0; c < 8; c++) begin
            if (decision_select[c]) begin
                decided_expected = decided_expected | expected_position[c];
                decided_misses = decided_misses | miss_count[c];
            end
        end
    end

    // Classify the block decision
    assign acquisition = !result_tracking;
    // A block whose carrier was disabled after its start is discarded, even when the carrier is enabled again.
    assign applies = result_valid && !result_restarted
                     && (|(decision_select & carrier_enable & (result_tracking ? locked : ~locked)));

    assign decision_lock = applies && acquisition && result_estimate_valid && result_hit;
    assign decision_track_hit = applies && result_tracking && result_hit;
    assign decision_track_miss = applies && result_tracking && !result_hit;
    assign decision_estimate_load = applies && acquisition && !result_estimate_valid;
    assign decision_estimate_update = applies && acquisition && result_estimate_valid && !result_hit;

    assign block_report_valid = decision_lock || decision_track_hit || decision_track_miss;
    assign decision_credit_return = result_valid && !block_report_valid;

    // Form the detected position and decode the carrier in the cycle before the decision
    // The best lane stands from the last power compare on, so only the hit is still unknown.
    sfd_clock_gate detected_clock_gate (
        .clk         (clk),
        .enable      (result_ahead | reset),
        .test_enable (scan_enable),
        .gated_clock (detected_clock)
    );

    always_ff @(posedge detected_clock) begin
        detected_position <= result_position + 24'(result_best_lane);
    end

    always_ff @(posedge detected_clock) begin
        if (reset) begin
            decision_select <= 8'd0;
        end else begin
            decision_select <= result_select;
        end
    end

    // Form the next expected position with the SF_LENGTH of the decision cycle, which the search controller selects
    assign next_expected = detected_position + decision_length;

    // Report fields: q on a hit, e before the update on a miss
    assign block_report_position = result_hit ? detected_position : decided_expected;
    assign block_report_lock_lost = decision_track_miss && (|(miss_ends_lock & decision_select));
    assign block_report_miss_count = result_hit ? 3'd0 : decided_misses + 3'd1;

    // Update each carrier
    for (genvar c = 0; c < 8; c++) begin : carrier
        logic        decided;
        logic        hit;
        logic        miss;
        logic        update_clock;
        logic [23:0] position;
        logic [2:0]  misses;

        assign decided = decision_select[c];
        assign hit = (decision_lock || decision_track_hit) && decided;
        assign miss = tracking_lost[c] || (decision_track_miss && decided);

        always_ff @(posedge clk) begin
            if (reset || !carrier_enable[c]) begin
                locked[c] <= 1'b0;
            end else if (hit) begin
                locked[c] <= 1'b1;
            end else if (miss && miss_ends_lock[c]) begin
                locked[c] <= 1'b0;
            end
        end

        sfd_clock_gate update_clock_gate (
            .clk         (clk),
            .enable      (reset || !carrier_enable[c] || hit || miss),
            .test_enable (scan_enable),
            .gated_clock (update_clock)
        );

        always_ff @(posedge update_clock) begin
            if (reset || !carrier_enable[c]) begin
                position <= 24'd0;
                misses <= 3'd0;
            end else if (hit) begin
                position <= next_expected;
                misses <= 3'd0;
            end else begin
                position <= position + superframe_length[c];
                misses <= misses + 3'd1;
            end
        end

        assign expected_position[c] = position;
        assign miss_count[c] = misses;
    end

endmodule
