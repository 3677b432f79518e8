// FI field despreader

module sfd_fi_despread (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_enable,
    input  logic [63:0] mux_word,
    input  logic        mux_valid,
    input  logic        stream_valid,
    input  logic        stream_first,
    input  logic        stream_last,
    input  logic        stream_fi,
    input  logic [2:0]  job_carrier,
    input  logic [23:0] job_position,
    input  logic [2:0]  job_bin,
    input  logic [18:0] job_reference_re,
    input  logic [18:0] job_reference_im,
    input  logic [15:0] job_stamp,
    output logic        field_start,
    output logic        field_done,
    output logic        chip_valid,
    output logic [17:0] chip_value,
    output logic [2:0]  field_carrier,
    output logic [23:0] field_position,
    output logic [15:0] field_stamp
);

    // Code bits fscr[-4] to fscr[6]. The code is extended backwards by four bits (1, 1, 0, 0) so that its
    // recurrence also gives fscr[7] to fscr[10], and the window can then advance by whole words.
    localparam logic [10:0] SCRAMBLE_START = 11'b111_1111_0011;

    // Chip turn k(b, j) for |b| = 1 (entries 0 to 31) and |b| = 2 (entries 32 to 63), real part first.
    // These are the values that model/arithmetic.py --fi-table prints.
    function automatic logic [19:0] turn(input logic [5:0] entry);
        case (entry)
            6'd0: turn = {-10'sd255, -10'sd19};
            6'd1: turn = {-10'sd249, -10'sd60};
            6'd2: turn = {-10'sd236, -10'sd100};
            6'd3: turn = {-10'sd216, -10'sd137};
            6'd4: turn = {-10'sd191, -10'sd170};
            6'd5: turn = {-10'sd161, -10'sd199};
            6'd6: turn = {-10'sd127, -10'sd222};
            6'd7: turn = {-10'sd89, -10'sd240};
            6'd8: turn = {-10'sd49, -10'sd251};
            6'd9: turn = {-10'sd7, -10'sd256};
            6'd10: turn = {10'sd34, -10'sd254};
            6'd11: turn = {10'sd75, -10'sd245};
            6'd12: turn = {10'sd114, -10'sd229};
            6'd13: turn = {10'sd149, -10'sd208};
            6'd14: turn = {10'sd181, -10'sd181};
            6'd15: turn = {10'sd208, -10'sd149};
            6'd16: turn = {10'sd229, -10'sd114};
            6'd17: turn = {10'sd245, -10'sd75};
            6'd18: turn = {10'sd254, -10'sd34};
            6'd19: turn = {10'sd256, 10'sd7};
            6'd20: turn = {10'sd251, 10'sd49};
            6'd21: turn = {10'sd240, 10'sd89};
            6'd22: turn = {10'sd222, 10'sd127};
            6'd23: turn = {10'sd199, 10'sd161};
            6'd24: turn = {10'sd170, 10'sd191};
            6'd25: turn = {10'sd137, 10'sd216};
            6'd26: turn = {10'sd100, 10'sd236};
            6'd27: turn = {10'sd60, 10'sd249};
            6'd28: turn = {10'sd19, 10'sd255};
            6'd29: turn = {-10'sd22, 10'sd255};
            6'd30: turn = {-10'sd63, 10'sd248};
            6'd31: turn = {-10'sd103, 10'sd234};
            6'd32: turn = {10'sd253, 10'sd39};
            6'd33: turn = {10'sd227, 10'sd118};
            6'd34: turn = {10'sd178, 10'sd184};
            6'd35: turn = {10'sd110, 10'sd231};
            6'd36: turn = {10'sd30, 10'sd254};
            6'd37: turn = {-10'sd53, 10'sd250};
            6'd38: turn = {-10'sd131, 10'sd220};
            6'd39: turn = {-10'sd194, 10'sd167};
            6'd40: turn = {-10'sd237, 10'sd96};
            6'd41: turn = {-10'sd256, 10'sd15};
            6'd42: turn = {-10'sd247, -10'sd68};
            6'd43: turn = {-10'sd212, -10'sd143};
            6'd44: turn = {-10'sd155, -10'sd204};
            6'd45: turn = {-10'sd82, -10'sd243};
            6'd46: turn = {10'sd0, -10'sd256};
            6'd47: turn = {10'sd82, -10'sd243};
            6'd48: turn = {10'sd155, -10'sd204};
            6'd49: turn = {10'sd212, -10'sd143};
            6'd50: turn = {10'sd247, -10'sd68};
            6'd51: turn = {10'sd256, 10'sd15};
            6'd52: turn = {10'sd237, 10'sd96};
            6'd53: turn = {10'sd194, 10'sd167};
            6'd54: turn = {10'sd131, 10'sd220};
            6'd55: turn = {10'sd53, 10'sd250};
            6'd56: turn = {-10'sd30, 10'sd254};
            6'd57: turn = {-10'sd110, 10'sd231};
            6'd58: turn = {-10'sd178, 10'sd184};
            6'd59: turn = {-10'sd227, 10'sd118};
            6'd60: turn = {-10'sd253, 10'sd39};
            6'd61: turn = {-10'sd252, -10'sd44};
            6'd62: turn = {-10'sd225, -10'sd123};
            6'd63: turn = {-10'sd173, -10'sd188};
            default: turn = {10'sd256, 10'sd0};
        endcase
    endfunction

    // Select the words of an FI job
    logic accept;
    logic accept_first;
    logic accept_last;

    assign accept = mux_valid & stream_valid & stream_fi;
    assign accept_first = accept & stream_first;
    assign accept_last = accept & stream_last;
    assign field_start = accept_first;

    always_ff @(posedge clk) begin
        if (reset) begin
            field_done <= 1'b0;
        end else begin
            field_done <= accept_last;
        end
    end

    // Latch the job descriptor
    logic descriptor_clock;
    logic [2:0] field_bin;
    logic signed [18:0] reference_re;
    logic signed [18:0] reference_im;

    sfd_clock_gate descriptor_gate (
        .clk         (clk),
        .enable      (accept_first),
        .test_enable (scan_enable),
        .gated_clock (descriptor_clock)
    );

    always_ff @(posedge descriptor_clock) begin
        field_carrier <= job_carrier;
        field_position <= job_position;
        field_bin <= job_bin;
        reference_re <= job_reference_re;
        reference_im <= job_reference_im;
    end

    // Latch the stamp with the last word
    logic stamp_clock;

    sfd_clock_gate stamp_gate (
        .clk         (clk),
        .enable      (accept_last),
        .test_enable (scan_enable),
        .gated_clock (stamp_clock)
    );

    always_ff @(posedge stamp_clock) begin
        field_stamp <= job_stamp;
    end

    // Locate the word in the field
    // The field begins at symbol lane (q + 270) mod 4 of its first word, and the phase is the place of lane 0 in
    // its chip (symbol n mod 14). A chip covers 14 symbols, so a word holds the end of at most one chip, and the
    // current chip ends in the word when the phase is 10 or more. Each lane adds to the ending chip or to the
    // starting one. Only a first word has lanes before the field, and symbols 448 and 449 start a chip that
    // never completes, so the field needs no end test.
    logic field_active;
    logic [1:0] first_offset;
    logic [1:0] field_offset;
    logic [1:0] word_offset;
    logic [10:0] word_window;
    logic [3:0] word_phase;
    logic [3:0] word_ending;
    logic [3:0] word_starting;
    logic [3:0] word_negate;
    logic [2:0] ending_carries;
    logic [2:0] starting_carries;
    logic word_ends;
    logic word_completes;

    always_ff @(posedge clk) begin
        if (reset) begin
            field_active <= 1'b0;
        end else if (accept_first) begin
            field_active <= 1'b1;
        end else if (accept_last) begin
            field_active <= 1'b0;
        end
    end

    assign first_offset = job_position[1:0] + 2'd2;
    assign field_offset = field_position[1:0] + 2'd2;
    assign word_offset = field_active ? field_offset : first_offset;

    // Classify the lanes of a first word from the offset alone
    // Its lanes from the offset on are in the field and negated, since the code begins with eleven ones. With
    // offset 0 they add to chip 0; otherwise the word ends a chip before the field, without completing it, and
    // they start chip 0.
    logic [3:0] first_phase;
    logic [3:0] first_starting;

    assign first_phase = (first_offset == 2'd0) ? 4'd0 : 4'd14 - 4'(first_offset);
    assign first_starting = (first_offset == 2'd0) ? 4'b0000 : 4'b1111 << first_offset;

    // Classify the lanes of the following word
    logic [10:0] following_window;
    logic [3:0] following_phase;
    logic [3:0] following_next_chip;
    logic [3:0] following_negate;

    assign following_window[6:0] = word_window[10:4];
    assign following_window[7] = word_window[0] ^ word_window[2];
    assign following_window[8] = word_window[1] ^ word_window[3];
    assign following_window[9] = word_window[2] ^ word_window[4];
    assign following_window[10] = word_window[3] ^ word_window[5];
    assign following_phase = (word_phase >= 4'd10) ? word_phase - 4'd10 : word_phase + 4'd4;

    for (genvar lane = 0; lane < 4; lane++) begin : classify
        assign following_next_chip[lane] = 5'(following_phase) + 5'(lane) >= 5'd14;
        assign following_negate[lane] = following_window[4'(4 + lane) - 4'(word_offset)];
    end

    // Count the carries of the negated lanes with the lanes' classes, so the sums take them as one term
    function automatic logic [2:0] ones(input logic [3:0] bits);
        return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
    endfunction

    // Descramble each lane, inverting a negated symbol here and adding its carry with the sums
    logic signed [11:0] ending_term_re [4];
    logic signed [11:0] ending_term_im [4];
    logic signed [11:0] starting_term_re [4];
    logic signed [11:0] starting_term_im [4];

    for (genvar lane = 0; lane < 4; lane++) begin : descramble
        logic signed [11:0] symbol_re;
        logic signed [11:0] symbol_im;
        logic signed [11:0] term_re;
        logic signed [11:0] term_im;

        assign symbol_re = 12'(signed'(mux_word[16 * lane + 15 -: 8]));
        assign symbol_im = 12'(signed'(mux_word[16 * lane + 7 -: 8]));
        assign term_re = symbol_re ^ {12{word_negate[lane]}};
        assign term_im = symbol_im ^ {12{word_negate[lane]}};
        assign ending_term_re[lane] = word_ending[lane] ? term_re : 12'sd0;
        assign ending_term_im[lane] = word_ending[lane] ? term_im : 12'sd0;
        assign starting_term_re[lane] = word_starting[lane] ? term_re : 12'sd0;
        assign starting_term_im[lane] = word_starting[lane] ? term_im : 12'sd0;
    end

    // Add the lanes to the current chip sum, and start the next
    logic signed [11:0] accumulator_re;
    logic signed [11:0] accumulator_im;
    logic signed [11:0] ending_re;
    logic signed [11:0] ending_im;
    logic signed [11:0] starting_re;
    logic signed [11:0] starting_im;
    logic chip_complete;
    logic [4:0] chip_count;

    assign ending_re = accumulator_re + ending_term_re[0] + ending_term_re[1] + ending_term_re[2] + ending_term_re[3]
                       + 12'(ending_carries);
    assign ending_im = accumulator_im + ending_term_im[0] + ending_term_im[1] + ending_term_im[2] + ending_term_im[3]
                       + 12'(ending_carries);
    assign starting_re = starting_term_re[0] + starting_term_re[1] + starting_term_re[2] + starting_term_re[3]
                         + 12'(starting_carries);
    assign starting_im = starting_term_im[0] + starting_term_im[1] + starting_term_im[2] + starting_term_im[3]
                         + 12'(starting_carries);
    assign chip_complete = accept & word_completes;

    // Advance to the following word, or between fields hold the controls of a first word and a clear sum
    // The descriptor stands from the job's start, at least seven cycles before its first word.
    logic word_clock;

    sfd_clock_gate word_gate (
        .clk         (clk),
        .enable      (accept | ~field_active | reset),
        .test_enable (scan_enable),
        .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
        if (reset) begin
            word_ends <= 1'b0;
        end else if (accept) begin
            word_ends <= following_phase >= 4'd10;
        end else begin
            word_ends <= first_offset != 2'd0;
        end
    end

    always_ff @(posedge word_clock) begin
        if (accept) begin
            word_window <= following_window;
            word_phase <= following_phase;
            word_ending <= ~following_next_chip;
            word_starting <= following_next_chip;
            word_negate <= following_negate;
            ending_carries <= ones(~following_next_chip & following_negate);
            starting_carries <= ones(following_next_chip & following_negate);
            word_completes <= following_phase >= 4'd10;
            accumulator_re <= word_ends ? starting_re : ending_re;
            accumulator_im <= word_ends ? starting_im : ending_im;
        end else begin
            word_window <= SCRAMBLE_START;
            word_phase <= first_phase;
            word_ending <= {4{first_offset == 2'd0}};
            word_starting <= first_starting;
            word_negate <= 4'b1111;
            ending_carries <= (first_offset == 2'd0) ? 3'd4 : 3'd0;
            starting_carries <= ones(first_starting);
            word_completes <= 1'b0;
            accumulator_re <= 12'sd0;
            accumulator_im <= 12'sd0;
        end
    end

    always_ff @(posedge word_clock) begin
        if (!accept) begin
            chip_count <= 5'd0;
        end else if (chip_complete) begin
            chip_count <= chip_count + 5'd1;
        end
    end

    // Step through the turn and the projection of a chip
    // Steps 0 and 1 turn the chip sum on two multipliers, steps 2 and 3 project C'r and C'i on A, and D is ready
    // in step 5. Chips complete at least three cycles apart, so the steps of two chips never meet on a
    // multiplier or a register.
    logic [5:0] step;

    always_ff @(posedge clk) begin
        if (reset) begin
            step <= 6'd0;
        end else begin
            step <= {step[4:0], chip_complete};
        end
    end

    // Keep the complete chip sum C[j] with its turn k(b, j)
    logic chip_clock;
    logic [19:0] turn_entry;
    logic signed [9:0] turn_re;
    logic signed [9:0] turn_im;
    logic signed [11:0] chip_re;
    logic signed [11:0] chip_im;
    logic signed [9:0] chip_turn_re;
    logic signed [9:0] chip_turn_im;
    logic signed [9:0] chip_turn_im_negated;

    assign turn_entry = turn({field_bin == 3'd0 || field_bin == 3'd4, chip_count});

    always_comb begin
        case (field_bin)
            3'd0, 3'd1: begin
                turn_re = turn_entry[19:10];
                turn_im = -turn_entry[9:0];
            end
            3'd3, 3'd4: begin
                turn_re = turn_entry[19:10];
                turn_im = turn_entry[9:0];
            end
            default: begin
                turn_re = 10'sd256;
                turn_im = 10'sd0;
            end
        endcase
    end

    // Swap the parts after the first turn step, so that each turn multiplier reads fixed registers
    // The gate opens on a completion or in step 0, which never meet, since chips complete at least three cycles
    // apart. The parts are therefore selected by the completion, a net, and not by step[0], which would otherwise
    // drive about 100 loads and be cloned.
    sfd_clock_gate chip_gate (
        .clk         (clk),
        .enable      (chip_complete | step[0]),
        .test_enable (scan_enable),
        .gated_clock (chip_clock)
    );

    always_ff @(posedge chip_clock) begin
        if (chip_complete) begin
            chip_re <= ending_re;
            chip_im <= ending_im;
            chip_turn_re <= turn_re;
            chip_turn_im <= turn_im;
            chip_turn_im_negated <= -turn_im;
        end else begin
            chip_re <= chip_im;
            chip_im <= chip_re;
            chip_turn_im <= chip_turn_im_negated;
        end
    end

    // Multiply for the turn: Cr kr and Ci ki, then Ci kr and Cr (-ki), with the rounding constant of R
    // -R(v) equals (-v + 127) >>> 8, so -R(Cr ki) is formed as R with -ki and 127.
    logic turn_clock;
    logic signed [20:0] turn_rounding_im;
    logic signed [20:0] turn_product_re;
    logic signed [20:0] turn_product_im;

    assign turn_rounding_im = step[0] ? 21'sd128 : 21'sd127;

    sfd_clock_gate turn_gate (
        .clk         (clk),
        .enable      (step[0] | step[1]),
        .test_enable (scan_enable),
        .gated_clock (turn_clock)
    );

    always_ff @(posedge turn_clock) begin
        turn_product_re <= chip_re * chip_turn_re + 21'sd128;
        turn_product_im <= chip_im * chip_turn_im + turn_rounding_im;
    end

    // Add the rounded products: C'r = R(Cr kr) + R(Ci ki), C'i = R(Ci kr) - R(Cr ki)
    // The turned part goes straight into the projection multiplier's operand register, with its part of A.
    logic operand_clock;
    logic signed [12:0] turned;
    logic signed [18:0] reference;

    sfd_clock_gate operand_gate (
        .clk         (clk),
        .enable      (step[1] | step[2] | reset),
        .test_enable (scan_enable),
        .gated_clock (operand_clock)
    );

    always_ff @(posedge operand_clock) begin
        if (reset) begin
            turned <= 13'sd0;
        end else begin
            turned <= 13'(turn_product_re >>> 8) + 13'(turn_product_im >>> 8);
        end
    end

    always_ff @(posedge operand_clock) begin
        reference <= step[1] ? reference_re : reference_im;
    end

    // Project on A: D[j] = (C'r Ar + C'i Ai) >>> 12
    // Products and sums keep bits 29 to 0, since D is bits 29 to 12 of the sum.
    logic projection_clock;
    logic sum_clock;
    logic signed [29:0] projection;
    logic signed [29:0] sum;

    sfd_clock_gate projection_gate (
        .clk         (clk),
        .enable      (step[2] | step[3]),
        .test_enable (scan_enable),
        .gated_clock (projection_clock)
    );

    always_ff @(posedge projection_clock) begin
        projection <= turned * reference;
    end

    sfd_clock_gate sum_gate (
        .clk         (clk),
        .enable      (step[3] | step[4]),
        .test_enable (scan_enable),
        .gated_clock (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
        sum <= (step[3] ? 30'sd0 : sum) + projection;
    end

    assign chip_valid = step[5];
    assign chip_value = sum[29:12];

endmodule
