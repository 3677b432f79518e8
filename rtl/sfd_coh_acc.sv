// Coherent accumulator

module sfd_coh_acc #(
    parameter int NUM_LANES = 9,
    localparam int READ_CYCLES = (5 * NUM_LANES + 2) / 3
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_enable,
    input  logic                 rotated_valid,
    input  logic [NUM_LANES-1:0] rotated_select,
    input  logic                 accumulate_valid,
    input  logic [NUM_LANES-1:0] accumulate_ahead,
    input  logic [4:0][15:0]     rotated_re,
    input  logic [4:0][15:0]     rotated_im,
    input  logic [READ_CYCLES-1:0] read_select,
    output logic [2:0][18:0]     read_re,
    output logic [2:0][18:0]     read_im
);

    localparam int CELLS = 5 * NUM_LANES;

    logic [NUM_LANES-1:0][4:0][18:0] sum_re;
    logic [NUM_LANES-1:0][4:0][18:0] sum_im;
    logic [4:0][18:0]                lane_re;
    logic [4:0][18:0]                lane_im;
    logic [4:0][18:0]                next_re;
    logic [4:0][18:0]                next_im;

    // Read the lane's five bins one cycle ahead; segment 0 selects no lane, so it loads
    // The serializer takes the lanes in turn, so the lane that is read was not written in the cycle of the read.
    logic             held_clock;
    logic [4:0][18:0] held_re;
    logic [4:0][18:0] held_im;

    always_comb begin
        lane_re = '0;
        lane_im = '0;
        for (int k = 0; k < NUM_LANES; k++) begin
            lane_re = lane_re | (sum_re[k] & {95{accumulate_ahead[k]}});
            lane_im = lane_im | (sum_im[k] & {95{accumulate_ahead[k]}});
        end
    end

    sfd_clock_gate held_gate (
        .clk         (clk),
        .enable      (accumulate_valid),
        .test_enable (scan_enable),
        .gated_clock (held_clock)
    );

    always_ff @(posedge held_clock) begin
        held_re <= lane_re;
        held_im <= lane_im;
    end

    // Add the rotated sums to the lane's five bins
    always_comb begin
        for (int i = 0; i < 5; i++) begin
            next_re[i] = held_re[i] + 19'($signed(rotated_re[i]));
            next_im[i] = held_im[i] + 19'($signed(rotated_im[i]));
        end
    end

    // Store each lane behind its own clock gate
    for (genvar k = 0; k < NUM_LANES; k++) begin : lane
        logic             lane_clock;
        logic [4:0][18:0] stored_re;
        logic [4:0][18:0] stored_im;

        sfd_clock_gate sum_gate (
            .clk         (clk),
            .enable      (rotated_valid & rotated_select[k]),
            .test_enable (scan_enable),
            .gated_clock (lane_clock)
        );

        always_ff @(posedge lane_clock) begin
            stored_re <= next_re;
            stored_im <= next_im;
        end

        assign sum_re[k] = stored_re;
        assign sum_im[k] = stored_im;
    end

    // Read three cells a cycle in lane-major, bin order
    for (genvar s = 0; s < 3; s++) begin : slot
        logic [READ_CYCLES:0][18:0] chain_re;
        logic [READ_CYCLES:0][18:0] chain_im;

        assign chain_re[0] = '0;
        assign chain_im[0] = '0;

        for (genvar j = 0; j < READ_CYCLES; j++) begin : read_cycle
            if (3 * j + s < CELLS) begin : existing
                assign chain_re[j+1] = chain_re[j] | (sum_re[(3*j+s)/5][(3*j+s)%5] & {19{read_select[j]}});
                assign chain_im[j+1] = chain_im[j] | (sum_im[(3*j+s)/5][(3*j+s)%5] & {19{read_select[j]}});
            end else begin : missing
                assign chain_re[j+1] = chain_re[j];
                assign chain_im[j+1] = chain_im[j];
            end
        end

        assign read_re[s] = chain_re[READ_CYCLES];
        assign read_im[s] = chain_im[READ_CYCLES];
    end

endmodule
