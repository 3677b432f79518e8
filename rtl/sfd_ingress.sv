// Symbol ingress and word packing

module sfd_ingress (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_enable,
    input  logic             sym_valid,
    input  logic             sym_ready,
    input  logic [7:0]       sym_i,
    input  logic [7:0]       sym_q,
    input  logic [2:0]       sym_tag,
    input  logic [7:0]       carrier_enable,
    output logic             write_valid,
    output logic [2:0]       write_carrier,
    output logic [7:0]       write_select,
    output logic [7:0]       write_request,
    output logic [7:0]       write_address,
    output logic [63:0]      write_data,
    output logic [7:0][21:0] word_count
);

    logic        input_valid;
    logic [2:0]  input_carrier;
    logic [7:0]  input_select;
    logic [15:0] input_symbol;
    logic        input_clock;

    logic [7:0][1:0]       fill_count;
    logic [7:0][2:0][15:0] partial_word;

    logic        store;
    logic        complete;
    logic        request_clock;
    logic [21:0] selected_count;

    // Register the accepted symbol
    always_ff @(posedge clk) begin
        if (reset) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= sym_valid && sym_ready;
        end
    end

    sfd_clock_gate input_clock_gate (
        .clk         (clk),
        .enable      (sym_valid | reset),
        .test_enable (scan_enable),
        .gated_clock (input_clock)
    );

    always_ff @(posedge input_clock) begin
        if (reset) begin
            input_carrier <= 3'd0;
            input_select <= 8'd0;
            input_symbol <= 16'd0;
        end else begin
            input_carrier <= sym_tag;
            input_select <= 8'd1 << sym_tag;
            input_symbol <= {sym_i, sym_q};
        end
    end

    // Store only for a carrier enabled now
    // The store, the count and the request decode the carrier from its one-hot copy, so that the request
    // registers, which the flow clones, depend on no cloned register.
    logic [7:0] fill_full;

    for (genvar c = 0; c < 8; c++) begin : carrier_full
        assign fill_full[c] = fill_count[c] == 2'd3;
    end

    assign store = input_valid && |(carrier_enable & input_select);
    assign complete = store && |(fill_full & input_select);

    // Count symbols of the partial word
    always_ff @(posedge clk) begin
        for (int c = 0; c < 8; c++) begin
            if (reset || !carrier_enable[c]) begin
                fill_count[c] <= 2'd0;
            end else if (store && input_select[c]) begin
                fill_count[c] <= fill_count[c] + 2'd1;
            end
        end
    end

    // Hold the first three symbols of each word
    for (genvar c = 0; c < 8; c++) begin : carrier_slot
        for (genvar j = 0; j < 3; j++) begin : lane_slot
            logic        lane_clock;
            logic [15:0] lane_symbol;

            sfd_clock_gate lane_clock_gate (
                .clk         (clk),
                .enable      (store && input_select[c] && fill_count[c] == 2'(j)),
                .test_enable (scan_enable),
                .gated_clock (lane_clock)
            );

            always_ff @(posedge lane_clock) begin
                lane_symbol <= input_symbol;
            end

            assign partial_word[c][j] = lane_symbol;
        end
    end

    // Issue the write request of a completed word, with its carrier also decoded
    // The decoded request is also presented in the cycle before, for logic that plans ahead of it.
    assign write_request = complete ? input_select : 8'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_valid <= 1'b0;
            write_select <= 8'd0;
        end else begin
            write_valid <= complete;
            write_select <= write_request;
        end
    end

    sfd_clock_gate request_clock_gate (
        .clk         (clk),
        .enable      (complete),
        .test_enable (scan_enable),
        .gated_clock (request_clock)
    );

    // No request of this carrier can be in flight here, because its words are at least four cycles apart.
    assign selected_count = word_count[input_carrier];

    always_ff @(posedge request_clock) begin
        write_carrier <= input_carrier;
        write_address <= selected_count[7:0];
        write_data <= {input_symbol, partial_word[input_carrier]};
    end

    // Count issued write requests
    for (genvar c = 0; c < 8; c++) begin : carrier_count
        logic        count_clock;
        logic        clear;
        logic        increment;
        logic [21:0] count;

        assign clear = reset || !carrier_enable[c];
        assign increment = write_valid && write_carrier == 3'(c);

        sfd_clock_gate count_clock_gate (
            .clk         (clk),
            .enable      (clear || increment),
            .test_enable (scan_enable),
            .gated_clock (count_clock)
        );

        always_ff @(posedge count_clock) begin
            if (clear) begin
                count <= 22'd0;
            end else begin
                count <= count + 22'd1;
            end
        end

        assign word_count[c] = count;
    end

endmodule
