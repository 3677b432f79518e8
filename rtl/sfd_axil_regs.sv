// AXI4-Lite slave and registers

module sfd_axil_regs #(
    parameter int NUM_LANES = 9
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_enable,

    input  logic             s_axil_awvalid,
    output logic             s_axil_awready,
    input  logic [11:0]      s_axil_awaddr,
    input  logic             s_axil_wvalid,
    output logic             s_axil_wready,
    input  logic [31:0]      s_axil_wdata,
    input  logic [3:0]       s_axil_wstrb,
    output logic             s_axil_bvalid,
    input  logic             s_axil_bready,
    output logic [1:0]       s_axil_bresp,
    input  logic             s_axil_arvalid,
    output logic             s_axil_arready,
    input  logic [11:0]      s_axil_araddr,
    output logic             s_axil_rvalid,
    input  logic             s_axil_rready,
    output logic [31:0]      s_axil_rdata,
    output logic [1:0]       s_axil_rresp,

    input  logic             core_in_reset,
    input  logic [31:0]      skipped,
    input  logic [31:0]      blocks,
    input  logic [7:0]       locked,
    input  logic [7:0][2:0]  miss_count,
    input  logic [7:0][23:0] expected_position,
    input  logic [7:0][31:0] noise,

    output logic [7:0]       carrier_enable,
    output logic [7:0]       threshold,
    output logic [2:0]       miss_limit,
    output logic [7:0][7:0]  sosf_index,
    output logic [7:0][23:0] superframe_length
);

    localparam logic [31:0] IDENTITY = 32'h5346_0100 | 32'(NUM_LANES);
    localparam logic [7:0] THRESHOLD_RESET = 8'h80;
    localparam logic [2:0] MISS_LIMIT_RESET = 3'd3;
    localparam logic [23:0] SUPERFRAME_LENGTH_RESET = 24'd612540;

    logic idle;
    logic write_accept;
    logic read_accept;
    logic write_response;
    logic read_response;
    logic write_error_flag;
    logic read_error_flag;
    logic [31:0] read_data;

    logic        write_enable_register;
    logic        write_detect_register;
    logic [7:0]  write_sosf_register;
    logic [7:0]  write_length_register;
    logic        write_error;
    logic        per_carrier_write;

    logic [2:0]  read_carrier;
    logic [1:0]  read_register;
    logic        per_carrier_read;
    logic        core_register;
    logic        read_error;
    logic [31:0] read_value;

    logic read_clock;

    // Serve one transaction at a time, write first
    assign idle = !(write_accept || write_response || read_accept || read_response);

    always_ff @(posedge clk) begin
        if (reset) begin
            write_accept <= 1'b0;
            read_accept <= 1'b0;
            write_response <= 1'b0;
            read_response <= 1'b0;
        end else begin
            write_accept <= idle && s_axil_awvalid && s_axil_wvalid;
            read_accept <= idle && s_axil_arvalid && !(s_axil_awvalid && s_axil_wvalid);
            write_response <= write_accept || (write_response && !s_axil_bready);
            read_response <= read_accept || (read_response && !s_axil_rready);
        end
    end

    // Decode the write address
    assign per_carrier_write = s_axil_awaddr[11:7] == 5'b00010 && s_axil_awaddr[1:0] == 2'b00;
    assign write_enable_register = s_axil_awaddr == 12'h004;
    assign write_detect_register = s_axil_awaddr == 12'h008;

    for (genvar c = 0; c < 8; c++) begin : write_decode
        assign write_sosf_register[c] = per_carrier_write && s_axil_awaddr[6:4] == 3'(c) && s_axil_awaddr[3:2] == 2'd0;
        assign write_length_register[c] = per_carrier_write && s_axil_awaddr[6:4] == 3'(c) && s_axil_awaddr[3:2] == 2'd1;
    end

    assign write_error = !(write_enable_register || write_detect_register || (|write_sosf_register) || (|write_length_register));

    // Take the write response at the handshake
    always_ff @(posedge clk) begin
        if (reset) begin
            write_error_flag <= 1'b0;
        end else if (write_accept) begin
            write_error_flag <= write_error;
        end
    end

    // Hold the configuration, one clock gate a byte lane
    logic enable_clock;
    logic threshold_clock;
    logic miss_limit_clock;

    sfd_clock_gate enable_clock_gate (
        .clk         (clk),
        .enable      (reset || (write_accept && write_enable_register && s_axil_wstrb[0])),
        .test_enable (scan_enable),
        .gated_clock (enable_clock)
    );

    always_ff @(posedge enable_clock) begin
        if (reset) begin
            carrier_enable <= 8'd0;
        end else begin
            carrier_enable <= s_axil_wdata[7:0];
        end
    end

    sfd_clock_gate threshold_clock_gate (
        .clk         (clk),
        .enable      (reset || (write_accept && write_detect_register && s_axil_wstrb[0])),
        .test_enable (scan_enable),
        .gated_clock (threshold_clock)
    );

    always_ff @(posedge threshold_clock) begin
        if (reset) begin
            threshold <= THRESHOLD_RESET;
        end else begin
            threshold <= s_axil_wdata[7:0];
        end
    end

    sfd_clock_gate miss_limit_clock_gate (
        .clk         (clk),
        .enable      (reset || (write_accept && write_detect_register && s_axil_wstrb[1])),
        .test_enable (scan_enable),
        .gated_clock (miss_limit_clock)
    );

    always_ff @(posedge miss_limit_clock) begin
        if (reset) begin
            miss_limit <= MISS_LIMIT_RESET;
        end else begin
            miss_limit <= s_axil_wdata[10:8];
        end
    end

    for (genvar c = 0; c < 8; c++) begin : carrier_config
        logic       sosf_clock;
        logic [7:0] sosf;

        sfd_clock_gate sosf_clock_gate (
            .clk         (clk),
            .enable      (reset || (write_accept && write_sosf_register[c] && s_axil_wstrb[0])),
            .test_enable (scan_enable),
            .gated_clock (sosf_clock)
        );

        always_ff @(posedge sosf_clock) begin
            if (reset) begin
                sosf <= 8'd0;
            end else begin
                sosf <= s_axil_wdata[7:0];
            end
        end

        assign sosf_index[c] = sosf;

        for (genvar b = 0; b < 3; b++) begin : length_lane
            logic       length_clock;
            logic [7:0] length;

            sfd_clock_gate length_clock_gate (
                .clk         (clk),
                .enable      (reset || (write_accept && write_length_register[c] && s_axil_wstrb[b])),
                .test_enable (scan_enable),
                .gated_clock (length_clock)
            );

            always_ff @(posedge length_clock) begin
                if (reset) begin
                    length <= SUPERFRAME_LENGTH_RESET[8 * b +: 8];
                end else begin
                    length <= s_axil_wdata[8 * b +: 8];
                end
            end

            assign superframe_length[c][8 * b +: 8] = length;
        end
    end

    // Decode the read address and select the value
    assign per_carrier_read = s_axil_araddr[11:7] == 5'b00010 && s_axil_araddr[1:0] == 2'b00;
    assign read_carrier = s_axil_araddr[6:4];
    assign read_register = s_axil_araddr[3:2];

    always_comb begin
        read_value = 32'd0;
        core_register = 1'b0;
        read_error = 1'b0;
        if (per_carrier_read) begin
            case (read_register)
                2'd0: read_value = {24'd0, sosf_index[read_carrier]};
                2'd1: read_value = {8'd0, superframe_length[read_carrier]};
                2'd2: begin
                    core_register = 1'b1;
                    read_value = {expected_position[read_carrier], 4'd0, miss_count[read_carrier], locked[read_carrier]};
                end
                default: begin
                    core_register = 1'b1;
                    read_value = noise[read_carrier];
                end
            endcase
        end else begin
            case (s_axil_araddr)
                12'h000: read_value = IDENTITY;
                12'h004: read_value = {24'd0, carrier_enable};
                12'h008: read_value = {21'd0, miss_limit, threshold};
                12'h00C: read_value = {31'd0, core_in_reset};
                12'h010: begin
                    core_register = 1'b1;
                    read_value = skipped;
                end
                12'h014: begin
                    core_register = 1'b1;
                    read_value = blocks;
                end
                12'h018: begin
                    core_register = 1'b1;
                    read_value = {24'd0, locked};
                end
                default: read_error = 1'b1;
            endcase
        end

        // Refuse core registers while the core is in reset
        if (core_register && core_in_reset) begin
            read_error = 1'b1;
        end
        if (read_error) begin
            read_value = 32'd0;
        end
    end

    // Load the read response at the handshake
    sfd_clock_gate read_clock_gate (
        .clk         (clk),
        .enable      (reset || read_accept),
        .test_enable (scan_enable),
        .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock) begin
        if (reset) begin
            read_data <= 32'd0;
            read_error_flag <= 1'b0;
        end else begin
            read_data <= read_value;
            read_error_flag <= read_error;
        end
    end

    // Drive the ports low in every cycle of reset
    // The registers clear one cycle after reset is asserted, so the outputs are masked for that first cycle.
    assign s_axil_awready = write_accept && !reset;
    assign s_axil_wready = write_accept && !reset;
    assign s_axil_bvalid = write_response && !reset;
    assign s_axil_bresp = {write_error_flag && !reset, 1'b0};
    assign s_axil_arready = read_accept && !reset;
    assign s_axil_rvalid = read_response && !reset;
    assign s_axil_rdata = read_data & {32{!reset}};
    assign s_axil_rresp = {read_error_flag && !reset, 1'b0};

endmodule
