// Correlator lane

module sfd_corr_lane (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_enable,
    input  logic [63:0] word,
    input  logic        word_valid,
    input  logic        word_first,
    input  logic [3:0]  reference,
    input  logic [3:0]  in_sosf,
    input  logic [3:0]  segment_end,
    input  logic        take,
    output logic [13:0] holding_re,
    output logic [13:0] holding_im,
    output logic        holding_full
);

    logic [3:0][7:0]    symbol_re;
    logic [3:0][7:0]    symbol_im;
    logic [3:0]         after_end;
    logic [3:0]         low_mask;
    logic [3:0]         high_mask;
    logic [3:0]         low_negations;
    logic [3:0]         high_negations;
    logic [3:0][10:0]   flip_re;
    logic [3:0][10:0]   flip_im;
    logic [3:0][10:0]   low_re_term;
    logic [3:0][10:0]   low_im_term;
    logic [3:0][10:0]   high_re_term;
    logic [3:0][10:0]   high_im_term;
    logic [10:0]        low_count;
    logic [10:0]        high_count;
    logic [10:0]        low_re_next;
    logic [10:0]        low_im_next;
    logic [10:0]        high_re_next;
    logic [10:0]        high_im_next;

    logic               partial_valid;
    logic               partial_first;
    logic               partial_boundary;
    logic signed [10:0] low_re;
    logic signed [10:0] low_im;
    logic signed [10:0] high_re;
    logic signed [10:0] high_im;

    logic signed [13:0] current_re;
    logic signed [13:0] current_im;
    logic signed [13:0] total_re;
    logic signed [13:0] total_im;

    logic               partial_clock;
    logic               current_clock;
    logic               holding_clock;

    // Split the word into symbols
    for (genvar i = 0; i < 4; i++) begin : symbol
        assign symbol_re[i] = word[16*i+8 +: 8];
        assign symbol_im[i] = word[16*i +: 8];
    end

    // Mark symbols after a segment end
    assign after_end[0] = 1'b0;
    assign after_end[1] = segment_end[0];
    assign after_end[2] = segment_end[0] | segment_end[1];
    assign after_end[3] = segment_end[0] | segment_end[1] | segment_end[2];

    // Despread and split at the segment end
    // A negated symbol enters as its ones' complement, and the count of negations is added once, so that
    // each sum is a single five-operand addition with no carry chain in front of it.
    assign low_mask = in_sosf & ~after_end;
    assign high_mask = in_sosf & after_end;
    assign low_negations = low_mask & reference;
    assign high_negations = high_mask & reference;

    for (genvar i = 0; i < 4; i++) begin : term
        assign flip_re[i] = {{3{symbol_re[i][7]}}, symbol_re[i]} ^ {11{reference[i]}};
        assign flip_im[i] = {{3{symbol_im[i][7]}}, symbol_im[i]} ^ {11{reference[i]}};
        assign low_re_term[i] = flip_re[i] & {11{low_mask[i]}};
        assign low_im_term[i] = flip_im[i] & {11{low_mask[i]}};
        assign high_re_term[i] = flip_re[i] & {11{high_mask[i]}};
        assign high_im_term[i] = flip_im[i] & {11{high_mask[i]}};
    end

    assign low_count = 11'(low_negations[0]) + 11'(low_negations[1]) + 11'(low_negations[2]) + 11'(low_negations[3]);
    assign high_count = 11'(high_negations[0]) + 11'(high_negations[1]) + 11'(high_negations[2]) + 11'(high_negations[3]);
    assign low_re_next = low_re_term[0] + low_re_term[1] + low_re_term[2] + low_re_term[3] + low_count;
    assign low_im_next = low_im_term[0] + low_im_term[1] + low_im_term[2] + low_im_term[3] + low_count;
    assign high_re_next = high_re_term[0] + high_re_term[1] + high_re_term[2] + high_re_term[3] + high_count;
    assign high_im_next = high_im_term[0] + high_im_term[1] + high_im_term[2] + high_im_term[3] + high_count;

    // Register the partial sums
    sfd_clock_gate partial_gate (
        .clk         (clk),
        .enable      (word_valid | reset),
        .test_enable (scan_enable),
        .gated_clock (partial_clock)
    );

    always_ff @(posedge partial_clock) begin
        if (reset) begin
            partial_first <= 1'b0;
            partial_boundary <= 1'b0;
        end else begin
            partial_first <= word_first;
            partial_boundary <= |segment_end;
        end
    end

    always_ff @(posedge partial_clock) begin
        low_re <= low_re_next;
        low_im <= low_im_next;
        high_re <= high_re_next;
        high_im <= high_im_next;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= word_valid;
        end
    end

    // Close or extend the current segment
    assign total_re = (partial_first ? 14'sd0 : current_re) + 14'(low_re);
    assign total_im = (partial_first ? 14'sd0 : current_im) + 14'(low_im);

    sfd_clock_gate current_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .test_enable (scan_enable),
        .gated_clock (current_clock)
    );

    always_ff @(posedge current_clock) begin
        if (partial_boundary) begin
            current_re <= 14'(high_re);
            current_im <= 14'(high_im);
        end else begin
            current_re <= total_re;
            current_im <= total_im;
        end
    end

    // Hold a completed segment for the serializer
    sfd_clock_gate holding_gate (
        .clk         (clk),
        .enable      (partial_valid & partial_boundary),
        .test_enable (scan_enable),
        .gated_clock (holding_clock)
    );

    always_ff @(posedge holding_clock) begin
        holding_re <= total_re;
        holding_im <= total_im;
    end

    // A new segment takes precedence over a take in the same cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            holding_full <= 1'b0;
        end else if (partial_valid & partial_boundary) begin
            holding_full <= 1'b1;
        end else if (take) begin
            holding_full <= 1'b0;
        end
    end

endmodule
