// Report formatting and output queue

module sfd_report #(
    parameter int NUM_LANES = 9
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_enable,

    input  logic        block_valid,
    input  logic        block_tracking,
    input  logic [2:0]  block_carrier,
    input  logic        block_hit,
    input  logic        block_lock_lost,
    input  logic [2:0]  block_bin,
    input  logic [3:0]  block_lane,
    input  logic [23:0] block_position,
    input  logic [2:0]  block_miss_count,
    input  logic [31:0] block_power,
    input  logic [15:0] block_stamp,

    input  logic        fi_valid,
    input  logic [2:0]  fi_carrier,
    input  logic [5:0]  fi_value,
    input  logic [23:0] fi_position,
    input  logic [22:0] fi_magnitude,
    input  logic [15:0] fi_stamp,

    input  logic        loss_valid,
    input  logic [2:0]  loss_carrier,
    input  logic        loss_kind,
    input  logic [7:0]  loss_count,
    input  logic [15:0] loss_stamp,

    input  logic        rpt_ready,
    output logic        rpt_valid,
    output logic [63:0] rpt_data,
    output logic        report_leave
);

    localparam int SLOTS = 7;
    localparam logic [3:0] HALF_LANES = 4'(NUM_LANES / 2);

    // Format the reports generated in this cycle: block, FI and loss, in order of precedence
    logic [2:0]       formed_valid;
    logic [2:0][63:0] formed_data;
    logic [2:0]       generated_valid;
    logic [2:0][63:0] generated_data;
    logic [63:0]      detect_data;
    logic [63:0]      track_data;
    logic [11:0]      fi_level;

    assign detect_data = {3'd1, block_carrier, block_bin, block_position, block_power[31:17], block_stamp};

    assign track_data = block_hit ?
        {3'd2, block_carrier, block_bin, 1'b1, 1'b0, block_position, block_lane - HALF_LANES, block_miss_count, block_power[31:26], block_stamp} :
        {3'd2, block_carrier, 3'd0, 1'b0, block_lock_lost, block_position, 4'd0, block_miss_count, 6'd0, block_stamp};

    assign fi_level = (fi_magnitude[22:21] != 2'd0) ? 12'hFFF : fi_magnitude[20:9];

    assign formed_valid = {loss_valid, fi_valid, block_valid};
    assign formed_data[0] = block_tracking ? track_data : detect_data;
    assign formed_data[1] = {3'd3, fi_carrier, fi_value, fi_position, fi_level, fi_stamp};
    assign formed_data[2] = {3'd4, loss_carrier, loss_kind, loss_count, 33'd0, loss_stamp};

    // Register the new reports before they join the waiting ones
    // The decision logic and the report buffer lie far apart, so the reports take one cycle to get here.
    always_ff @(posedge clk) begin
        if (reset) begin
            generated_valid <= 3'd0;
        end else begin
            generated_valid <= formed_valid;
        end
    end

    for (genvar k = 0; k < 3; k++) begin : arrival
        logic        arrival_clock;
        logic [63:0] data;

        sfd_clock_gate arrival_clock_gate (
            .clk         (clk),
            .enable      (formed_valid[k]),
            .test_enable (scan_enable),
            .gated_clock (arrival_clock)
        );

        always_ff @(posedge arrival_clock) begin
            data <= formed_data[k];
        end

        assign generated_data[k] = data;
    end

    // Waiting reports, each with its class and age
    logic [SLOTS-1:0]            slot_valid;
    logic [SLOTS-1:0][1:0]       slot_class;
    logic [SLOTS-1:0][63:0]      slot_data;
    logic [SLOTS-1:0][SLOTS-1:0] slot_older;

    logic        output_valid;
    logic        output_free;
    logic        output_load;
    logic        output_clock;
    logic [63:0] output_data;

    assign rpt_valid = output_valid && !reset;
    assign report_leave = rpt_valid && rpt_ready;
    assign output_free = !output_valid || rpt_ready;

    // Find the oldest waiting report of each class
    logic [2:0][SLOTS-1:0] class_oldest;
    logic [2:0]            class_waiting;

    for (genvar k = 0; k < 3; k++) begin : class_select
        for (genvar i = 0; i < SLOTS; i++) begin : candidate
            logic [SLOTS-1:0] older_same;

            for (genvar j = 0; j < SLOTS; j++) begin : other
                if (j == i) begin : self
                    assign older_same[j] = 1'b0;
                end else begin : pair
                    assign older_same[j] = slot_valid[j] && slot_class[j] == 2'(k) && slot_older[j][i];
                end
            end

            assign class_oldest[k][i] = slot_valid[i] && slot_class[i] == 2'(k) && !(|older_same);
        end

        assign class_waiting[k] = |class_oldest[k];
    end

    // Present the first report by class, waiting reports before new ones of the same class
    logic [SLOTS-1:0] take_slot;
    logic [2:0]       take_generated;

    always_comb begin
        take_slot = '0;
        take_generated = 3'd0;
        if (output_free) begin
            if (class_waiting[0]) begin
                take_slot = class_oldest[0];
            end else if (generated_valid[0]) begin
                take_generated = 3'b001;
            end else if (class_waiting[1]) begin
                take_slot = class_oldest[1];
            end else if (generated_valid[1]) begin
                take_generated = 3'b010;
            end else if (class_waiting[2]) begin
                take_slot = class_oldest[2];
            end else if (generated_valid[2]) begin
                take_generated = 3'b100;
            end
        end
    end

    assign output_load = (|take_slot) || (|take_generated);

    // Place the other new reports in the lowest free slots, block report first
    logic [2:0]            store;
    logic [2:0][SLOTS-1:0] allocate;
    logic [3:0][SLOTS-1:0] free;
    logic [SLOTS-1:0]      allocated;

    assign store = generated_valid & ~take_generated;
    assign free[0] = ~slot_valid;

    for (genvar k = 0; k < 3; k++) begin : allocation
        assign allocate[k] = store[k] ? free[k] & (~free[k] + SLOTS'(1)) : '0;
        assign free[k + 1] = free[k] & ~allocate[k];
    end

    assign allocated = allocate[0] | allocate[1] | allocate[2];

    // Update the slot state: a new report is younger than every report that stays
    logic [SLOTS-1:0]            remaining;
    logic [SLOTS-1:0][1:0]       class_next;
    logic [SLOTS-1:0][SLOTS-1:0] older_next;

    assign remaining = slot_valid & ~take_slot & ~allocated;

    for (genvar j = 0; j < SLOTS; j++) begin : slot_next
        assign class_next[j] = allocate[0][j] ? 2'd0 : allocate[1][j] ? 2'd1 : allocate[2][j] ? 2'd2 : slot_class[j];

        for (genvar i = 0; i < SLOTS; i++) begin : age
            assign older_next[i][j] = allocated[j] ? remaining[i] : allocated[i] ? 1'b0 : slot_older[i][j];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_valid <= '0;
            slot_class <= '0;
            slot_older <= '0;
        end else begin
            slot_valid <= (slot_valid & ~take_slot) | allocated;
            slot_class <= class_next;
            slot_older <= older_next;
        end
    end

    for (genvar j = 0; j < SLOTS; j++) begin : slot
        logic        slot_clock;
        logic [63:0] data;

        sfd_clock_gate slot_clock_gate (
            .clk         (clk),
            .enable      (allocated[j]),
            .test_enable (scan_enable),
            .gated_clock (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            data <= (allocate[0][j] ? generated_data[0] : 64'd0) |
                    (allocate[1][j] ? generated_data[1] : 64'd0) |
                    (allocate[2][j] ? generated_data[2] : 64'd0);
        end

        assign slot_data[j] = data;
    end

    // Load the output register
    always_comb begin
        output_data = 64'd0;
        for (int i = 0; i < SLOTS; i++) begin
            if (take_slot[i]) begin
                output_data = output_data | slot_data[i];
            end
        end
        for (int k = 0; k < 3; k++) begin
            if (take_generated[k]) begin
                output_data = output_data | generated_data[k];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            output_valid <= 1'b0;
        end else if (output_free) begin
            output_valid <= output_load;
        end
    end

    sfd_clock_gate output_clock_gate (
        .clk         (clk),
        .enable      (reset || output_load),
        .test_enable (scan_enable),
        .gated_clock (output_clock)
    );

    always_ff @(posedge output_clock) begin
        if (reset) begin
            rpt_data <= 64'd0;
        end else begin
            rpt_data <= output_data;
        end
    end

endmodule
