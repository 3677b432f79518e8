// Power detector and block decision

module sfd_power_det #(
    parameter int NUM_LANES = 9,
    localparam int READ_CYCLES = (5 * NUM_LANES + 2) / 3
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   scan_enable,
    input  logic                   block_first,
    input  logic                   block_last,
    input  logic [2:0]             job_carrier,
    input  logic [23:0]            job_position,
    input  logic                   job_tracking,
    input  logic [35:0]            job_threshold,
    input  logic                   job_estimate_valid,
    input  logic [15:0]            job_stamp,
    output logic [READ_CYCLES-1:0] read_select,
    input  logic [2:0][18:0]       read_re,
    input  logic [2:0][18:0]       read_im,
    output logic                   result_early,
    output logic                   result_ahead,
    output logic                   result_ahead_hit,
    output logic [3:0]             result_best_lane,
    output logic                   result_valid,
    output logic                   result_hit,
    output logic [3:0]             result_lane,
    output logic [2:0]             result_bin,
    output logic [31:0]            result_power,
    output logic [18:0]            result_reference_re,
    output logic [18:0]            result_reference_im,
    output logic [31:0]            result_noise_sample,
    output logic [2:0]             result_carrier,
    output logic [7:0]             result_select,
    output logic [23:0]            result_position,
    output logic                   result_tracking,
    output logic                   result_estimate_valid,
    output logic [15:0]            result_stamp
);

    localparam int CELLS = 5 * NUM_LANES;
    localparam int NOISE_CELLS = 40;

    // Cycles after the block's last word leaves the bank multiplexer
    localparam logic [5:0] READ_START = 6'd8;
    localparam logic [5:0] DECISION = 6'd33;

    logic [2:0]         start_carrier;
    logic [23:0]        start_position;
    logic               start_tracking;
    logic [35:0]        start_threshold;
    logic               start_estimate_valid;

    logic [2:0]         block_carrier;
    logic [7:0]         block_select;
    logic [23:0]        block_position;
    logic               block_tracking;
    logic [35:0]        block_threshold;
    logic               block_estimate_valid;
    logic [15:0]        block_stamp;

    logic [5:0]         step;
    logic [4:0]         read_index;
    logic               read_active;
    logic [2:0]         read_cell;
    logic [2:0]         read_noise;

    logic               fetch_valid;
    logic               fetch_first;
    logic [4:0]         fetch_index;
    logic [2:0]         fetch_cell;
    logic [2:0]         fetch_noise;
    logic [2:0][18:0]   fetch_re;
    logic [2:0][18:0]   fetch_im;

    logic [2:0][65:0]   square_rows_re;
    logic [2:0][65:0]   square_rows_im;
    logic [2:0]         over;

    logic               square_valid;
    logic               square_first;
    logic [4:0]         square_index;
    logic [2:0]         square_cell;
    logic [2:0]         square_noise;
    logic [2:0][18:0]   square_a_re;
    logic [2:0][18:0]   square_a_im;
    logic [2:0][65:0]   square_re;
    logic [2:0][65:0]   square_im;
    logic [2:0]         square_over;

    logic               power_valid;
    logic               power_first;
    logic [4:0]         power_index;
    logic [2:0]         power_cell;
    logic [2:0]         power_noise;
    logic [2:0][18:0]   power_a_re;
    logic [2:0][18:0]   power_a_im;
    logic [2:0][31:0]   power;
    logic [2:0][31:0]   power_next;

    logic [3:0][31:0]   candidate_power;
    logic [3:0]         candidate_valid;
    logic [3:0]         candidate_wins;
    logic [5:0]         power_base;
    logic [31:0]        noise_power;

    logic [31:0]        best_power;
    logic [3:0]         best_lane;
    logic [2:0]         best_bin;
    logic [2:0][3:0]    candidate_lane;
    logic [2:0][2:0]    candidate_bin;
    logic [18:0]        best_re;
    logic [18:0]        best_im;
    logic [34:0]        noise_sum;
    logic               ahead_hit;
    logic               hit;

    logic               start_clock;
    logic               block_clock;
    logic               fetch_clock;
    logic               square_clock;
    logic               power_clock;
    logic               best_clock;

    // A part outside the 17-bit range already saturates the power
    function automatic logic overflows(input logic [18:0] part);
        return part[18:16] != 3'b000 && part[18:16] != 3'b111;
    endfunction

    // Compress three words into a sum word and a carry word
    function automatic logic [65:0] carry_save(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
        logic [32:0] sum_bits;
        logic [32:0] carry_bits;
        sum_bits = a ^ b ^ c;
        carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry_bits, sum_bits};
    endfunction

    // Square a part in carry-save form through its magnitude u = v + s, where v is the ones' complement
    // of the lower 16 bits and s the sign, so u^2 = v^2 + s (2 v + 1) needs no carry chain. Row i of v^2
    // holds v_i at bit 2i and v_i v_j at bit i + j + 1 for j > i; rows i and i + 9 never overlap and
    // share a word, which leaves ten words for five levels of carry-save adders.
    function automatic logic [65:0] square_rows(input logic [18:0] part);
        logic [15:0]       v;
        logic [15:0][32:0] row;
        logic [9:0][32:0]  word;
        logic [65:0]       level_a0;
        logic [65:0]       level_a1;
        logic [65:0]       level_a2;
        logic [65:0]       level_b0;
        logic [65:0]       level_b1;
        logic [65:0]       level_c;
        logic [65:0]       level_d;
        v = part[15:0] ^ {16{part[16]}};
        for (int i = 0; i < 16; i++) begin
            row[i] = {33{v[i]}} & ((33'(v >> (i + 1)) << (2 * i + 2)) | (33'(1) << (2 * i)));
        end
        for (int i = 0; i < 7; i++) begin
            word[i] = row[i] | row[i+9];
        end
        word[7] = row[7];
        word[8] = row[8];
        word[9] = 33'({v, 1'b1} & {17{part[16]}});
        level_a0 = carry_save(word[0], word[1], word[2]);
        level_a1 = carry_save(word[3], word[4], word[5]);
        level_a2 = carry_save(word[6], word[7], word[8]);
        level_b0 = carry_save(level_a0[32:0], level_a0[65:33], level_a1[32:0]);
        level_b1 = carry_save(level_a1[65:33], level_a2[32:0], level_a2[65:33]);
        level_c = carry_save(level_b0[32:0], level_b0[65:33], level_b1[32:0]);
        level_d = carry_save(level_c[32:0], level_c[65:33], level_b1[65:33]);
        return carry_save(level_d[32:0], level_d[65:33], word[9]);
    endfunction

    // Latch the descriptor at the first word
    sfd_clock_gate start_gate (
        .clk         (clk),
        .enable      (block_first),
        .test_enable (scan_enable),
        .gated_clock (start_clock)
    );

    always_ff @(posedge start_clock) begin
        start_carrier <= job_carrier;
        start_position <= job_position;
        start_tracking <= job_tracking;
        start_threshold <= job_threshold;
        start_estimate_valid <= job_estimate_valid;
    end

    // Keep it for the decision from the last word on, with the stamp
    sfd_clock_gate block_gate (
        .clk         (clk),
        .enable      (block_last | reset),
        .test_enable (scan_enable),
        .gated_clock (block_clock)
    );

    always_ff @(posedge block_clock) begin
        if (reset) begin
            block_carrier <= 3'd0;
            block_select <= 8'd0;
            block_tracking <= 1'b0;
        end else begin
            block_carrier <= start_carrier;
            block_select <= 8'd1 << start_carrier;
            block_tracking <= start_tracking;
        end
    end

    always_ff @(posedge block_clock) begin
        block_position <= start_position;
        block_threshold <= start_threshold;
        block_estimate_valid <= start_estimate_valid;
        block_stamp <= job_stamp;
    end

    // Count the cycles from the last word to the decision
    always_ff @(posedge clk) begin
        if (reset) begin
            step <= '0;
            read_select <= '0;
            read_index <= '0;
            result_valid <= 1'b0;
        end else begin
            if (block_last) begin
                step <= 6'd1;
            end else if (step == DECISION) begin
                step <= '0;
            end else if (step != 6'd0) begin
                step <= step + 6'd1;
            end
            if (step == READ_START) begin
                read_select <= READ_CYCLES'(1);
                read_index <= '0;
            end else if (read_active) begin
                read_select <= read_select << 1;
                read_index <= read_index + 5'd1;
            end
            result_valid <= step == DECISION;
        end
    end

    assign read_active = |read_select;

    // Mark the cells that exist and the bin 0 cells of lanes 0 to 7
    always_comb begin
        read_cell = '0;
        read_noise = '0;
        for (int j = 0; j < READ_CYCLES; j++) begin
            for (int s = 0; s < 3; s++) begin
                if (3 * j + s < CELLS) begin
                    read_cell[s] = read_cell[s] | read_select[j];
                end
                if ((3 * j + s) % 5 == 2 && 3 * j + s < NOISE_CELLS) begin
                    read_noise[s] = read_noise[s] | read_select[j];
                end
            end
        end
    end

    // Fetch three cells from the accumulator
    sfd_clock_gate fetch_gate (
        .clk         (clk),
        .enable      (read_active | reset),
        .test_enable (scan_enable),
        .gated_clock (fetch_clock)
    );

    always_ff @(posedge fetch_clock) begin
        fetch_first <= read_select[0];
        fetch_index <= read_index;
        fetch_cell <= read_cell;
        fetch_noise <= read_noise;
    end

    // Only bit 16 of each part drives more than 24 loads, so only it takes the reset
    always_ff @(posedge fetch_clock) begin
        fetch_re <= read_re;
        fetch_im <= read_im;
        if (reset) begin
            for (int s = 0; s < 3; s++) begin
                fetch_re[s][16] <= 1'b0;
                fetch_im[s][16] <= 1'b0;
            end
        end
    end

    // Square the parts
    sfd_clock_gate square_gate (
        .clk         (clk),
        .enable      (fetch_valid),
        .test_enable (scan_enable),
        .gated_clock (square_clock)
    );

    always_ff @(posedge square_clock) begin
        square_first <= fetch_first;
        square_index <= fetch_index;
        square_cell <= fetch_cell;
        square_noise <= fetch_noise;
        square_a_re <= fetch_re;
        square_a_im <= fetch_im;
        square_re <= square_rows_re;
        square_im <= square_rows_im;
        square_over <= over;
    end

    for (genvar s = 0; s < 3; s++) begin : part
        assign square_rows_re[s] = square_rows(fetch_re[s]);
        assign square_rows_im[s] = square_rows(fetch_im[s]);
        assign over[s] = overflows(fetch_re[s]) | overflows(fetch_im[s]);
    end

    // Add the squares and saturate the power at 2^32 - 1
    sfd_clock_gate power_gate (
        .clk         (clk),
        .enable      (square_valid | reset),
        .test_enable (scan_enable),
        .gated_clock (power_clock)
    );

    always_ff @(posedge power_clock) begin
        if (reset) begin
            power_first <= 1'b0;
            power_noise <= 3'd0;
        end else begin
            power_first <= square_first;
            power_noise <= square_noise;
        end
    end

    always_ff @(posedge power_clock) begin
        power_index <= square_index;
        power_cell <= square_cell;
        power_a_re <= square_a_re;
        power_a_im <= square_a_im;
        power <= power_next;
    end

    for (genvar s = 0; s < 3; s++) begin : sum
        logic [65:0] first_level;
        logic [65:0] second_level;
        logic [33:0] total;

        assign first_level = carry_save(square_re[s][32:0], square_re[s][65:33], square_im[s][32:0]);
        assign second_level = carry_save(first_level[32:0], first_level[65:33], square_im[s][65:33]);
        assign total = 34'(second_level[32:0]) + 34'(second_level[65:33]);
        assign power_next[s] = (square_over[s] || total[33:32] != 2'd0) ? 32'hffff_ffff : total[31:0];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_valid <= 1'b0;
            square_valid <= 1'b0;
            power_valid <= 1'b0;
        end else begin
            fetch_valid <= read_active;
            square_valid <= fetch_valid;
            power_valid <= square_valid;
        end
    end

    // Pick the first largest of the running best and the three new cells
    assign candidate_power = {power, best_power};
    assign candidate_valid = {power_cell, !power_first};

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            candidate_wins[c] = candidate_valid[c];
            for (int d = 0; d < 4; d++) begin
                if (d < c && candidate_valid[d] && candidate_power[c] <= candidate_power[d]) begin
                    candidate_wins[c] = 1'b0;
                end
                if (d > c && candidate_valid[d] && candidate_power[c] < candidate_power[d]) begin
                    candidate_wins[c] = 1'b0;
                end
            end
        end
    end

    assign power_base = 6'(power_index) + 6'(power_index) + 6'(power_index);

    // Split each new cell into lane and bin beside the compare
    always_comb begin
        for (int s = 0; s < 3; s++) begin
            candidate_lane[s] = '0;
            candidate_bin[s] = '0;
            for (int c = 0; c < CELLS; c++) begin
                if (power_base + 6'(s) == 6'(c)) begin
                    candidate_lane[s] = 4'(c / 5);
                    candidate_bin[s] = 3'(c % 5);
                end
            end
        end
    end

    always_comb begin
        noise_power = '0;
        for (int s = 0; s < 3; s++) begin
            if (power_noise[s]) begin
                noise_power = power[s];
            end
        end
    end

    // Keep the best cell and the noise sum
    sfd_clock_gate best_gate (
        .clk         (clk),
        .enable      (power_valid),
        .test_enable (scan_enable),
        .gated_clock (best_clock)
    );

    always_ff @(posedge best_clock) begin
        for (int s = 0; s < 3; s++) begin
            if (candidate_wins[s+1]) begin
                best_power <= power[s];
                best_lane <= candidate_lane[s];
                best_bin <= candidate_bin[s];
                best_re <= power_a_re[s];
                best_im <= power_a_im[s];
            end
        end
        noise_sum <= (power_first ? 35'd0 : noise_sum) + 35'(noise_power);
    end

    // Compare the best power with the threshold two cycles ahead of the decision
    // The best cell is final from step 29 at ten lanes, so the early compare sees the same power.
    always_ff @(posedge clk) begin
        if (reset) begin
            ahead_hit <= 1'b0;
            hit <= 1'b0;
        end else begin
            if (step == DECISION - 6'd2) begin
                ahead_hit <= 36'(best_power) > block_threshold;
            end
            if (step == DECISION) begin
                hit <= ahead_hit;
            end
        end
    end

    // Announce the decision two cycles and one cycle ahead, with the best lane and hit that already stand
    assign result_early = step == DECISION - 6'd1;
    assign result_ahead = step == DECISION;
    assign result_ahead_hit = ahead_hit;
    assign result_best_lane = best_lane;

    // Drive the result, zero where there is no hit
    assign result_hit = hit;
    assign result_lane = hit ? best_lane : 4'd0;
    assign result_bin = hit ? best_bin : 3'd0;
    assign result_power = hit ? best_power : 32'd0;
    assign result_reference_re = hit ? best_re : 19'd0;
    assign result_reference_im = hit ? best_im : 19'd0;
    assign result_noise_sample = noise_sum[34:3];
    assign result_carrier = block_carrier;
    assign result_select = block_select;
    assign result_position = block_position;
    assign result_tracking = block_tracking;
    assign result_estimate_valid = block_estimate_valid;
    assign result_stamp = block_stamp;

endmodule
