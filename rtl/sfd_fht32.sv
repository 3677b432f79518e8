// FI Hadamard transforms and decision

module sfd_fht32 (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_enable,
    input  logic        field_start,
    input  logic        field_done,
    input  logic        chip_valid,
    input  logic [17:0] chip_value,
    input  logic [2:0]  field_carrier,
    input  logic [23:0] field_position,
    input  logic [15:0] field_stamp,
    output logic        fi_result_valid,
    output logic [5:0]  fi_value,
    output logic [22:0] fi_magnitude,
    output logic [2:0]  fi_carrier,
    output logic [23:0] fi_position,
    output logic [15:0] fi_stamp,
    output logic        fi_idle
);

    // field_done is high in cycle S+6, so a count of 151 gives the result in cycle S+159
    localparam logic [7:0] RESULT_COUNT = 8'd151;

    // Count the samples of a field
    // Each chip brings three samples in consecutive cycles, one for each frequency hypothesis (0 for the bin centre,
    // 1 and 2 for one third of a bin below and above it), and the index of a sample is its chip in bits 7 to 2 and
    // its hypothesis in bits 1 and 0. Chips 0 to 31 arrive during the field, and chips 32 to 62 flush the transform
    // at one sample a cycle. Chip 63 is idle.
    logic [5:0] sample_chip;
    logic [1:0] sample_hypothesis;
    logic flush;
    logic signed [22:0] stage_value [6];
    logic stage_valid [6];
    logic [7:0] stage_index [6];

    assign flush = sample_chip[5] & (sample_chip[4:0] != 5'd31);

    always_ff @(posedge clk) begin
        if (reset) begin
            sample_chip <= 6'd63;
            sample_hypothesis <= 2'd0;
        end else if (field_start) begin
            sample_chip <= 6'd0;
            sample_hypothesis <= 2'd0;
        end else if (stage_valid[0]) begin
            sample_chip <= (sample_hypothesis == 2'd2) ? sample_chip + 6'd1 : sample_chip;
            sample_hypothesis <= (sample_hypothesis == 2'd2) ? 2'd0 : sample_hypothesis + 2'd1;
        end
    end

    assign stage_value[0] = 23'(signed'(chip_value));
    assign stage_valid[0] = chip_valid | flush;
    assign stage_index[0] = {sample_chip, sample_hypothesis};

    // Transform in five butterfly stages
    // The stages pair chips 16, 8, 4, 2 and 1 apart, each in a delay line of three samples a chip, so that each
    // sample meets the sample of its own hypothesis. In the second half of each group a stage sends the sum on and
    // keeps the difference, which it sends on in the next first half.
    for (genvar s = 1; s <= 5; s++) begin : stage
        localparam int WIDTH = 18 + s;
        localparam int DEPTH = 3 << (5 - s);

        logic signed [WIDTH-1:0] in_value;
        logic [DEPTH-1:0][WIDTH-1:0] line;
        logic signed [WIDTH-1:0] total;
        logic signed [WIDTH-1:0] difference;
        logic combine;
        logic signed [WIDTH-1:0] out_value;
        logic [7:0] out_index;
        logic out_valid;
        logic stage_clock;

        assign in_value = stage_value[s - 1][WIDTH-1:0];
        assign combine = stage_index[s - 1][7 - s];
        assign total = line[0] + in_value;
        assign difference = line[0] - in_value;

        sfd_clock_gate stage_gate (
            .clk         (clk),
            .enable      (stage_valid[s - 1] | reset),
            .test_enable (scan_enable),
            .gated_clock (stage_clock)
        );

        always_ff @(posedge stage_clock) begin
            for (int entry = 0; entry < DEPTH - 1; entry++) begin
                line[entry] <= line[entry + 1];
            end
            line[DEPTH - 1] <= combine ? difference : in_value;
        end

        always_ff @(posedge stage_clock) begin
            if (reset) begin
                out_value <= '0;
                out_index <= 8'd0;
            end else begin
                out_value <= combine ? total : line[0];
                out_index <= stage_index[s - 1];
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                out_valid <= 1'b0;
            end else begin
                out_valid <= stage_valid[s - 1];
            end
        end

        assign stage_value[s] = 23'(out_value);
        assign stage_valid[s] = out_valid;
        assign stage_index[s] = out_index;
    end

    // Find the largest magnitude
    // The last stage gives H[r] in row order as chips 31 to 62, the three hypotheses of a row in turn, so a later
    // sample replaces only a larger magnitude.
    logic signed [22:0] transform;
    logic [22:0] magnitude;
    logic [4:0] row;
    logic row_valid;
    logic first;
    logic keep;
    logic best_clock;
    logic [22:0] best_magnitude;
    logic best_sign;
    logic [4:0] best_row;

    assign transform = stage_value[5];
    assign magnitude = transform[22] ? 23'(-transform) : 23'(transform);
    assign row = stage_index[5][6:2] + 5'd1;
    assign row_valid = stage_valid[5] & (stage_index[5][7:2] >= 6'd31);
    assign first = (row == 5'd0) & (stage_index[5][1:0] == 2'd0);
    assign keep = row_valid & (first | (magnitude > best_magnitude));

    sfd_clock_gate best_gate (
        .clk         (clk),
        .enable      (keep),
        .test_enable (scan_enable),
        .gated_clock (best_clock)
    );

    always_ff @(posedge best_clock) begin
        best_magnitude <= magnitude;
        best_sign <= transform[22];
        best_row <= row;
    end

    // Pad the latency to L_FI
    logic [7:0] elapsed;

    always_ff @(posedge clk) begin
        if (reset) begin
            elapsed <= 8'hFF;
        end else if (field_done) begin
            elapsed <= 8'd0;
        end else if (elapsed != 8'hFF) begin
            elapsed <= elapsed + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            fi_result_valid <= 1'b0;
        end else begin
            fi_result_valid <= elapsed == RESULT_COUNT;
        end
    end

    // Hold the unit busy from the first word to the result
    logic busy;

    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
        end else if (field_start) begin
            busy <= 1'b1;
        end else if (fi_result_valid) begin
            busy <= 1'b0;
        end
    end

    assign fi_idle = ~busy;

    // Present the result
    assign fi_value = {best_sign, best_row};
    assign fi_magnitude = best_magnitude;
    assign fi_carrier = field_carrier;
    assign fi_position = field_position;
    assign fi_stamp = field_stamp;

endmodule
