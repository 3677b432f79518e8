// Search controller

module sfd_search_ctrl #(
    parameter int NUM_LANES = 9
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_enable,

    input  logic             configuration_load,
    input  logic [7:0]       enable_source,
    input  logic [7:0][23:0] length_source,
    input  logic [7:0][7:0]  sosf_index,
    input  logic [7:0][23:0] superframe_length,
    input  logic [7:0][21:0] word_count,
    input  logic             write_valid,
    input  logic [2:0]       write_carrier,
    input  logic [7:0]       write_select,
    input  logic [7:0]       write_request,
    input  logic [15:0]      cycle_count,

    input  logic [7:0]       locked,
    input  logic [7:0]       miss_ends_lock,
    output logic [7:0]       tracking_lost,

    input  logic             result_early,
    input  logic             result_ahead,
    input  logic             result_ahead_hit,
    input  logic [3:0]       result_best_lane,
    input  logic             result_valid,
    input  logic             result_hit,
    input  logic [2:0]       result_bin,
    input  logic [18:0]      result_reference_re,
    input  logic [18:0]      result_reference_im,
    input  logic [7:0]       result_select,
    input  logic [23:0]      result_position,
    input  logic             result_tracking,
    input  logic             result_estimate_valid,
    input  logic             decision_lock,
    input  logic             decision_track_hit,
    input  logic             decision_track_miss,
    input  logic             decision_credit_return,
    output logic [23:0]      decision_length,
    output logic             result_restarted,

    input  logic             fi_result_valid,
    input  logic [2:0]       fi_carrier,
    output logic             fi_report_valid,

    input  logic             report_leave,
    output logic             loss_valid,
    output logic [2:0]       loss_carrier,
    output logic             loss_kind,
    output logic [7:0]       loss_count,
    output logic [15:0]      loss_stamp,

    output logic             read_valid,
    output logic [2:0]       read_carrier,
    output logic [7:0]       read_address,
    output logic             read_issue,
    output logic             select_valid,
    output logic [2:0]       select_carrier,
    output logic             stream_valid,
    output logic             stream_first,
    output logic             stream_last,
    output logic             stream_fi,

    output logic             start_block,
    output logic [7:0]       start_choice,
    output logic [2:0]       job_carrier,
    output logic [23:0]      job_position,
    output logic             job_tracking,
    output logic [7:0]       job_sosf_index,
    output logic [2:0]       job_bin,
    output logic [18:0]      job_reference_re,
    output logic [18:0]      job_reference_im,
    output logic [15:0]      job_stamp,

    output logic [31:0]      skipped_count,
    output logic [31:0]      blocks_count
);

    localparam int HALF_LANES = NUM_LANES / 2;
    localparam logic [23:0] BLOCK_SPAN = 24'(NUM_LANES + 268);
    localparam logic [23:0] LANE_STEP = 24'(NUM_LANES);
    localparam logic [23:0] FIELD_FIRST = 24'd270;
    localparam logic [23:0] FIELD_LAST = 24'd719;
    localparam logic [6:0] SLOT_CYCLES = 7'd72;
    localparam logic [3:0] CREDITS = 4'd8;

    // A job has lost its data when W - first > 248 as a signed 22-bit difference, so first - W lies in
    // 0x200001 to 0x3FFF07. For a block offset u = p + N + 268 - 4W that is the range below.
    localparam logic [23:0] LOST_LOW = 24'h800004 + BLOCK_SPAN;
    localparam logic [23:0] LOST_HIGH = 24'hFFFC1F + BLOCK_SPAN;
    localparam logic [21:0] FIELD_LOST_LOW = 22'h200001;
    localparam logic [21:0] FIELD_LOST_HIGH = 22'h3FFF07;

    // Per carrier, u is the position of the last symbol of the carrier's next block minus 4W: the acquisition
    // block in ACQUIRE and the tracking block in LOCKED. The block is complete when u is negative, and the
    // distance of a jump is ~u, so every start condition is a compare against a constant.
    logic [7:0][23:0] block_offset;
    logic [7:0]       offset_lost;
    logic [7:0]       advance;
    logic [7:0]       tracking_in_flight;

    logic [7:0]       write_hit;
    logic [7:0]       block_complete;
    logic [7:0]       block_lost;
    logic [7:0]       acquire;
    logic [7:0]       trackable;
    logic [7:0]       jump;
    logic [7:0]       track_ready;
    logic [7:0]       acquire_ready;

    logic [7:0][7:0]  lost_tracking_count;
    logic [7:0][7:0]  lost_fi_count;

    logic [7:0]       fi_pending;
    logic [7:0][2:0]  fi_pending_bin;
    logic [7:0][18:0] fi_pending_reference_re;
    logic [7:0][18:0] fi_pending_reference_im;
    logic [7:0][23:0] fi_first_offset;
    logic [7:0]       fi_complete;
    logic [7:0]       fi_first_lost;
    logic             fi_busy;
    logic             reading_restarted;
    logic             deciding_restarted;
    logic [2:0]       deciding_carrier;
    logic             fi_restarted;
    logic [2:0]       fi_running_carrier;
    logic             last_block_read;

    logic [3:0]       credits;
    logic [6:0]       slot_count;
    logic [2:0]       round_robin;

    logic [6:0]       read_remaining;
    logic             read_first;
    logic             read_fi;

    // Add with a parallel-prefix carry, for the sums that close a cycle
    function automatic logic [31:0] fast_sum(input logic [31:0] first, input logic [31:0] second);
        logic [31:0] carry_generate;
        logic [31:0] carry_propagate;
        logic [31:0] half_sum;
        half_sum = first ^ second;
        carry_generate = first & second;
        carry_propagate = half_sum;
        for (int distance = 1; distance < 32; distance = distance * 2) begin
            for (int i = 31; i >= distance; i--) begin
                carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - distance]);
                carry_propagate[i] = carry_propagate[i] & carry_propagate[i - distance];
            end
        end
        return half_sum ^ {carry_generate[30:0], 1'b0};
    endfunction

    // Keep an own copy of the carrier enables beside the start logic
    // It loads from the same source in the same cycles as the core's configuration copy, so both hold the same
    // value in every cycle.
    logic       enable_clock;
    logic [7:0] carrier_enable;

    sfd_clock_gate enable_clock_gate (
        .clk         (clk),
        .enable      (configuration_load),
        .test_enable (scan_enable),
        .gated_clock (enable_clock)
    );

    always_ff @(posedge enable_clock) begin
        carrier_enable <= enable_source;
    end

    // Take the writes of this cycle, decoded by the ingress
    assign write_hit = write_select;

    // Evaluate the start conditions of each carrier's next block
    // In the cycle after a start the offset of the started carrier is stale, so the loss tests skip it. The start
    // tests need no such mask, because the read stream is busy in that cycle and no job can start.
    for (genvar c = 0; c < 8; c++) begin : block_state
        assign block_complete[c] = block_offset[c][23] && !offset_lost[c];
        assign block_lost[c] = offset_lost[c] && !advance[c];

        assign acquire[c] = carrier_enable[c] && !locked[c];
        assign trackable[c] = carrier_enable[c] && locked[c] && !tracking_in_flight[c];
        assign jump[c] = acquire[c] && block_lost[c];
        assign tracking_lost[c] = trackable[c] && block_lost[c];
        assign track_ready[c] = trackable[c] && block_complete[c];
        assign acquire_ready[c] = acquire[c] && block_complete[c];
    end

    // Evaluate each carrier's pending FI job, whose offsets are q + 270 - 4W and q + 719 - 4W
    logic [7:0] fi_enabled;
    logic [7:0] fi_lost;
    logic [7:0] fi_ready;

    for (genvar c = 0; c < 8; c++) begin : fi_state
        assign fi_enabled[c] = fi_pending[c] && carrier_enable[c];
        assign fi_lost[c] = fi_enabled[c] && fi_first_lost[c];
        assign fi_ready[c] = fi_enabled[c] && fi_complete[c] && !fi_first_lost[c] && !fi_busy;
    end

    // Choose the FI job of the lowest carrier
    logic [7:0] fi_choice;
    logic [2:0] fi_carrier_choice;

    always_comb begin
        fi_choice = 8'd0;
        fi_carrier_choice = 3'd0;
        for (int c = 7; c >= 0; c--) begin
            if (fi_ready[c]) begin
                fi_choice = 8'd1 << c;
                fi_carrier_choice = 3'(c);
            end
        end
    end

    // Choose the tracking block of the lowest carrier
    logic [7:0] track_choice;

    always_comb begin
        track_choice = 8'd0;
        for (int c = 7; c >= 0; c--) begin
            if (track_ready[c]) begin
                track_choice = 8'd1 << c;
            end
        end
    end

    // Choose the acquisition block in round-robin order
    // The first ready carrier from the pointer on wins, else the first ready carrier from 0.
    logic [7:0] acquire_choice;
    logic [7:0] acquire_upper;
    logic [7:0] upper_choice;
    logic [7:0] lower_choice;

    assign acquire_upper = acquire_ready & (8'hFF << round_robin);

    always_comb begin
        upper_choice = 8'd0;
        lower_choice = 8'd0;
        for (int c = 7; c >= 0; c--) begin
            if (acquire_upper[c]) begin
                upper_choice = 8'd1 << c;
            end
            if (acquire_ready[c]) begin
                lower_choice = 8'd1 << c;
            end
        end
    end

    assign acquire_choice = (|acquire_upper) ? upper_choice : lower_choice;

    // Apply the start priority
    logic       credit_free;
    logic       can_start;
    logic       slot_open;
    logic       start_track;
    logic       start_fi;
    logic       start_acquire;
    logic       start_any;
    logic [7:0] block_choice;
    logic [2:0] block_carrier;

    assign credit_free = credits != 4'd0;
    assign slot_open = slot_count == SLOT_CYCLES;
    assign can_start = !read_valid && credit_free;
    assign start_track = can_start && slot_open && (|track_ready);
    assign start_fi = can_start && !start_track && (|fi_ready);
    assign start_acquire = can_start && !start_track && !start_fi && slot_open && (|acquire_ready);
    assign start_block = start_track || start_acquire;
    assign start_any = start_block || start_fi;

    assign block_choice = (slot_open && (|track_ready)) ? track_choice : acquire_choice;
    assign start_choice = block_choice;

    always_comb begin
        block_carrier = 3'd0;
        for (int c = 0; c < 8; c++) begin
            if (block_choice[c]) begin
                block_carrier = 3'(c);
            end
        end
    end

    // Pick the first nonzero lost-job count
    logic [15:0] loss_nonzero;
    logic [15:0] loss_choice;
    logic        loss_issue;

    for (genvar c = 0; c < 8; c++) begin : loss_decode
        assign loss_nonzero[2 * c] = lost_tracking_count[c] != 8'd0;
        assign loss_nonzero[2 * c + 1] = lost_fi_count[c] != 8'd0;
    end

    always_comb begin
        loss_choice = 16'd0;
        for (int index = 15; index >= 0; index--) begin
            if (loss_nonzero[index]) begin
                loss_choice = 16'd1 << index;
            end
        end
    end

    assign loss_issue = !start_any && credit_free && (|loss_nonzero);

    // Form the loss report
    always_comb begin
        loss_carrier = 3'd0;
        loss_kind = 1'b0;
        loss_count = 8'd0;
        for (int c = 0; c < 8; c++) begin
            if (loss_choice[2 * c]) begin
                loss_carrier = 3'(c);
                loss_count = lost_tracking_count[c];
            end
            if (loss_choice[2 * c + 1]) begin
                loss_carrier = 3'(c);
                loss_kind = 1'b1;
                loss_count = lost_fi_count[c];
            end
        end
    end

    assign loss_valid = loss_issue;
    assign loss_stamp = cycle_count;

    // Count report credits
    logic       fi_discard;
    logic [1:0] credit_gain;

    assign fi_report_valid = fi_result_valid && carrier_enable[fi_carrier] && !fi_restarted;
    assign fi_discard = fi_result_valid && !fi_report_valid;
    assign credit_gain = 2'(report_leave) + 2'(decision_credit_return) + 2'(fi_discard);

    always_ff @(posedge clk) begin
        if (reset) begin
            credits <= CREDITS;
        end else begin
            credits <= credits + 4'(credit_gain) - 4'(start_any || loss_issue);
        end
    end

    // Time the block slot
    always_ff @(posedge clk) begin
        if (reset) begin
            slot_count <= SLOT_CYCLES;
        end else if (start_block) begin
            slot_count <= 7'd1;
        end else if (!slot_open) begin
            slot_count <= slot_count + 7'd1;
        end
    end

    // Advance the round-robin pointer
    always_ff @(posedge clk) begin
        if (reset) begin
            round_robin <= 3'd0;
        end else if (start_acquire) begin
            round_robin <= block_carrier + 3'd1;
        end
    end

    // Loss ranges of a block offset, also after the write of the cycle
    function automatic logic block_lost_at(input logic [23:0] offset);
        return offset >= LOST_LOW && offset <= LOST_HIGH;
    endfunction

    function automatic logic written_block_lost_at(input logic [23:0] offset);
        return offset >= LOST_LOW + 24'd4 && offset <= LOST_HIGH + 24'd4;
    endfunction

    function automatic logic field_lost_at(input logic [21:0] word_offset);
        return word_offset >= FIELD_LOST_LOW && word_offset <= FIELD_LOST_HIGH;
    endfunction

    function automatic logic written_field_lost_at(input logic [21:0] word_offset);
        return word_offset >= FIELD_LOST_LOW + 22'd1 && word_offset <= FIELD_LOST_HIGH + 22'd1;
    endfunction

    function automatic logic [47:0] carry_save(input logic [23:0] first, input logic [23:0] second, input logic [23:0] third);
        logic [23:0] sum;
        logic [23:0] carry;
        sum = first ^ second ^ third;
        carry = ((first & second) | (first & third) | (second & third)) << 1;
        return {carry, sum};
    endfunction

    function automatic logic [23:0] sum_of_three(input logic [23:0] first, input logic [23:0] second, input logic [23:0] third);
        logic [47:0] terms;
        terms = carry_save(first, second, third);
        return 24'(fast_sum(32'(terms[23:0]), 32'(terms[47:24])));
    endfunction

    // Form the position terms of a decision two cycles before it
    // Each base holds q or p plus the constants of its case, with 1 added for the count term below. The power
    // detector's best lane and hit stand from then on.
    logic        early_clock;
    logic [23:0] length_base;
    logic [23:0] end_base;
    logic [23:0] fi_first_base;
    logic [23:0] fi_last_base;
    logic [23:0] ahead_position;
    logic [7:0]  early_select;
    logic [7:0]  decision_select;
    logic        enabled_ahead;
    logic        written_ahead;
    logic        prior_write;
    logic [21:0] count_ahead;
    logic [21:0] count_ahead_next;

    assign ahead_position = result_position + 24'(result_best_lane);

    // Take the deciding carrier in every cycle, since it stands from the block's last word on
    always_ff @(posedge clk) begin
        early_select <= result_select;
    end

    sfd_clock_gate early_clock_gate (
        .clk         (clk),
        .enable      (result_early | reset),
        .test_enable (scan_enable),
        .gated_clock (early_clock)
    );

    // Take the word count as it will stand in the cycle before the decision, and the write that steps it then
    // The count follows the word counter's own rule, with the enable of the next cycle from its copy's load and
    // the write of the next cycle from the ingress's request.
    assign enabled_ahead = configuration_load ? |(early_select & enable_source) : |(early_select & carrier_enable);
    assign written_ahead = !reset && |(early_select & write_request);

    always_comb begin
        count_ahead_next = 22'd0;
        for (int c = 0; c < 8; c++) begin
            if (early_select[c] && carrier_enable[c]) begin
                count_ahead_next = word_count[c] + 22'(write_hit[c]);
            end
        end
    end

    always_ff @(posedge early_clock) begin
        if (reset) begin
            decision_select <= 8'd0;
            prior_write <= 1'b0;
        end else begin
            decision_select <= early_select;
            prior_write <= enabled_ahead && written_ahead;
        end
    end

    always_ff @(posedge early_clock) begin
        count_ahead <= enabled_ahead ? count_ahead_next : 22'd0;
        if (result_ahead_hit) begin
            length_base <= ahead_position + BLOCK_SPAN - 24'(HALF_LANES) + 24'd1;
        end else begin
            length_base <= result_position + BLOCK_SPAN + 24'd1;
        end
        end_base <= result_position + LANE_STEP + BLOCK_SPAN + 24'd1;
        fi_first_base <= ahead_position + FIELD_FIRST + 24'd1;
        fi_last_base <= ahead_position + FIELD_LAST + 24'd1;
    end

    // Subtract 4W in the cycle before the decision, with W as it will stand in the decision cycle
    // Every sum but the one with SF_LENGTH is then final up to the write of the decision cycle, so its loss
    // range is taken here for both cases of that write.
    logic        ahead_clock;
    logic [23:0] count_term;
    logic [23:0] prior_write_term;
    logic [23:0] length_partial;
    logic [23:0] length_bias_partial;
    logic [23:0] short_partial;
    logic        short_lost;
    logic        short_written_lost;
    logic [23:0] fi_first_partial;
    logic        fi_first_partial_lost;
    logic        fi_first_written_lost;
    logic [23:0] fi_last_partial;

    assign count_term = ~{count_ahead, 2'b00};
    assign prior_write_term = prior_write ? 24'hFFFFFC : 24'd0;

    sfd_clock_gate ahead_clock_gate (
        .clk         (clk),
        .enable      (result_ahead | reset),
        .test_enable (scan_enable),
        .gated_clock (ahead_clock)
    );

    // Take the SF_LENGTH and the kind of the decision in the cycle before it
    // The configuration copy loads its source at the end of a cycle with configuration_load, so the source
    // gives the value that stands in the decision cycle then. A decision that applies moves the carrier's
    // offset unless it is an acquisition block without a hit or without a valid estimate.
    logic [23:0] standing_length;
    logic [23:0] loading_length;
    logic        decision_moves;
    logic        decision_tracking;
    logic        decision_write;

    always_comb begin
        standing_length = 24'd0;
        loading_length = 24'd0;
        for (int c = 0; c < 8; c++) begin
            if (decision_select[c]) begin
                standing_length = standing_length | superframe_length[c];
                loading_length = loading_length | length_source[c];
            end
        end
    end

    always_ff @(posedge ahead_clock) begin
        decision_length <= configuration_load ? loading_length : standing_length;
        decision_tracking <= result_tracking;
        decision_moves <= result_tracking || (result_estimate_valid && result_ahead_hit);
    end

    always_ff @(posedge ahead_clock) begin
        if (reset) begin
            decision_write <= 1'b0;
        end else begin
            decision_write <= |(decision_select & write_request);
        end
    end

    always_ff @(posedge ahead_clock) begin
        logic [47:0] length_terms;
        logic [23:0] short_sum;
        logic [23:0] fi_first_sum;

        length_terms = carry_save(length_base, count_term, prior_write_term);
        short_sum = sum_of_three(end_base, count_term, prior_write_term);
        fi_first_sum = sum_of_three(fi_first_base, count_term, prior_write_term);

        length_partial <= 24'(fast_sum(32'(length_terms[23:0]), 32'(length_terms[47:24])));
        length_bias_partial <= sum_of_three(length_terms[23:0], length_terms[47:24], -LOST_LOW);
        short_partial <= short_sum;
        short_lost <= block_lost_at(short_sum);
        short_written_lost <= written_block_lost_at(short_sum);
        fi_first_partial <= fi_first_sum;
        fi_first_partial_lost <= field_lost_at(fi_first_sum[23:2]);
        fi_first_written_lost <= written_field_lost_at(fi_first_sum[23:2]);
        fi_last_partial <= sum_of_three(fi_last_base, count_term, prior_write_term);
    end

    // Form the carrier's new offset at a block decision, and the offsets of a new FI job
    // A hit gives q + SF_LENGTH - N/2, a miss that keeps the lock p + SF_LENGTH, since the tracking block
    // sits at e - N/2, and a miss that ends it p + N. The sum with SF_LENGTH is also formed less the low end of
    // the loss range, so its loss test needs no full compare.
    logic        decision_ends_lock;
    logic [23:0] decision_write_term;
    logic [23:0] length_offset;
    logic [23:0] length_bias;
    logic        length_lost;
    logic [23:0] decision_offset;
    logic        decision_lost;
    logic [23:0] new_fi_first_offset;
    logic        new_fi_first_lost;
    logic [23:0] new_fi_last_offset;

    assign decision_ends_lock = |(miss_ends_lock & decision_select) && !result_hit;

    assign decision_write_term = decision_write ? 24'hFFFFFC : 24'd0;
    assign length_offset = sum_of_three(length_partial, decision_length, decision_write_term);
    assign length_bias = sum_of_three(length_bias_partial, decision_length, decision_write_term);
    assign length_lost = length_bias <= LOST_HIGH - LOST_LOW;

    always_comb begin
        if (decision_ends_lock) begin
            decision_offset = decision_write ? short_partial - 24'd4 : short_partial;
            decision_lost = decision_write ? short_written_lost : short_lost;
        end else begin
            decision_offset = length_offset;
            decision_lost = length_lost;
        end
    end

    assign new_fi_first_offset = decision_write ? fi_first_partial - 24'd4 : fi_first_partial;
    assign new_fi_first_lost = decision_write ? fi_first_written_lost : fi_first_partial_lost;
    assign new_fi_last_offset = decision_write ? fi_last_partial - 24'd4 : fi_last_partial;

    // Update each carrier's block offset
    logic fi_create;

    assign fi_create = decision_lock || decision_track_hit;

    for (genvar c = 0; c < 8; c++) begin : block_update
        logic        decided;
        logic [23:0] write_term;
        logic [47:0] length_terms;
        logic [23:0] length_step;
        logic [23:0] short_step;
        logic [23:0] lost_step;
        logic [23:0] written_step;

        assign decided = result_valid && decision_select[c] && decision_moves && carrier_enable[c]
                         && !deciding_restarted && (decision_tracking ? locked[c] : !locked[c]);

        // Step a lost tracking block by N if it ends the lock, by SF_LENGTH if not
        // Both sums are formed, so the miss limit only selects one. The step by N also advances an
        // acquisition block in the cycle after its start.
        assign write_term = write_hit[c] ? 24'hFFFFFC : 24'd0;
        assign length_terms = carry_save(block_offset[c], superframe_length[c], write_term);
        assign length_step = 24'(fast_sum(32'(length_terms[23:0]), 32'(length_terms[47:24])));
        assign short_step = block_offset[c] + (write_hit[c] ? LANE_STEP - 24'd4 : LANE_STEP);
        assign lost_step = miss_ends_lock[c] ? short_step : length_step;

        // Step the offset of a written carrier
        assign written_step = block_offset[c] - 24'd4;

        // Choose the new offset, with the decision last because it comes last
        logic        cleared;
        logic [23:0] kept_offset;
        logic [23:0] next_offset;
        logic        next_lost;

        assign cleared = reset || !carrier_enable[c];

        always_comb begin
            if (cleared) begin
                kept_offset = BLOCK_SPAN;
            end else if (jump[c]) begin
                kept_offset = write_hit[c] ? 24'hFFFFFB : 24'hFFFFFF;
            end else if (tracking_lost[c]) begin
                kept_offset = lost_step;
            end else if (advance[c]) begin
                kept_offset = short_step;
            end else if (write_hit[c]) begin
                kept_offset = written_step;
            end else begin
                kept_offset = block_offset[c];
            end
        end

        assign next_offset = (decided && !cleared) ? decision_offset : kept_offset;
        assign next_lost = (decided && !cleared) ? decision_lost : block_lost_at(kept_offset);

        // Register the loss range of the new offset with it
        always_ff @(posedge clk) begin
            block_offset[c] <= next_offset;
            offset_lost[c] <= next_lost;
        end

        // Hold the acquisition step for one cycle after a start
        // A decision that rewrites the offset in the start cycle cancels the step, which would land on the new
        // tracking offset.
        always_ff @(posedge clk) begin
            if (reset) begin
                advance[c] <= 1'b0;
            end else begin
                advance[c] <= start_acquire && block_choice[c] && !(decided && !cleared);
            end
        end

        // Mark the tracking block that awaits its decision
        always_ff @(posedge clk) begin
            if (reset) begin
                tracking_in_flight[c] <= 1'b0;
            end else if (start_track && block_choice[c]) begin
                tracking_in_flight[c] <= 1'b1;
            end else if (result_valid && result_tracking && decision_select[c]) begin
                tracking_in_flight[c] <= 1'b0;
            end
        end
    end

    // Count skipped offsets
    // The count is kept as a sum word and a carry word, so the jumps of a cycle only pass carry-save adders, and
    // one adder forms the count for the status register.
    function automatic logic [63:0] compress(input logic [31:0] first, input logic [31:0] second, input logic [31:0] third);
        logic [31:0] sum;
        logic [31:0] carry;
        sum = first ^ second ^ third;
        carry = ((first & second) | (first & third) | (second & third)) << 1;
        return {carry, sum};
    endfunction

    logic [31:0] skipped_sum;
    logic [31:0] skipped_carry;
    logic [63:0] skipped_next;

    always_comb begin
        logic [9:0][31:0] operand;
        logic [6:0][31:0] level_1;
        logic [4:0][31:0] level_2;
        logic [3:0][31:0] level_3;
        logic [2:0][31:0] level_4;

        for (int c = 0; c < 8; c++) begin
            operand[c] = jump[c] ? {8'd0, ~block_offset[c]} : 32'd0;
        end
        operand[8] = skipped_sum;
        operand[9] = skipped_carry;
        level_1[1:0] = compress(operand[0], operand[1], operand[2]);
        level_1[3:2] = compress(operand[3], operand[4], operand[5]);
        level_1[5:4] = compress(operand[6], operand[7], operand[8]);
        level_1[6] = operand[9];
        level_2[1:0] = compress(level_1[0], level_1[1], level_1[2]);
        level_2[3:2] = compress(level_1[3], level_1[4], level_1[5]);
        level_2[4] = level_1[6];
        level_3[1:0] = compress(level_2[0], level_2[1], level_2[2]);
        level_3[3:2] = {level_2[4], level_2[3]};
        level_4[1:0] = compress(level_3[0], level_3[1], level_3[2]);
        level_4[2] = level_3[3];
        skipped_next = compress(level_4[0], level_4[1], level_4[2]);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            skipped_sum <= 32'd0;
            skipped_carry <= 32'd0;
        end else begin
            skipped_sum <= skipped_next[31:0];
            skipped_carry <= skipped_next[63:32];
        end
    end

    assign skipped_count = fast_sum(skipped_sum, skipped_carry);

    // Count block starts
    // The next count is formed from the count alone, so the late start signal only enables its clock. It is
    // stale in the cycle after a start, when the busy read stream keeps any block from starting.
    logic        blocks_clock;
    logic [31:0] blocks_following;

    sfd_clock_gate blocks_clock_gate (
        .clk         (clk),
        .enable      (reset || start_block),
        .test_enable (scan_enable),
        .gated_clock (blocks_clock)
    );

    always_ff @(posedge blocks_clock) begin
        if (reset) begin
            blocks_count <= 32'd0;
        end else begin
            blocks_count <= blocks_following;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            blocks_following <= 32'd1;
        end else begin
            blocks_following <= blocks_count + 32'd1;
        end
    end

    // Count lost jobs
    // A new FI job replaces a pending one of its own carrier that neither starts nor is lost in the cycle.
    logic [7:0] fi_create_select;
    logic [7:0] fi_start_select;
    logic [7:0] fi_replaced;

    assign fi_create_select = fi_create ? decision_select : 8'd0;
    assign fi_start_select = start_fi ? fi_choice : 8'd0;
    assign fi_replaced = fi_create_select & fi_enabled & ~fi_start_select & ~fi_lost;

    // Each count is stepped ahead of the late report and loss decisions, which then only select.
    for (genvar c = 0; c < 8; c++) begin : loss_count_update
        logic       tracking_cleared;
        logic       fi_cleared;
        logic       fi_loss;
        logic [7:0] tracking_step;
        logic [7:0] fi_step;

        assign tracking_cleared = loss_issue && loss_choice[2 * c];
        assign fi_cleared = loss_issue && loss_choice[2 * c + 1];
        assign fi_loss = fi_lost[c] || fi_replaced[c];
        assign tracking_step = (lost_tracking_count[c] == 8'hFF) ? 8'hFF : lost_tracking_count[c] + 8'd1;
        assign fi_step = (lost_fi_count[c] == 8'hFF) ? 8'hFF : lost_fi_count[c] + 8'd1;

        always_ff @(posedge clk) begin
            if (reset || !carrier_enable[c]) begin
                lost_tracking_count[c] <= 8'd0;
                lost_fi_count[c] <= 8'd0;
            end else begin
                if (tracking_cleared) begin
                    lost_tracking_count[c] <= 8'(tracking_lost[c]);
                end else if (tracking_lost[c]) begin
                    lost_tracking_count[c] <= tracking_step;
                end
                if (fi_cleared) begin
                    lost_fi_count[c] <= 8'(fi_loss);
                end else if (fi_loss) begin
                    lost_fi_count[c] <= fi_step;
                end
            end
        end
    end

    // Keep one pending FI job per carrier
    // The offsets are reset, although no output uses them without a pending job, so that a four-state simulation
    // of the netlist carries no unknown into the loss flags.
    for (genvar c = 0; c < 8; c++) begin : fi_job
        logic        started;
        logic        created;
        logic [23:0] first_kept;
        logic [23:0] last_kept;
        logic        descriptor_clock;

        assign started = fi_start_select[c];
        assign created = fi_create_select[c];

        always_ff @(posedge clk) begin
            if (reset) begin
                fi_pending[c] <= 1'b0;
            end else if (created) begin
                fi_pending[c] <= 1'b1;
            end else if (started || fi_lost[c] || !carrier_enable[c]) begin
                fi_pending[c] <= 1'b0;
            end
        end

        // Step the first offset and register its loss range, and whether the last word is written
        // The last offset is the first plus 449, so q + 719 - 4W is negative when the job is complete. Both sums
        // are formed from the register, so the write only selects one.
        assign first_kept = write_hit[c] ? fi_first_offset[c] - 24'd4 : fi_first_offset[c];
        assign last_kept = write_hit[c] ? fi_first_offset[c] + (FIELD_LAST - FIELD_FIRST - 24'd4)
                                        : fi_first_offset[c] + (FIELD_LAST - FIELD_FIRST);

        always_ff @(posedge clk) begin
            if (reset) begin
                fi_first_offset[c] <= '0;
                fi_first_lost[c] <= 1'b0;
            end else if (created) begin
                fi_first_offset[c] <= new_fi_first_offset;
                fi_first_lost[c] <= new_fi_first_lost;
            end else begin
                fi_first_offset[c] <= first_kept;
                fi_first_lost[c] <= field_lost_at(first_kept[23:2]);
            end
            if (reset) begin
                fi_complete[c] <= 1'b0;
            end else if (created) begin
                fi_complete[c] <= new_fi_last_offset[23];
            end else begin
                fi_complete[c] <= last_kept[23];
            end
        end

        sfd_clock_gate fi_descriptor_gate (
            .clk         (clk),
            .enable      (created),
            .test_enable (scan_enable),
            .gated_clock (descriptor_clock)
        );

        logic [2:0]  bin;
        logic [18:0] reference_re;
        logic [18:0] reference_im;

        always_ff @(posedge descriptor_clock) begin
            bin <= result_bin;
            reference_re <= result_reference_re;
            reference_im <= result_reference_im;
        end

        assign fi_pending_bin[c] = bin;
        assign fi_pending_reference_re[c] = reference_re;
        assign fi_pending_reference_im[c] = reference_im;
    end

    // Select the descriptor of the FI job that starts
    // The field's position is q = u + 4W - 270 for its first offset u, so its first address is formed like a
    // block's.
    logic [7:0][7:0] fi_first_address;
    logic [23:0]     fi_start_offset;
    logic [21:0]     fi_start_count;
    logic [7:0]      fi_start_address;
    logic [2:0]      fi_start_bin;
    logic [18:0] fi_start_reference_re;
    logic [18:0] fi_start_reference_im;

    for (genvar c = 0; c < 8; c++) begin : fi_address
        assign fi_first_address[c] = fi_first_offset[c][9:2] + word_count[c][7:0];
    end

    always_comb begin
        fi_start_offset = 24'd0;
        fi_start_count = 22'd0;
        fi_start_address = 8'd0;
        fi_start_bin = 3'd0;
        fi_start_reference_re = 19'd0;
        fi_start_reference_im = 19'd0;
        for (int c = 0; c < 8; c++) begin
            if (fi_choice[c]) begin
                fi_start_offset = fi_start_offset | fi_first_offset[c];
                fi_start_count = fi_start_count | word_count[c];
                fi_start_address = fi_start_address | fi_first_address[c];
                fi_start_bin = fi_start_bin | fi_pending_bin[c];
                fi_start_reference_re = fi_start_reference_re | fi_pending_reference_re[c];
                fi_start_reference_im = fi_start_reference_im | fi_pending_reference_im[c];
            end
        end
    end

    // Mark the FI unit busy from its start to its result
    always_ff @(posedge clk) begin
        if (reset) begin
            fi_busy <= 1'b0;
        end else if (start_fi) begin
            fi_busy <= 1'b1;
        end else if (fi_result_valid) begin
            fi_busy <= 1'b0;
        end
    end

    // Mark a job whose carrier is disabled in any cycle after its start
    // A block is followed from its start to its last read, and from then to its decision, so that the next block
    // can start before it is decided; the previous block's decision always comes before the next block's last read.
    // The FI unit runs one job at a time, from its start to its result. The enable of the decision cycle itself is
    // tested where the result is taken.
    assign last_block_read = read_issue && read_remaining == 7'd1 && !read_fi;

    always_ff @(posedge clk) begin
        if (reset) begin
            reading_restarted <= 1'b0;
            deciding_restarted <= 1'b0;
            deciding_carrier <= 3'd0;
            fi_restarted <= 1'b0;
            fi_running_carrier <= 3'd0;
        end else begin
            if (start_block) begin
                reading_restarted <= 1'b0;
            end else begin
                reading_restarted <= reading_restarted || !carrier_enable[job_carrier];
            end
            if (last_block_read) begin
                deciding_restarted <= reading_restarted || !carrier_enable[job_carrier];
                deciding_carrier <= job_carrier;
            end else begin
                deciding_restarted <= deciding_restarted || !carrier_enable[deciding_carrier];
            end
            if (start_fi) begin
                fi_restarted <= 1'b0;
                fi_running_carrier <= fi_carrier_choice;
            end else begin
                fi_restarted <= fi_restarted || !carrier_enable[fi_running_carrier];
            end
        end
    end

    assign result_restarted = deciding_restarted;

    // Form each carrier's first address before the choice is known
    // The first word of a block at p is p / 4, and p = u - (N + 268) + 4W.
    logic [7:0][7:0] first_address;

    logic [7:0][6:0] block_length;

    for (genvar c = 0; c < 8; c++) begin : address
        logic [9:0] first_symbol;

        assign first_symbol = block_offset[c][9:0] - BLOCK_SPAN[9:0];
        assign first_address[c] = first_symbol[9:2] + word_count[c][7:0];
        assign block_length[c] = 7'((10'(first_symbol[1:0]) + 10'(BLOCK_SPAN)) >> 2) + 7'd1;
    end

    // Select the first word and length of the starting job
    logic [23:0] chosen_offset;
    logic [21:0] chosen_count;
    logic [7:0]  block_address;
    logic [6:0]  block_words;
    logic [6:0]  field_words;
    logic [2:0]  start_carrier;
    logic [7:0]  start_address;
    logic [6:0]  start_words;

    always_comb begin
        chosen_offset = 24'd0;
        chosen_count = 22'd0;
        block_address = 8'd0;
        block_words = 7'd0;
        for (int c = 0; c < 8; c++) begin
            if (block_choice[c]) begin
                chosen_offset = chosen_offset | block_offset[c];
                chosen_count = chosen_count | word_count[c];
                block_address = block_address | first_address[c];
                block_words = block_words | block_length[c];
            end
        end
    end
    assign field_words = 7'((10'(fi_start_offset[1:0]) + 10'(FIELD_LAST - FIELD_FIRST)) >> 2) + 7'd1;

    assign start_carrier = start_fi ? fi_carrier_choice : block_carrier;
    assign start_address = start_fi ? fi_start_address : block_address;
    assign start_words = start_fi ? field_words : block_words;

    // Sequence the reads and stall for writes to the same SRAM
    assign read_issue = read_valid && !(write_valid && write_carrier == read_carrier);

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            read_carrier <= 3'd0;
            read_address <= 8'd0;
            read_remaining <= 7'd0;
            read_first <= 1'b0;
            read_fi <= 1'b0;
        end else if (start_any) begin
            read_valid <= 1'b1;
            read_carrier <= start_carrier;
            read_address <= start_address;
            read_remaining <= start_words;
            read_first <= 1'b1;
            read_fi <= start_fi;
        end else if (read_issue) begin
            read_valid <= read_remaining != 7'd1;
            read_address <= read_address + 8'd1;
            read_remaining <= read_remaining - 7'd1;
            read_first <= 1'b0;
        end
    end

    // Carry the read sideband to the bank mux select and the mux output
    logic [7:1]      stage_valid;
    logic [7:1]      stage_first;
    logic [7:1]      stage_last;
    logic [7:1]      stage_fi;
    logic [3:1][2:0] stage_carrier;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= 7'd0;
            stage_first <= 7'd0;
            stage_last <= 7'd0;
            stage_fi <= 7'd0;
            stage_carrier <= '0;
        end else begin
            stage_valid <= {stage_valid[6:1], read_issue};
            stage_first <= {stage_first[6:1], read_issue && read_first};
            stage_last <= {stage_last[6:1], read_issue && read_remaining == 7'd1};
            stage_fi <= {stage_fi[6:1], read_issue && read_fi};
            stage_carrier <= {stage_carrier[2:1], read_carrier};
        end
    end

    assign select_valid = stage_valid[3];
    assign select_carrier = stage_carrier[3];
    assign stream_valid = stage_valid[7];
    assign stream_first = stage_first[7];
    assign stream_last = stage_last[7];
    assign stream_fi = stage_fi[7];

    // Stamp the job at its last read, four cycles after that read was at the SRAM pins
    logic stamp_clock;

    sfd_clock_gate stamp_clock_gate (
        .clk         (clk),
        .enable      (stage_last[6]),
        .test_enable (scan_enable),
        .gated_clock (stamp_clock)
    );

    always_ff @(posedge stamp_clock) begin
        job_stamp <= cycle_count - 16'd4;
    end

    // Capture the job descriptor at the start
    // The position is formed from the captured offset and word count, so it stands from cycle a+1.
    logic        descriptor_clock;
    logic        reference_clock;
    logic [23:0] start_offset;
    logic [21:0] start_count;
    logic        start_was_block;

    // The gate opens in every cycle in which a job could start, from registers alone, and the late start signal
    // selects the load at the registers, whose clock comes later than the gate's.
    sfd_clock_gate descriptor_clock_gate (
        .clk         (clk),
        .enable      (can_start | reset),
        .test_enable (scan_enable),
        .gated_clock (descriptor_clock)
    );

    // Every carrier's SOSF index is taken at the start, and the job's carrier selects one after it, because the
    // carrier is known late in the start cycle.
    logic [7:0][7:0] start_sosf_index;

    always_ff @(posedge descriptor_clock) begin
        if (reset) begin
            job_carrier <= 3'd0;
        end else if (start_any) begin
            job_carrier <= start_carrier;
        end
    end

    always_ff @(posedge descriptor_clock) begin
        if (reset || start_any) begin
            job_tracking <= start_track;
            start_sosf_index <= sosf_index;
            start_offset <= start_fi ? fi_start_offset : chosen_offset;
            start_count <= start_fi ? fi_start_count : chosen_count;
            start_was_block <= !start_fi;
        end
    end

    assign job_sosf_index = start_sosf_index[job_carrier];
    assign job_position = start_offset + {start_count, 2'b00} - (start_was_block ? BLOCK_SPAN : FIELD_FIRST);

    sfd_clock_gate reference_clock_gate (
        .clk         (clk),
        .enable      (start_fi),
        .test_enable (scan_enable),
        .gated_clock (reference_clock)
    );

    always_ff @(posedge reference_clock) begin
        job_bin <= fi_start_bin;
        job_reference_re <= fi_start_reference_re;
        job_reference_im <= fi_start_reference_im;
    end

endmodule
