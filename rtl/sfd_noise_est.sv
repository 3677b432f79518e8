// Noise estimate and block threshold

module sfd_noise_est (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_enable,

    input  logic [7:0]       carrier_enable,
    input  logic [7:0]       threshold,

    input  logic             start_block,
    input  logic [7:0]       start_choice,

    input  logic             result_early,
    input  logic             result_ahead,
    input  logic [7:0]       result_select,
    input  logic [31:0]      result_noise_sample,
    input  logic             decision_estimate_load,
    input  logic             decision_estimate_update,

    output logic [7:0][31:0] noise,
    output logic [7:0]       estimate_valid,
    output logic [35:0]      job_threshold,
    output logic             job_estimate_valid
);

    // Take the deciding carrier two cycles before the decision
    logic       select_clock;
    logic [7:0] decision_select;

    sfd_clock_gate select_clock_gate (
        .clk         (clk),
        .enable      (result_early | reset),
        .test_enable (scan_enable),
        .gated_clock (select_clock)
    );

    always_ff @(posedge select_clock) begin
        if (reset) begin
            decision_select <= 8'd0;
        end else begin
            decision_select <= result_select;
        end
    end

    // Move the estimate a sixteenth of the way to the sample, in the cycle before the decision
    // noise + ((sample - noise) >>> 4) equals (15 noise + sample) >> 4, which needs one adder instead of two.
    // The estimate that stands in the decision cycle is the one of the cycle before, or 0 when the carrier
    // is cleared in that cycle, because no other decision can fall between them.
    logic        update_clock;
    logic        standing_cleared;
    logic [31:0] standing_noise;
    logic [35:0] weighted_sum;
    logic [31:0] updated_noise;

    always_comb begin
        standing_noise = 32'd0;
        for (int c = 0; c < 8; c++) begin
            if (decision_select[c]) begin
                standing_noise = standing_noise | noise[c];
            end
        end
    end

    assign standing_cleared = reset || !(|(decision_select & carrier_enable));
    assign weighted_sum = {standing_noise, 4'd0} - 36'(standing_noise) + 36'(result_noise_sample);

    sfd_clock_gate update_clock_gate (
        .clk         (clk),
        .enable      (result_ahead),
        .test_enable (scan_enable),
        .gated_clock (update_clock)
    );

    always_ff @(posedge update_clock) begin
        if (standing_cleared) begin
            updated_noise <= {4'd0, result_noise_sample[31:4]};
        end else begin
            updated_noise <= weighted_sum[35:4];
        end
    end

    for (genvar c = 0; c < 8; c++) begin : carrier
        logic        decided;
        logic        clear;
        logic        noise_clock;
        logic [31:0] estimate;

        assign decided = decision_select[c];
        assign clear = reset || !carrier_enable[c];

        sfd_clock_gate noise_clock_gate (
            .clk         (clk),
            .enable      (clear || ((decision_estimate_load || decision_estimate_update) && decided)),
            .test_enable (scan_enable),
            .gated_clock (noise_clock)
        );

        always_ff @(posedge noise_clock) begin
            if (clear) begin
                estimate <= 32'd0;
            end else if (decision_estimate_load) begin
                estimate <= result_noise_sample;
            end else begin
                estimate <= updated_noise;
            end
        end

        assign noise[c] = estimate;

        always_ff @(posedge clk) begin
            if (clear) begin
                estimate_valid[c] <= 1'b0;
            end else if (decision_estimate_load && decided) begin
                estimate_valid[c] <= 1'b1;
            end
        end
    end

    // Sample the estimate and THRESHOLD that stand in the start cycle
    // The choice names the carrier of the block that starts and is used only with start_block.
    logic        start_clock;
    logic [31:0] start_noise;
    logic [7:0]  start_factor;
    logic [31:0] selected_noise;
    logic        selected_valid;

    always_comb begin
        selected_noise = 32'd0;
        selected_valid = 1'b0;
        for (int c = 0; c < 8; c++) begin
            if (start_choice[c]) begin
                selected_noise = selected_noise | noise[c];
                selected_valid = selected_valid | estimate_valid[c];
            end
        end
    end

    sfd_clock_gate start_clock_gate (
        .clk         (clk),
        .enable      (start_block),
        .test_enable (scan_enable),
        .gated_clock (start_clock)
    );

    always_ff @(posedge start_clock) begin
        start_noise <= selected_noise;
        start_factor <= threshold;
        job_estimate_valid <= selected_valid;
    end

    // Multiply two bits a cycle, radix-4 Booth digits from the top
    // The threshold is complete after five steps, in cycle a+6, which is before the block's first word reaches the
    // power detector (a+8 at the earliest). The first step starts from 0, so the product needs no clear at the start.
    logic [2:0]  product_step;
    logic        product_clock;
    logic [2:0]  digit_bits;
    logic [41:0] multiple;
    logic        negative;
    logic [41:0] product_base;
    logic [41:0] product;

    always_ff @(posedge clk) begin
        if (reset) begin
            product_step <= 3'd0;
        end else if (start_block) begin
            product_step <= 3'd5;
        end else if (product_step != 3'd0) begin
            product_step <= product_step - 3'd1;
        end
    end

    always_comb begin
        logic [10:0] factor_bits;
        factor_bits = {2'b00, start_factor, 1'b0};
        digit_bits = 3'd0;
        for (int step = 1; step <= 5; step++) begin
            if (product_step == 3'(step)) begin
                digit_bits = factor_bits[2 * (step - 1) +: 3];
            end
        end
    end

    // Add a negative digit as the inverted multiple with a carry in, so one adder forms the step
    always_comb begin
        multiple = 42'd0;
        negative = 1'b0;
        case (digit_bits)
            3'b001, 3'b010: begin
                multiple = 42'(start_noise);
            end
            3'b011: begin
                multiple = 42'({start_noise, 1'b0});
            end
            3'b100: begin
                multiple = ~42'({start_noise, 1'b0});
                negative = 1'b1;
            end
            3'b101, 3'b110: begin
                multiple = ~42'(start_noise);
                negative = 1'b1;
            end
            default: begin
                multiple = 42'd0;
            end
        endcase
    end

    sfd_clock_gate product_clock_gate (
        .clk         (clk),
        .enable      (product_step != 3'd0),
        .test_enable (scan_enable),
        .gated_clock (product_clock)
    );

    assign product_base = (product_step == 3'd5) ? 42'd0 : {product[39:0], 2'b00};

    always_ff @(posedge product_clock) begin
        product <= product_base + multiple + 42'(negative);
    end

    assign job_threshold = product[39:4];

endmodule
