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
    output logic                   result_valid,
    output logic                   result_hit,
    output logic [3:0]             result_lane,
    output logic [2:0]             result_bin,
    output logic [31:0]            result_power,
    output logic [18:0]            result_reference_re,
    output logic [18:0]            result_reference_im,
    output logic [31:0]            result_noise_sample,
    output logic [2:0]             result_carrier,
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

    logic [2:0][31:0]   outer_re;
    logic [2:0][31:0]   outer_im;
    logic [2:0][15:0]   cross_re;
    logic [2:0][15:0]   cross_im;
    logic [2:0][16:0]   sign_re;
    logic [2:0][16:0]   sign_im;
    logic [2:0]         over;

    logic               square_valid;
    logic               square_first;
    logic [4:0]         square_index;
    logic [2:0]         square_cell;
    logic [2:0]         square_noise;
    logic [2:0][18:0]   square_a_re;
    logic [2:0][18:0]   square_a_im;
    logic [2:0][31:0]   square_outer_re;
    logic [2:0][31:0]   square_outer_im;
    logic [2:0][15:0]   square_cross_re;
    logic [2:0][15:0]   square_cross_im;
    logic [2:0][16:0]   square_sign_re;
    logic [2:0][16:0]   square_sign_im;
    logic [2:0]         square_over;

    logic               power_valid;
    logic               power_first;
    logic [4:0]         power_index;
    logic [2:0]         power_cell;
    logic [2:0]         power_noise;
    logic [2:0][18:0]   power_a_re;
    logic [2:0][18:0]   power_a_im;
    logic [2:0][31:0]   power;

    logic [3:0][31:0]   candidate_power;
    logic [3:0]         candidate_valid;
    logic [3:0]         candidate_wins;
    logic [5:0]         power_base;
    logic [31:0]        noise_power;

    logic [31:0]        best_power;
    logic [5:0]         best_cell;
    logic [3:0]         best_lane;
    logic [2:0]         best_bin;
    logic [18:0]        best_re;
    logic [18:0]        best_im;
    logic [34:0]        noise_sum;
    logic               hit;

    logic               start_clock;
    logic               block_clock;
    logic               fetch_clock;
    logic               square_clock;
    logic               power_clock;
    logic               best_clock;

    // A part of 2^16 or more in magnitude already saturates the power
    function automatic logic overflows(input logic [18:0] part);
        return (part[18:16] != 3'b000 && part[18:16] != 3'b111) || part == 19'h70000;
    endfunction

    function automatic logic [15:0] small_square(input logic [7:0] value);
        logic [15:0] total;
        total = '0;
        for (int i = 0; i < 8; i++) begin
            total = total + (16'(value[i]) << (2 * i));
            for (int j = i + 1; j < 8; j++) begin
                total = total + (16'(value[i] & value[j]) << (i + j + 1));
            end
        end
        return total;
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
        .enable      (block_last),
        .test_enable (scan_enable),
        .gated_clock (block_clock)
    );

    always_ff @(posedge block_clock) begin
        block_carrier <= start_carrier;
        block_position <= start_position;
        block_tracking <= start_tracking;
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
        .enable      (read_active),
        .test_enable (scan_enable),
        .gated_clock (fetch_clock)
    );

    always_ff @(posedge fetch_clock) begin
        fetch_first <= read_select[0];
        fetch_index <= read_index;
        fetch_cell <= read_cell;
        fetch_noise <= read_noise;
        fetch_re <= read_re;
        fetch_im <= read_im;
    end

    // Square each part through its magnitude u = v + s, where v is the ones' complement of the lower
    // 16 bits and s the sign: u^2 = {vh^2, vl^2} + (vh vl << 9) + s (2 v + 1). This needs no carry chain
    // before the multipliers.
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
        square_outer_re <= outer_re;
        square_outer_im <= outer_im;
        square_cross_re <= cross_re;
        square_cross_im <= cross_im;
        square_sign_re <= sign_re;
        square_sign_im <= sign_im;
        square_over <= over;
    end

    for (genvar s = 0; s < 3; s++) begin : part
        logic [18:0] a_re;
        logic [18:0] a_im;
        logic [15:0] ones_re;
        logic [15:0] ones_im;

        assign a_re = fetch_re[s];
        assign a_im = fetch_im[s];
        assign ones_re = a_re[15:0] ^ {16{a_re[16]}};
        assign ones_im = a_im[15:0] ^ {16{a_im[16]}};
        assign outer_re[s] = {small_square(ones_re[15:8]), small_square(ones_re[7:0])};
        assign outer_im[s] = {small_square(ones_im[15:8]), small_square(ones_im[7:0])};
        assign cross_re[s] = 16'(ones_re[15:8]) * 16'(ones_re[7:0]);
        assign cross_im[s] = 16'(ones_im[15:8]) * 16'(ones_im[7:0]);
        assign sign_re[s] = {ones_re, 1'b1} & {17{a_re[16]}};
        assign sign_im[s] = {ones_im, 1'b1} & {17{a_im[16]}};
        assign over[s] = overflows(a_re) | overflows(a_im);
    end

    // Add the squares and saturate the power at 2^32 - 1
    sfd_clock_gate power_gate (
        .clk         (clk),
        .enable      (square_valid),
        .test_enable (scan_enable),
        .gated_clock (power_clock)
    );

    always_ff @(posedge power_clock) begin
        power_first <= square_first;
        power_index <= square_index;
        power_cell <= square_cell;
        power_noise <= square_noise;
        power_a_re <= square_a_re;
        power_a_im <= square_a_im;
        for (int s = 0; s < 3; s++) begin
            logic [33:0] total;
            total = 34'(square_outer_re[s]) + 34'(square_outer_im[s])
                  + (34'(square_cross_re[s]) << 9) + (34'(square_cross_im[s]) << 9)
                  + 34'(square_sign_re[s]) + 34'(square_sign_im[s]);
            power[s] <= (square_over[s] || total[33:32] != 2'd0) ? 32'hffff_ffff : total[31:0];
        end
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
                best_cell <= power_base + 6'(s);
                best_re <= power_a_re[s];
                best_im <= power_a_im[s];
            end
        end
        noise_sum <= (power_first ? 35'd0 : noise_sum) + 35'(noise_power);
    end

    // Compare the best power with the threshold at the decision
    always_ff @(posedge clk) begin
        if (reset) begin
            hit <= 1'b0;
        end else if (step == DECISION) begin
            hit <= 36'(best_power) > block_threshold;
        end
    end

    // Split the best cell into lane and bin
    always_comb begin
        best_lane = '0;
        best_bin = '0;
        for (int c = 0; c < CELLS; c++) begin
            if (best_cell == 6'(c)) begin
                best_lane = 4'(c / 5);
                best_bin = 3'(c % 5);
            end
        end
    end

    // Drive the result, zero where there is no hit
    assign result_hit = hit;
    assign result_lane = hit ? best_lane : 4'd0;
    assign result_bin = hit ? best_bin : 3'd0;
    assign result_power = hit ? best_power : 32'd0;
    assign result_reference_re = hit ? best_re : 19'd0;
    assign result_reference_im = hit ? best_im : 19'd0;
    assign result_noise_sample = noise_sum[34:3];
    assign result_carrier = block_carrier;
    assign result_position = block_position;
    assign result_tracking = block_tracking;
    assign result_estimate_valid = block_estimate_valid;
    assign result_stamp = block_stamp;

endmodule
