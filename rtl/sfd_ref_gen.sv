// Reference window generator

module sfd_ref_gen #(
    parameter int NUM_LANES = 9
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   scan_enable,
    input  logic                   block_word,
    input  logic                   block_first,
    input  logic [1:0]             job_phase,
    input  logic [7:0]             job_sosf_index,
    output logic                   word_valid,
    output logic                   word_first,
    output logic [NUM_LANES+2:0]   window_reference,
    output logic [NUM_LANES+2:0]   window_inside,
    output logic [NUM_LANES+2:0]   window_end
);

    // Window bit u of word t is SOSF symbol n = 4t - (p mod 4) - (NUM_LANES - 1) + u.
    localparam int WIDTH = NUM_LANES + 3;

    logic [7:0]       sosf_index;
    logic [8:0]       position;
    logic [5:0]       phase;
    logic [8:0]       code;

    logic [3:0]       new_reference;
    logic [3:0]       new_inside;
    logic [3:0]       new_end;
    logic [3:0]       new_code;
    logic [5:0]       phase_step;

    logic [WIDTH-1:0] start_reference;
    logic [WIDTH-1:0] start_inside;
    logic [8:0]       start_code;

    logic             window_clock;

    // Scrambling code at n = -9 to 3, extended below 0 by its own recurrence
    function automatic logic code_at(input int n);
        logic [12:0] table_bits;
        table_bits = 13'b1111_0000_1111_0;
        return table_bits[n + 9];
    endfunction

    // Compute the four symbols that enter the window
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic [8:0] symbol;
            symbol = position + 9'(i);
            new_code[i] = code[i] ^ code[i+4];
            new_inside[i] = symbol <= 9'd269;
            new_end[i] = new_inside[i] && phase + 6'(i) == 6'd44;
            new_reference[i] = (^(sosf_index & symbol[7:0])) ^ new_code[i];
        end
    end

    assign phase_step = (phase >= 6'd41) ? phase - 6'd41 : phase + 6'd4;

    // Build the first window from p mod 4 and the index
    always_comb begin
        start_inside = '0;
        start_reference = '0;
        start_code = '0;
        for (int phase_value = 0; phase_value < 4; phase_value++) begin
            if (job_phase == 2'(phase_value)) begin
                for (int u = 0; u < WIDTH; u++) begin
                    start_inside[u] = u - phase_value - (NUM_LANES - 1) >= 0;
                    case (u - phase_value - (NUM_LANES - 1))
                        0:       start_reference[u] = 1'b1;
                        1:       start_reference[u] = !job_sosf_index[0];
                        2:       start_reference[u] = !job_sosf_index[1];
                        3:       start_reference[u] = !(job_sosf_index[0] ^ job_sosf_index[1]);
                        default: start_reference[u] = 1'b0;
                    endcase
                end
                for (int j = 0; j < 9; j++) begin
                    start_code[j] = code_at(j - 5 - phase_value);
                end
            end
        end
    end

    // Slide the window by one word
    sfd_clock_gate window_gate (
        .clk         (clk),
        .enable      (block_word | reset),
        .test_enable (scan_enable),
        .gated_clock (window_clock)
    );

    always_ff @(posedge window_clock) begin
        if (reset) begin
            word_first <= 1'b0;
            window_reference <= '0;
            window_inside <= '0;
        end else if (block_first) begin
            word_first <= 1'b1;
            window_reference <= start_reference;
            window_inside <= start_inside;
        end else begin
            word_first <= 1'b0;
            window_reference <= {new_reference, window_reference[WIDTH-1:4]};
            window_inside <= {new_inside, window_inside[WIDTH-1:4]};
        end
    end

    always_ff @(posedge window_clock) begin
        if (block_first) begin
            sosf_index <= job_sosf_index;
            position <= 9'd4 - 9'(job_phase);
            phase <= 6'd4 - 6'(job_phase);
            code <= start_code;
            window_end <= '0;
        end else begin
            position <= position + 9'd4;
            phase <= phase_step;
            code <= {new_code, code[8:4]};
            window_end <= {new_end, window_end[WIDTH-1:4]};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= block_word;
        end
    end

endmodule
