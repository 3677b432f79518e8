// Search controller

module sfd_search_ctrl #(
    parameter int NUM_LANES = 9
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_enable,

    input  logic [7:0]       carrier_enable,
    input  logic [7:0][7:0]  sosf_index,
    input  logic [7:0][23:0] superframe_length,
    input  logic [7:0][21:0] word_count,
    input  logic             write_valid,
    input  logic [2:0]       write_carrier,
    input  logic [15:0]      cycle_count,

    input  logic [7:0]       locked,
    input  logic [7:0]       miss_ends_lock,
    output logic [7:0]       tracking_lost,

    input  logic             result_valid,
    input  logic             result_hit,
    input  logic [3:0]       result_lane,
    input  logic [2:0]       result_bin,
    input  logic [18:0]      result_reference_re,
    input  logic [18:0]      result_reference_im,
    input  logic [2:0]       result_carrier,
    input  logic [23:0]      result_position,
    input  logic             result_tracking,
    input  logic             decision_lock,
    input  logic             decision_track_hit,
    input  logic             decision_track_miss,
    input  logic             decision_credit_return,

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
    output logic [7:0]       start_select,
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

    logic             fi_pending;
    logic [2:0]       fi_pending_carrier;
    logic [23:0]      fi_pending_position;
    logic [2:0]       fi_pending_bin;
    logic [18:0]      fi_pending_reference_re;
    logic [18:0]      fi_pending_reference_im;
    logic [23:0]      fi_offset;
    logic             fi_busy;

    logic [3:0]       credits;
    logic [6:0]       slot_count;
    logic [2:0]       round_robin;

    logic [6:0]       read_remaining;
    logic             read_first;
    logic             read_fi;

    // Decode writes of this cycle
    for (genvar c = 0; c < 8; c++) begin : write_decode
        assign write_hit[c] = write_valid && write_carrier == 3'(c);
    end

    // Evaluate the start conditions of each carrier's next block
    for (genvar c = 0; c < 8; c++) begin : block_state
        assign block_complete[c] = block_offset[c][23] && !advance[c];
        assign block_lost[c] = block_offset[c] >= LOST_LOW && block_offset[c] <= LOST_HIGH && !advance[c];

        assign acquire[c] = carrier_enable[c] && !locked[c];
        assign trackable[c] = carrier_enable[c] && locked[c] && !tracking_in_flight[c];
        assign jump[c] = acquire[c] && block_lost[c];
        assign tracking_lost[c] = trackable[c] && block_lost[c];
        assign track_ready[c] = trackable[c] && block_complete[c] && !block_lost[c];
        assign acquire_ready[c] = acquire[c] && block_complete[c] && !block_lost[c];
    end

    // Evaluate the pending FI job, whose offset is q - 4W
    logic        fi_enabled;
    logic        fi_complete;
    logic        fi_lost;
    logic        fi_ready;
    logic [23:0] fi_last_offset;
    logic [23:0] fi_first_offset;

    assign fi_enabled = fi_pending && carrier_enable[fi_pending_carrier];
    assign fi_last_offset = fi_offset + FIELD_LAST;
    assign fi_first_offset = fi_offset + FIELD_FIRST;
    assign fi_complete = fi_last_offset[23];
    assign fi_lost = fi_enabled && fi_first_offset[23:2] >= FIELD_LOST_LOW && fi_first_offset[23:2] <= FIELD_LOST_HIGH;
    assign fi_ready = fi_enabled && fi_complete && !fi_lost && !fi_busy;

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
    logic [7:0] acquire_choice;

    always_comb begin
        acquire_choice = 8'd0;
        for (int step = 7; step >= 0; step--) begin
            if (acquire_ready[3'(round_robin + 3'(step))]) begin
                acquire_choice = 8'd1 << 3'(round_robin + 3'(step));
            end
        end
    end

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
    assign start_fi = can_start && !start_track && fi_ready;
    assign start_acquire = can_start && !start_track && !start_fi && slot_open && (|acquire_ready);
    assign start_block = start_track || start_acquire;
    assign start_any = start_block || start_fi;

    assign block_choice = (slot_open && (|track_ready)) ? track_choice : acquire_choice;
    assign start_select = block_choice & {8{start_block}};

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

    assign fi_report_valid = fi_result_valid && carrier_enable[fi_carrier];
    assign fi_discard = fi_result_valid && !carrier_enable[fi_carrier];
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

    // Form the carrier's new offset at a block decision, and the offset of a new FI job
    // Both fold p + k and -4W' into one carry-save sum, because the decision arrives late in the cycle. A hit
    // gives q + SF_LENGTH - N/2, and the FI job q. A miss that keeps the lock gives p + SF_LENGTH, since the
    // tracking block sits at e - N/2, and a miss that ends it gives p + N.
    logic [21:0] decision_count;
    logic        decision_write;
    logic [23:0] decision_length;
    logic        decision_ends_lock;
    logic [23:0] decision_offset;
    logic [23:0] new_fi_offset;
    logic [23:0] new_fi_position;

    assign decision_count = word_count[result_carrier];
    assign decision_write = write_hit[result_carrier];
    assign decision_length = superframe_length[result_carrier];
    assign decision_ends_lock = miss_ends_lock[result_carrier];

    always_comb begin
        logic [23:0] count_term;
        logic [23:0] lane_term;
        logic [23:0] write_constant;
        logic [23:0] short_constant;
        logic [23:0] length_constant;
        logic [23:0] sum_1;
        logic [23:0] carry_1;
        logic [23:0] short_sum;
        logic [23:0] short_carry;
        logic [23:0] fi_sum;
        logic [23:0] fi_carry;
        logic [23:0] sum_2;
        logic [23:0] carry_2;
        logic [23:0] sum_3;
        logic [23:0] carry_3;
        logic [23:0] short_offset;
        logic [23:0] length_offset;

        count_term = ~{decision_count, 2'b00};
        if (result_hit) begin
            lane_term = 24'(result_lane);
        end else if (decision_ends_lock) begin
            lane_term = LANE_STEP;
        end else begin
            lane_term = 24'(HALF_LANES);
        end
        write_constant = decision_write ? 24'hFFFFFD : 24'd1;
        short_constant = write_constant + BLOCK_SPAN;
        length_constant = short_constant - 24'(HALF_LANES);

        sum_1 = result_position ^ lane_term ^ count_term;
        carry_1 = ((result_position & lane_term) | (result_position & count_term) | (lane_term & count_term)) << 1;

        fi_sum = sum_1 ^ carry_1 ^ write_constant;
        fi_carry = ((sum_1 & carry_1) | (sum_1 & write_constant) | (carry_1 & write_constant)) << 1;
        new_fi_offset = fi_sum + fi_carry;

        short_sum = sum_1 ^ carry_1 ^ short_constant;
        short_carry = ((sum_1 & carry_1) | (sum_1 & short_constant) | (carry_1 & short_constant)) << 1;
        short_offset = short_sum + short_carry;

        sum_2 = sum_1 ^ carry_1 ^ decision_length;
        carry_2 = ((sum_1 & carry_1) | (sum_1 & decision_length) | (carry_1 & decision_length)) << 1;
        sum_3 = sum_2 ^ carry_2 ^ length_constant;
        carry_3 = ((sum_2 & carry_2) | (sum_2 & length_constant) | (carry_2 & length_constant)) << 1;
        length_offset = sum_3 + carry_3;

        decision_offset = (!result_hit && decision_ends_lock) ? short_offset : length_offset;
    end

    assign new_fi_position = result_position + 24'(result_lane);

    // Step the offset of the written carrier and of the carrier that started an acquisition block
    // At most one carrier is written and one advances in a cycle, so they share one adder each.
    logic [23:0] written_offset;
    logic [23:0] advanced_offset;
    logic        advanced_write;
    logic [23:0] written_step;
    logic [23:0] advanced_step;

    always_comb begin
        written_offset = 24'd0;
        advanced_offset = 24'd0;
        advanced_write = 1'b0;
        for (int c = 0; c < 8; c++) begin
            if (write_hit[c]) begin
                written_offset = written_offset | block_offset[c];
            end
            if (advance[c]) begin
                advanced_offset = advanced_offset | block_offset[c];
                advanced_write = advanced_write | write_hit[c];
            end
        end
    end

    assign written_step = written_offset - 24'd4;
    assign advanced_step = advanced_offset + (advanced_write ? LANE_STEP - 24'd4 : LANE_STEP);

    // Update each carrier's block offset
    logic fi_create;

    assign fi_create = decision_lock || decision_track_hit;

    for (genvar c = 0; c < 8; c++) begin : block_update
        logic        decided;
        logic [23:0] step;
        logic [23:0] write_term;
        logic [23:0] sum;
        logic [23:0] carry;
        logic [23:0] lost_step;

        assign decided = result_carrier == 3'(c) && (fi_create || decision_track_miss);

        // Step a lost tracking block by N if it ends the lock, by SF_LENGTH if not
        // The operands do not depend on the loss, so the sum is ready when the loss is known.
        assign step = miss_ends_lock[c] ? LANE_STEP : superframe_length[c];
        assign write_term = write_hit[c] ? 24'hFFFFFC : 24'd0;
        assign sum = block_offset[c] ^ step ^ write_term;
        assign carry = ((block_offset[c] & step) | (block_offset[c] & write_term) | (step & write_term)) << 1;
        assign lost_step = sum + carry;

        always_ff @(posedge clk) begin
            if (reset || !carrier_enable[c]) begin
                block_offset[c] <= BLOCK_SPAN;
            end else if (decided) begin
                block_offset[c] <= decision_offset;
            end else if (jump[c]) begin
                block_offset[c] <= write_hit[c] ? 24'hFFFFFB : 24'hFFFFFF;
            end else if (tracking_lost[c]) begin
                block_offset[c] <= lost_step;
            end else if (advance[c]) begin
                block_offset[c] <= advanced_step;
            end else if (write_hit[c]) begin
                block_offset[c] <= written_step;
            end
        end

        // Hold the acquisition step for one cycle after a start
        always_ff @(posedge clk) begin
            if (reset) begin
                advance[c] <= 1'b0;
            end else begin
                advance[c] <= start_acquire && block_choice[c];
            end
        end

        // Mark the tracking block that awaits its decision
        always_ff @(posedge clk) begin
            if (reset) begin
                tracking_in_flight[c] <= 1'b0;
            end else if (start_track && block_choice[c]) begin
                tracking_in_flight[c] <= 1'b1;
            end else if (result_valid && result_tracking && result_carrier == 3'(c)) begin
                tracking_in_flight[c] <= 1'b0;
            end
        end
    end

    // Count skipped offsets
    // The jumps of a cycle are reduced to two carry-save vectors that join the count in the next cycle. The count
    // presented adds them, so it includes every jump of the cycles before.
    logic [26:0] pending_sum;
    logic [26:0] pending_carry;
    logic [31:0] skipped_base;
    logic [26:0] jump_sum;
    logic [26:0] jump_carry;

    function automatic logic [53:0] compress(input logic [26:0] first, input logic [26:0] second, input logic [26:0] third);
        logic [26:0] sum;
        logic [26:0] carry;
        sum = first ^ second ^ third;
        carry = ((first & second) | (first & third) | (second & third)) << 1;
        return {carry, sum};
    endfunction

    always_comb begin
        logic [7:0][26:0] operand;
        logic [5:0][26:0] level_1;
        logic [3:0][26:0] level_2;
        logic [2:0][26:0] level_3;

        for (int c = 0; c < 8; c++) begin
            operand[c] = jump[c] ? {3'd0, ~block_offset[c]} : 27'd0;
        end
        level_1[1:0] = compress(operand[0], operand[1], operand[2]);
        level_1[3:2] = compress(operand[3], operand[4], operand[5]);
        level_1[5:4] = {operand[7], operand[6]};
        level_2[1:0] = compress(level_1[0], level_1[1], level_1[2]);
        level_2[3:2] = compress(level_1[3], level_1[4], level_1[5]);
        level_3[1:0] = compress(level_2[0], level_2[1], level_2[2]);
        level_3[2] = level_2[3];
        {jump_carry, jump_sum} = compress(level_3[0], level_3[1], level_3[2]);
    end

    assign skipped_count = skipped_base + 32'(pending_sum) + 32'(pending_carry);

    always_ff @(posedge clk) begin
        if (reset) begin
            skipped_base <= 32'd0;
            pending_sum <= 27'd0;
            pending_carry <= 27'd0;
        end else begin
            skipped_base <= skipped_count;
            pending_sum <= jump_sum;
            pending_carry <= jump_carry;
        end
    end

    // Count block starts
    // The toggle mask depends on the count alone, so the late start signal only gates the last gate of each bit.
    logic [31:0] blocks_toggle;

    assign blocks_toggle[0] = 1'b1;

    for (genvar i = 1; i < 32; i++) begin : blocks_carry
        assign blocks_toggle[i] = &blocks_count[i - 1:0];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            blocks_count <= 32'd0;
        end else begin
            blocks_count <= blocks_count ^ (blocks_toggle & {32{start_block}});
        end
    end

    // Count lost jobs
    logic fi_replaced;

    assign fi_replaced = fi_create && fi_enabled && !start_fi && !fi_lost;

    for (genvar c = 0; c < 8; c++) begin : loss_count_update
        logic [7:0] tracking_base;
        logic [7:0] fi_base;
        logic       fi_loss;

        assign tracking_base = (loss_issue && loss_choice[2 * c]) ? 8'd0 : lost_tracking_count[c];
        assign fi_base = (loss_issue && loss_choice[2 * c + 1]) ? 8'd0 : lost_fi_count[c];
        assign fi_loss = (fi_lost || fi_replaced) && fi_pending_carrier == 3'(c);

        always_ff @(posedge clk) begin
            if (reset || !carrier_enable[c]) begin
                lost_tracking_count[c] <= 8'd0;
                lost_fi_count[c] <= 8'd0;
            end else begin
                lost_tracking_count[c] <= (tracking_lost[c] && tracking_base != 8'hFF) ? tracking_base + 8'd1 : tracking_base;
                lost_fi_count[c] <= (fi_loss && fi_base != 8'hFF) ? fi_base + 8'd1 : fi_base;
            end
        end
    end

    // Keep the pending FI job
    logic fi_clock;

    always_ff @(posedge clk) begin
        if (reset) begin
            fi_pending <= 1'b0;
        end else if (fi_create) begin
            fi_pending <= 1'b1;
        end else if (start_fi || fi_lost || !carrier_enable[fi_pending_carrier]) begin
            fi_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (fi_create) begin
            fi_offset <= new_fi_offset;
        end else if (write_hit[fi_pending_carrier]) begin
            fi_offset <= fi_offset - 24'd4;
        end
    end

    sfd_clock_gate fi_clock_gate (
        .clk         (clk),
        .enable      (fi_create),
        .test_enable (scan_enable),
        .gated_clock (fi_clock)
    );

    always_ff @(posedge fi_clock) begin
        fi_pending_carrier <= result_carrier;
        fi_pending_position <= new_fi_position;
        fi_pending_bin <= result_bin;
        fi_pending_reference_re <= result_reference_re;
        fi_pending_reference_im <= result_reference_im;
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

    // Form each carrier's first address before the choice is known
    // The first word of a block at p is p / 4, and p = u - (N + 268) + 4W.
    logic [7:0][7:0] first_address;

    for (genvar c = 0; c < 8; c++) begin : address
        logic [9:0] first_symbol;

        assign first_symbol = block_offset[c][9:0] - BLOCK_SPAN[9:0];
        assign first_address[c] = first_symbol[9:2] + word_count[c][7:0];
    end

    // Select the first word and length of the starting job
    logic [23:0] chosen_offset;
    logic [21:0] chosen_count;
    logic [7:0]  block_address;
    logic [1:0]  block_phase;
    logic [6:0]  block_words;
    logic [9:0]  field_start;
    logic [6:0]  field_words;
    logic [2:0]  start_carrier;
    logic [7:0]  start_address;
    logic [6:0]  start_words;

    always_comb begin
        chosen_offset = 24'd0;
        chosen_count = 22'd0;
        block_address = 8'd0;
        for (int c = 0; c < 8; c++) begin
            if (block_choice[c]) begin
                chosen_offset = chosen_offset | block_offset[c];
                chosen_count = chosen_count | word_count[c];
                block_address = block_address | first_address[c];
            end
        end
    end

    assign block_phase = chosen_offset[1:0] - BLOCK_SPAN[1:0];
    assign block_words = 7'((10'(block_phase) + 10'(BLOCK_SPAN)) >> 2) + 7'd1;
    assign field_start = fi_pending_position[9:0] + 10'(FIELD_FIRST);
    assign field_words = 7'((10'(field_start[1:0]) + 10'(FIELD_LAST - FIELD_FIRST)) >> 2) + 7'd1;

    assign start_carrier = start_fi ? fi_pending_carrier : block_carrier;
    assign start_address = start_fi ? field_start[9:2] : block_address;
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

    sfd_clock_gate descriptor_clock_gate (
        .clk         (clk),
        .enable      (start_any),
        .test_enable (scan_enable),
        .gated_clock (descriptor_clock)
    );

    always_ff @(posedge descriptor_clock) begin
        job_carrier <= start_carrier;
        job_tracking <= start_track;
        job_sosf_index <= sosf_index[start_carrier];
        start_offset <= start_fi ? fi_pending_position : chosen_offset;
        start_count <= start_fi ? 22'd0 : chosen_count;
        start_was_block <= !start_fi;
    end

    assign job_position = start_offset + {start_count, 2'b00} - (start_was_block ? BLOCK_SPAN : 24'd0);

    sfd_clock_gate reference_clock_gate (
        .clk         (clk),
        .enable      (start_fi),
        .test_enable (scan_enable),
        .gated_clock (reference_clock)
    );

    always_ff @(posedge reference_clock) begin
        job_bin <= fi_pending_bin;
        job_reference_re <= fi_pending_reference_re;
        job_reference_im <= fi_pending_reference_im;
    end

endmodule
