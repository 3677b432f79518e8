// Reset synchroniser

module sfd_reset_sync (
    input  logic clk,
    input  logic reset_n_port,
    input  logic scan_mode,
    output logic reset,
    output logic in_reset
);

    logic first_stage;
    logic second_stage;

    // Synchronise both edges of the port
    always_ff @(posedge clk) begin
        first_stage <= reset_n_port;
        second_stage <= first_stage;
    end

    // Bypass in scan mode so that the port controls every flop and the in-reset flag
    assign reset = scan_mode ? !reset_n_port : !second_stage;
    assign in_reset = reset;

endmodule
