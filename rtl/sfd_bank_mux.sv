// Bank read multiplexer

module sfd_bank_mux (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_enable,
    input  logic [7:0][63:0] bank_data,
    input  logic [2:0]       select_carrier,
    input  logic             select_valid,
    output logic [63:0]      mux_word,
    output logic             mux_valid
);

    logic       column_select_valid;
    logic [2:0] column_select_carrier;
    logic       pair_select_valid;
    logic [1:0] pair_select_carrier;
    logic       centre_select_valid;
    logic       centre_select_pair;

    logic [3:0][63:0] column_word;
    logic [1:0][63:0] pair_word;
    logic             centre_clock;

    // Carry the select along the stages
    always_ff @(posedge clk) begin
        if (reset) begin
            column_select_valid <= 1'b0;
            pair_select_valid <= 1'b0;
            centre_select_valid <= 1'b0;
            mux_valid <= 1'b0;
        end else begin
            column_select_valid <= select_valid;
            pair_select_valid <= column_select_valid;
            centre_select_valid <= pair_select_valid;
            mux_valid <= centre_select_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            column_select_carrier <= 3'd0;
            pair_select_carrier <= 2'd0;
            centre_select_pair <= 1'b0;
        end else begin
            column_select_carrier <= select_carrier;
            pair_select_carrier <= column_select_carrier[1:0];
            centre_select_pair <= pair_select_carrier[1];
        end
    end

    // Pick north or south bank in each column
    for (genvar j = 0; j < 4; j++) begin : column
        logic column_clock;

        sfd_clock_gate column_clock_gate (
            .clk         (clk),
            .enable      (column_select_valid && column_select_carrier[1:0] == 2'(j)),
            .test_enable (scan_enable),
            .gated_clock (column_clock)
        );

        always_ff @(posedge column_clock) begin
            column_word[j] <= column_select_carrier[2] ? bank_data[j + 4] : bank_data[j];
        end
    end

    // Pick a column in each pair
    for (genvar p = 0; p < 2; p++) begin : pair
        logic pair_clock;

        sfd_clock_gate pair_clock_gate (
            .clk         (clk),
            .enable      (pair_select_valid && pair_select_carrier[1] == 1'(p)),
            .test_enable (scan_enable),
            .gated_clock (pair_clock)
        );

        always_ff @(posedge pair_clock) begin
            pair_word[p] <= pair_select_carrier[0] ? column_word[2 * p + 1] : column_word[2 * p];
        end
    end

    // Pick west or east pair at the centre
    sfd_clock_gate centre_clock_gate (
        .clk         (clk),
        .enable      (centre_select_valid),
        .test_enable (scan_enable),
        .gated_clock (centre_clock)
    );

    always_ff @(posedge centre_clock) begin
        mux_word <= centre_select_pair ? pair_word[1] : pair_word[0];
    end

endmodule
