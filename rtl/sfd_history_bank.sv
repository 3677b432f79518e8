// History bank of one carrier

module sfd_history_bank #(
    parameter int BANK = 0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_enable,
    input  logic        request_write,
    input  logic [2:0]  request_write_carrier,
    input  logic [7:0]  request_write_address,
    input  logic [63:0] request_data,
    input  logic        request_read,
    input  logic [2:0]  request_read_carrier,
    input  logic [7:0]  request_read_address,
    output logic [63:0] read_data
);

    logic write_hit;
    logic read_hit;

    logic        memory_enable;
    logic        memory_write;
    logic        memory_read;
    logic [7:0]  memory_address;
    logic [63:0] memory_data;
    logic [63:0] memory_output;
    logic        read_pending;

    logic address_clock;
    logic data_clock;
    logic sram_clock;
    logic read_clock;

    // Select requests for this bank
    // The search controller never issues a read to the bank being written, and the write wins if it did.
    assign write_hit = request_write && request_write_carrier == 3'(BANK);
    assign read_hit = request_read && request_read_carrier == 3'(BANK) && !write_hit;

    // Drive the control pins
    always_ff @(posedge clk) begin
        if (reset) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
            memory_read <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            memory_enable <= write_hit || read_hit;
            memory_write <= write_hit;
            memory_read <= read_hit;
            read_pending <= memory_read;
        end
    end

    // Load the address pins on every access
    sfd_clock_gate address_clock_gate (
        .clk         (clk),
        .enable      (write_hit || read_hit),
        .test_enable (scan_enable),
        .gated_clock (address_clock)
    );

    always_ff @(posedge address_clock) begin
        memory_address <= write_hit ? request_write_address : request_read_address;
    end

    // Load the data pins on writes only
    sfd_clock_gate data_clock_gate (
        .clk         (clk),
        .enable      (write_hit),
        .test_enable (scan_enable),
        .gated_clock (data_clock)
    );

    always_ff @(posedge data_clock) begin
        memory_data <= request_data;
    end

    // Clock the SRAM only in cycles with an access
    // The clock tree takes this gate's output from a higher level, so the SRAM clock leads the pin registers.
    sfd_clock_gate sram_clock_gate (
        .clk         (clk),
        .enable      (memory_enable),
        .test_enable (scan_enable),
        .gated_clock (sram_clock)
    );

    sfd_sram memory (
        .clk        (sram_clock),
        .enable     (memory_enable),
        .write      (memory_write),
        .read       (memory_read),
        .address    (memory_address),
        .write_data (memory_data),
        .read_data  (memory_output)
    );

    // Capture the SRAM output after a read
    sfd_clock_gate read_clock_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_enable),
        .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_data <= memory_output;
    end

endmodule
