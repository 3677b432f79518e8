// Segment serializer and frequency rotator

module sfd_rotator #(
    parameter int NUM_LANES = 9
) (
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       scan_enable,
    input  logic [NUM_LANES-1:0][13:0] holding_re,
    input  logic [NUM_LANES-1:0][13:0] holding_im,
    input  logic [NUM_LANES-1:0]       holding_full,
    output logic [NUM_LANES-1:0]       holding_take,
    output logic                       rotated_valid,
    output logic [NUM_LANES-1:0]       rotated_select,
    output logic                       accumulate_valid,
    output logic [NUM_LANES-1:0]       accumulate_ahead,
    output logic [4:0][15:0]           rotated_re,
    output logic [4:0][15:0]           rotated_im
);

    localparam int LANE_BITS = $clog2(NUM_LANES);

    logic [LANE_BITS-1:0]  pointer;
    logic [2:0]            segment;
    logic                  ready;

    logic                  serial_valid;
    logic [NUM_LANES-1:0]  serial_select;
    logic [5:0]            serial_segment;
    logic [13:0]           serial_re;
    logic [13:0]           serial_im;

    logic                  product_valid;
    logic [NUM_LANES-1:0]  product_select;
    logic                  product_load;
    logic [13:0]           direct_re;
    logic [13:0]           direct_im;
    logic [15:0]           first_rr;
    logic [15:0]           first_ii;
    logic [15:0]           first_ri;
    logic [15:0]           first_ir;
    logic [15:0]           second_rr;
    logic [15:0]           second_ii;
    logic [15:0]           second_ri;
    logic [15:0]           second_ir;

    logic                  serial_clock;
    logic                  product_clock;
    logic                  rotated_clock;

    // Rows of x c for the coefficient c of a column (0: cr of |b| = 1, 1: ci of |b| = 1, 2: cr of |b| = 2,
    // 3: ci of |b| = 2) in segment m. Each coefficient is written in signed digits, so that the product
    // is a sum of at most four shifted copies of x. A negative digit enters as the ones' complement of
    // its copy, and the missing +1 is added to the rounding constant 128.
    function automatic logic [119:0] coefficient_rows(input logic signed [23:0] value,
                                                      input logic [1:0] column,
                                                      input logic [2:0] m);
        logic signed [23:0] row0;
        logic signed [23:0] row1;
        logic signed [23:0] row2;
        logic signed [23:0] row3;
        logic signed [23:0] constant;
        row0 = '0;
        row1 = '0;
        row2 = '0;
        row3 = '0;
        constant = '0;
        case ({column, m})
            5'd0: begin
                // 248 = 256 - 8
                row0 = value <<< 8;
                row1 = ~(value <<< 3);
                constant = 24'sd129;
            end
            5'd1: begin
                // 182 = 256 - 64 - 8 - 2
                row0 = value <<< 8;
                row1 = ~(value <<< 6);
                row2 = ~(value <<< 3);
                row3 = ~(value <<< 1);
                constant = 24'sd131;
            end
            5'd2: begin
                // 68 = 64 + 4
                row0 = value <<< 6;
                row1 = value <<< 2;
                constant = 24'sd128;
            end
            5'd3: begin
                // -65 = -64 - 1
                row0 = ~(value <<< 6);
                row1 = ~value;
                constant = 24'sd130;
            end
            5'd4: begin
                // -180 = -256 + 64 + 16 - 4
                row0 = ~(value <<< 8);
                row1 = value <<< 6;
                row2 = value <<< 4;
                row3 = ~(value <<< 2);
                constant = 24'sd130;
            end
            5'd5: begin
                // -247 = -256 + 8 + 1
                row0 = ~(value <<< 8);
                row1 = value <<< 3;
                row2 = value;
                constant = 24'sd129;
            end
            5'd8: begin
                // -65 = -64 - 1
                row0 = ~(value <<< 6);
                row1 = ~value;
                constant = 24'sd130;
            end
            5'd9: begin
                // -180 = -256 + 64 + 16 - 4
                row0 = ~(value <<< 8);
                row1 = value <<< 6;
                row2 = value <<< 4;
                row3 = ~(value <<< 2);
                constant = 24'sd130;
            end
            5'd10: begin
                // -247 = -256 + 8 + 1
                row0 = ~(value <<< 8);
                row1 = value <<< 3;
                row2 = value;
                constant = 24'sd129;
            end
            5'd11: begin
                // -248 = -256 + 8
                row0 = ~(value <<< 8);
                row1 = value <<< 3;
                constant = 24'sd129;
            end
            5'd12: begin
                // -182 = -256 + 64 + 8 + 2
                row0 = ~(value <<< 8);
                row1 = value <<< 6;
                row2 = value <<< 3;
                row3 = value <<< 1;
                constant = 24'sd129;
            end
            5'd13: begin
                // -68 = -64 - 4
                row0 = ~(value <<< 6);
                row1 = ~(value <<< 2);
                constant = 24'sd130;
            end
            5'd16: begin
                // 223 = 256 - 32 - 1
                row0 = value <<< 8;
                row1 = ~(value <<< 5);
                row2 = ~value;
                constant = 24'sd130;
            end
            5'd17: begin
                // 3 = 4 - 1
                row0 = value <<< 2;
                row1 = ~value;
                constant = 24'sd129;
            end
            5'd18: begin
                // -220 = -256 + 32 + 4
                row0 = ~(value <<< 8);
                row1 = value <<< 5;
                row2 = value <<< 2;
                constant = 24'sd129;
            end
            5'd19: begin
                // -223 = -256 + 32 + 1
                row0 = ~(value <<< 8);
                row1 = value <<< 5;
                row2 = value;
                constant = 24'sd129;
            end
            5'd20: begin
                // -3 = -4 + 1
                row0 = ~(value <<< 2);
                row1 = value;
                constant = 24'sd129;
            end
            5'd21: begin
                // 220 = 256 - 32 - 4
                row0 = value <<< 8;
                row1 = ~(value <<< 5);
                row2 = ~(value <<< 2);
                constant = 24'sd130;
            end
            5'd24: begin
                // -125 = -128 + 4 - 1
                row0 = ~(value <<< 7);
                row1 = value <<< 2;
                row2 = ~value;
                constant = 24'sd130;
            end
            5'd25: begin
                // -256 = -256
                row0 = ~(value <<< 8);
                constant = 24'sd129;
            end
            5'd26: begin
                // -131 = -128 - 4 + 1
                row0 = ~(value <<< 7);
                row1 = ~(value <<< 2);
                row2 = value;
                constant = 24'sd130;
            end
            5'd27: begin
                // 125 = 128 - 4 + 1
                row0 = value <<< 7;
                row1 = ~(value <<< 2);
                row2 = value;
                constant = 24'sd129;
            end
            5'd28: begin
                // 256 = 256
                row0 = value <<< 8;
                constant = 24'sd128;
            end
            5'd29: begin
                // 131 = 128 + 4 - 1
                row0 = value <<< 7;
                row1 = value <<< 2;
                row2 = ~value;
                constant = 24'sd129;
            end
            default: begin
                constant = '0;
            end
        endcase
        return {row0, row1, row2, row3, constant};
    endfunction

    // R(x c) in the segment that the one-hot select names
    // The select is a register, so each segment's rows need no decode and the flow can copy it for fan-out.
    function automatic logic [15:0] rounded_product(input logic [13:0] x,
                                                    input logic [1:0] column,
                                                    input logic [5:0] segment_select);
        logic [119:0] rows;
        logic [23:0]  total;
        rows = '0;
        for (int m = 0; m < 6; m++) begin
            rows = rows | ({120{segment_select[m]}} & coefficient_rows(24'($signed(x)), column, 3'(m)));
        end
        total = rows[119:96] + rows[95:72] + rows[71:48] + rows[47:24] + rows[23:0];
        return total[23:8];
    endfunction

    // Visit the lanes in order, waiting for each held segment
    assign ready = holding_full[pointer];

    always_comb begin
        holding_take = '0;
        holding_take[pointer] = ready;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pointer <= '0;
            segment <= '0;
            serial_valid <= 1'b0;
        end else begin
            serial_valid <= ready;
            if (ready) begin
                if (pointer == LANE_BITS'(NUM_LANES - 1)) begin
                    pointer <= '0;
                    segment <= (segment == 3'd5) ? 3'd0 : segment + 3'd1;
                end else begin
                    pointer <= pointer + 1'b1;
                end
            end
        end
    end

    // Take the segment sum
    sfd_clock_gate serial_gate (
        .clk         (clk),
        .enable      (ready | reset),
        .test_enable (scan_enable),
        .gated_clock (serial_clock)
    );

    always_ff @(posedge serial_clock) begin
        if (reset) begin
            serial_segment <= 6'd0;
        end else begin
            serial_segment <= 6'd1 << segment;
        end
    end

    always_ff @(posedge serial_clock) begin
        serial_select <= holding_take;
        serial_re <= holding_re[pointer];
        serial_im <= holding_im[pointer];
    end

    // Form xr cr, xi ci, xr ci and xi cr for each |b|, rounded
    sfd_clock_gate product_gate (
        .clk         (clk),
        .enable      (serial_valid),
        .test_enable (scan_enable),
        .gated_clock (product_clock)
    );

    always_ff @(posedge product_clock) begin
        product_select <= serial_select;
        product_load <= serial_segment[0];
        direct_re <= serial_re;
        direct_im <= serial_im;
        first_rr <= rounded_product(serial_re, 2'd0, serial_segment);
        first_ii <= rounded_product(serial_im, 2'd1, serial_segment);
        first_ri <= rounded_product(serial_re, 2'd1, serial_segment);
        first_ir <= rounded_product(serial_im, 2'd0, serial_segment);
        second_rr <= rounded_product(serial_re, 2'd2, serial_segment);
        second_ii <= rounded_product(serial_im, 2'd3, serial_segment);
        second_ri <= rounded_product(serial_re, 2'd3, serial_segment);
        second_ir <= rounded_product(serial_im, 2'd2, serial_segment);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            product_valid <= 1'b0;
            rotated_valid <= 1'b0;
        end else begin
            product_valid <= serial_valid;
            rotated_valid <= product_valid;
        end
    end

    // Combine the products into bins -2 to +2
    sfd_clock_gate rotated_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_enable),
        .gated_clock (rotated_clock)
    );

    // Name the lane whose sums the next rotated sums add to, one cycle ahead; segment 0 names none
    assign accumulate_valid = product_valid;
    assign accumulate_ahead = product_load ? '0 : product_select;

    always_ff @(posedge rotated_clock) begin
        rotated_select <= product_select;
        rotated_re[0] <= second_rr + second_ii;
        rotated_im[0] <= second_ir - second_ri;
        rotated_re[1] <= first_rr + first_ii;
        rotated_im[1] <= first_ir - first_ri;
        rotated_re[2] <= 16'($signed(direct_re));
        rotated_im[2] <= 16'($signed(direct_im));
        rotated_re[3] <= first_rr - first_ii;
        rotated_im[3] <= first_ri + first_ir;
        rotated_re[4] <= second_rr - second_ii;
        rotated_im[4] <= second_ri + second_ir;
    end

endmodule
