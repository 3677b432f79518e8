// Meghna-SFD top level

module meghna_sfd #(
    parameter int NUM_LANES = 9
) (
    // Core clock and reset
    input  logic        clk,
    input  logic        rst_n,

    // Symbol input
    input  logic        sym_valid,
    output logic        sym_ready,
    input  logic [7:0]  sym_i,
    input  logic [7:0]  sym_q,
    input  logic [2:0]  sym_tag,

    // Report output
    output logic        rpt_valid,
    input  logic        rpt_ready,
    output logic [63:0] rpt_data,

    // AXI clock and reset
    input  logic        axi_clk,
    input  logic        axi_rst_n,

    // AXI4-Lite slave
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    output logic [1:0]  s_axil_bresp,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    input  logic [11:0] s_axil_araddr,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,

    // Scan
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic scan_enable;

    // Scan chains are stitched by the flow
    assign scan_enable = scan_en;
    assign scan_out = '0;

    // Search control signals
    logic             read_valid;
    logic [2:0]       read_carrier;
    logic [7:0]       read_address;
    logic             read_issue;
    logic             select_valid;
    logic [2:0]       select_carrier;
    logic             stream_valid;
    logic             stream_first;
    logic             stream_last;
    logic             stream_fi;
    logic             start_block;
    logic [7:0]       start_choice;
    logic [2:0]       job_carrier;
    logic [23:0]      job_position;
    logic             job_tracking;
    logic [7:0]       job_sosf_index;
    logic [2:0]       job_bin;
    logic [18:0]      job_reference_re;
    logic [18:0]      job_reference_im;
    logic [15:0]      job_stamp;
    logic [35:0]      job_threshold;
    logic             job_estimate_valid;
    logic [31:0]      skipped_count;
    logic [31:0]      blocks_count;
    logic [7:0]       tracking_lost;
    logic             fi_report_valid;
    logic             report_leave;
    logic             loss_valid;
    logic [2:0]       loss_carrier;
    logic             loss_kind;
    logic [7:0]       loss_count;
    logic [15:0]      loss_stamp;

    // Tracker and noise estimate signals
    logic [7:0]       locked;
    logic [7:0][2:0]  miss_count;
    logic [7:0][23:0] expected_position;
    logic [7:0]       miss_ends_lock;
    logic [23:0]      detected_position;
    logic [23:0]      decision_length;
    logic             decision_lock;
    logic             decision_track_hit;
    logic             decision_track_miss;
    logic             decision_estimate_load;
    logic             decision_estimate_update;
    logic             decision_credit_return;
    logic             result_restarted;
    logic             block_report_valid;
    logic             block_report_lock_lost;
    logic [23:0]      block_report_position;
    logic [2:0]       block_report_miss_count;
    logic [7:0][31:0] noise;
    logic [7:0]       estimate_valid;

    // Side registers toward the banks, west (index 0) and east (index 1)
    logic [1:0]       request_write;
    logic [1:0][2:0]  request_write_carrier;
    logic [1:0][7:0]  request_write_address;
    logic [1:0][63:0] request_data;
    logic [1:0]       request_read;
    logic [1:0][2:0]  request_read_carrier;
    logic [1:0][7:0]  request_read_address;

    // Memories, ingress, AXI slave and resets

    logic reset;
    logic core_in_reset;
    logic axi_reset;
    logic axi_in_reset;

    sfd_reset_sync core_reset_sync (
        .clk          (clk),
        .reset_n_port (rst_n),
        .scan_mode    (scan_mode),
        .reset        (reset),
        .in_reset     (core_in_reset)
    );

    sfd_reset_sync axi_reset_sync (
        .clk          (axi_clk),
        .reset_n_port (axi_rst_n),
        .scan_mode    (scan_mode),
        .reset        (axi_reset),
        .in_reset     (axi_in_reset)
    );

    assign sym_ready = !core_in_reset;

    // Configuration and status registers, and the core's copy of the configuration
    logic [7:0]       enable_register;
    logic [7:0]       threshold_register;
    logic [2:0]       miss_limit_register;
    logic [7:0][7:0]  sosf_index_register;
    logic [7:0][23:0] superframe_length_register;
    logic [7:0]       carrier_enable;
    logic [7:0]       threshold;
    logic [2:0]       miss_limit;
    logic [7:0][7:0]  sosf_index;
    logic [7:0][23:0] superframe_length;

    sfd_axil_regs #(
        .NUM_LANES (NUM_LANES)
    ) axil_regs (
        .clk               (axi_clk),
        .reset             (axi_reset),
        .scan_enable       (scan_enable),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .core_in_reset     (core_in_reset),
        .skipped           (skipped_count),
        .blocks            (blocks_count),
        .locked            (locked),
        .miss_count        (miss_count),
        .expected_position (expected_position),
        .noise             (noise),
        .carrier_enable    (enable_register),
        .threshold         (threshold_register),
        .miss_limit        (miss_limit_register),
        .sosf_index        (sosf_index_register),
        .superframe_length (superframe_length_register)
    );

    // Mark the AXI cycle after a register write or a reset cycle
    logic configuration_written;

    always_ff @(posedge axi_clk) begin
        configuration_written <= axi_reset || (s_axil_awready && s_axil_wready);
    end

    // Copy the configuration into the core domain
    // The copy loads in the AXI cycle after a write or a reset cycle and while the AXI domain is in reset,
    // which covers every change of its source, even after a reset of one cycle. It has no core reset, because
    // a core reset keeps the configuration.
    logic       configuration_clock;
    logic       configuration_load;
    logic [7:0] enable_source;

    assign configuration_load = configuration_written || axi_in_reset;
    assign enable_source = enable_register & {8{!axi_in_reset}};

    sfd_clock_gate configuration_clock_gate (
        .clk         (clk),
        .enable      (configuration_load),
        .test_enable (scan_enable),
        .gated_clock (configuration_clock)
    );

    always_ff @(posedge configuration_clock) begin
        carrier_enable <= enable_source;
        threshold <= threshold_register;
        miss_limit <= miss_limit_register;
        sosf_index <= sosf_index_register;
        superframe_length <= superframe_length_register;
    end

    // Symbol ingress
    logic             write_valid;
    logic [2:0]       write_carrier;
    logic [7:0]       write_select;
    logic [7:0]       write_request;
    logic [7:0]       write_address;
    logic [63:0]      write_data;
    logic [7:0][21:0] word_count;

    sfd_ingress ingress (
        .clk            (clk),
        .reset          (reset),
        .scan_enable    (scan_enable),
        .sym_valid      (sym_valid),
        .sym_ready      (sym_ready),
        .sym_i          (sym_i),
        .sym_q          (sym_q),
        .sym_tag        (sym_tag),
        .carrier_enable (carrier_enable),
        .write_valid    (write_valid),
        .write_carrier  (write_carrier),
        .write_select   (write_select),
        .write_request  (write_request),
        .write_address  (write_address),
        .write_data     (write_data),
        .word_count     (word_count)
    );

    // History banks, fed by the west or east side registers
    logic [7:0][63:0] bank_read_data;

    for (genvar b = 0; b < 8; b++) begin : history
        localparam int SIDE = (b % 4) / 2;

        sfd_history_bank #(
            .BANK (b)
        ) bank (
            .clk                   (clk),
            .reset                 (reset),
            .scan_enable           (scan_enable),
            .request_write         (request_write[SIDE]),
            .request_write_carrier (request_write_carrier[SIDE]),
            .request_write_address (request_write_address[SIDE]),
            .request_data          (request_data[SIDE]),
            .request_read          (request_read[SIDE]),
            .request_read_carrier  (request_read_carrier[SIDE]),
            .request_read_address  (request_read_address[SIDE]),
            .read_data             (bank_read_data[b])
        );
    end

    // Bank mux to the centre
    logic [63:0] mux_word;
    logic        mux_valid;

    sfd_bank_mux bank_mux (
        .clk            (clk),
        .reset          (reset),
        .scan_enable    (scan_enable),
        .bank_data      (bank_read_data),
        .select_carrier (select_carrier),
        .select_valid   (select_valid),
        .mux_word       (mux_word),
        .mux_valid      (mux_valid)
    );


    // Cycle counter, 0 in the first cycle out of reset
    logic [15:0] cycle_count;

    always_ff @(posedge clk) begin
        if (reset) begin
            cycle_count <= '0;
        end else begin
            cycle_count <= cycle_count + 16'd1;
        end
    end

    // Register the requests for the banks, one copy for each side
    // Each copy loads only the requests of its own banks, so the two copies stay apart in synthesis and placement.
    for (genvar side = 0; side < 2; side++) begin : request_side
        logic write_here;
        logic read_here;
        logic write_clock;
        logic read_clock;

        assign write_here = write_valid && write_carrier[1] == 1'(side);
        assign read_here = read_issue && read_carrier[1] == 1'(side);

        always_ff @(posedge clk) begin
            if (reset) begin
                request_write[side] <= 1'b0;
                request_read[side] <= 1'b0;
            end else begin
                request_write[side] <= write_here;
                request_read[side] <= read_here;
            end
        end

        sfd_clock_gate write_clock_gate (
            .clk         (clk),
            .enable      (write_here),
            .test_enable (scan_enable),
            .gated_clock (write_clock)
        );

        always_ff @(posedge write_clock) begin
            request_write_carrier[side] <= write_carrier;
            request_write_address[side] <= write_address;
            request_data[side] <= write_data;
        end

        sfd_clock_gate read_clock_gate (
            .clk         (clk),
            .enable      (read_here),
            .test_enable (scan_enable),
            .gated_clock (read_clock)
        );

        always_ff @(posedge read_clock) begin
            request_read_carrier[side] <= read_carrier;
            request_read_address[side] <= read_address;
        end
    end

    // Block datapath

    logic                        result_early;
    logic                        result_ahead;
    logic                        result_ahead_hit;
    logic [3:0]                  result_best_lane;
    logic                        result_valid;
    logic                        result_hit;
    logic [3:0]                  result_lane;
    logic [2:0]                  result_bin;
    logic [31:0]                 result_power;
    logic [18:0]                 result_reference_re;
    logic [18:0]                 result_reference_im;
    logic [31:0]                 result_noise_sample;
    logic [2:0]                  result_carrier;
    logic [7:0]                  result_select;
    logic [23:0]                 result_position;
    logic                        result_tracking;
    logic                        result_estimate_valid;
    logic [15:0]                 result_stamp;

    logic                        block_word;
    logic                        block_first;
    logic                        block_last;
    logic                        broadcast_clock;
    logic [63:0]                 broadcast_word;
    logic                        broadcast_valid;
    logic                        broadcast_first;
    logic [NUM_LANES+2:0]        window_reference;
    logic [NUM_LANES+2:0]        window_inside;
    logic [NUM_LANES+2:0]        window_end;
    logic [NUM_LANES-1:0][13:0]  holding_re;
    logic [NUM_LANES-1:0][13:0]  holding_im;
    logic [NUM_LANES-1:0]        holding_full;
    logic [NUM_LANES-1:0]        holding_take;
    logic                        rotated_valid;
    logic [NUM_LANES-1:0]        rotated_select;
    logic                        accumulate_valid;
    logic [NUM_LANES-1:0]        accumulate_ahead;
    logic [4:0][15:0]            rotated_re;
    logic [4:0][15:0]            rotated_im;
    logic [(5*NUM_LANES+2)/3-1:0] read_select;
    logic [2:0][18:0]            read_re;
    logic [2:0][18:0]            read_im;

    // Select the words of block jobs
    assign block_word = mux_valid & stream_valid & !stream_fi;
    assign block_first = block_word & stream_first;
    assign block_last = block_word & stream_last;

    // Register the broadcast word
    sfd_clock_gate broadcast_gate (
        .clk         (clk),
        .enable      (block_word | reset),
        .test_enable (scan_enable),
        .gated_clock (broadcast_clock)
    );

    always_ff @(posedge broadcast_clock) begin
        if (reset) begin
            broadcast_word <= 64'd0;
        end else begin
            broadcast_word <= mux_word;
        end
    end

    sfd_ref_gen #(
        .NUM_LANES (NUM_LANES)
    ) ref_gen (
        .clk              (clk),
        .reset            (reset),
        .scan_enable      (scan_enable),
        .block_word       (block_word),
        .block_first      (block_first),
        .job_phase        (job_position[1:0]),
        .job_sosf_index   (job_sosf_index),
        .word_valid       (broadcast_valid),
        .word_first       (broadcast_first),
        .window_reference (window_reference),
        .window_inside    (window_inside),
        .window_end       (window_end)
    );

    // Lane k takes window bits k' to k'+3 with k' = NUM_LANES - 1 - k
    for (genvar k = 0; k < NUM_LANES; k++) begin : correlator
        sfd_corr_lane corr_lane (
            .clk          (clk),
            .reset        (reset),
            .scan_enable  (scan_enable),
            .word         (broadcast_word),
            .word_valid   (broadcast_valid),
            .word_first   (broadcast_first),
            .reference    (window_reference[NUM_LANES-1-k +: 4]),
            .in_sosf      (window_inside[NUM_LANES-1-k +: 4]),
            .segment_end  (window_end[NUM_LANES-1-k +: 4]),
            .take         (holding_take[k]),
            .holding_re   (holding_re[k]),
            .holding_im   (holding_im[k]),
            .holding_full (holding_full[k])
        );
    end

    sfd_rotator #(
        .NUM_LANES (NUM_LANES)
    ) rotator (
        .clk            (clk),
        .reset          (reset),
        .scan_enable    (scan_enable),
        .holding_re     (holding_re),
        .holding_im     (holding_im),
        .holding_full   (holding_full),
        .holding_take   (holding_take),
        .rotated_valid  (rotated_valid),
        .rotated_select (rotated_select),
        .accumulate_valid (accumulate_valid),
        .accumulate_ahead (accumulate_ahead),
        .rotated_re     (rotated_re),
        .rotated_im     (rotated_im)
    );

    sfd_coh_acc #(
        .NUM_LANES (NUM_LANES)
    ) coh_acc (
        .clk            (clk),
        .reset          (reset),
        .scan_enable    (scan_enable),
        .rotated_valid  (rotated_valid),
        .rotated_select (rotated_select),
        .accumulate_valid (accumulate_valid),
        .accumulate_ahead (accumulate_ahead),
        .rotated_re     (rotated_re),
        .rotated_im     (rotated_im),
        .read_select    (read_select),
        .read_re        (read_re),
        .read_im        (read_im)
    );

    sfd_power_det #(
        .NUM_LANES (NUM_LANES)
    ) power_det (
        .clk                   (clk),
        .reset                 (reset),
        .scan_enable           (scan_enable),
        .block_first           (block_first),
        .block_last            (block_last),
        .job_carrier           (job_carrier),
        .job_position          (job_position),
        .job_tracking          (job_tracking),
        .job_threshold         (job_threshold),
        .job_estimate_valid    (job_estimate_valid),
        .job_stamp             (job_stamp),
        .read_select           (read_select),
        .read_re               (read_re),
        .read_im               (read_im),
        .result_early          (result_early),
        .result_ahead          (result_ahead),
        .result_ahead_hit      (result_ahead_hit),
        .result_best_lane      (result_best_lane),
        .result_valid          (result_valid),
        .result_hit            (result_hit),
        .result_lane           (result_lane),
        .result_bin            (result_bin),
        .result_power          (result_power),
        .result_reference_re   (result_reference_re),
        .result_reference_im   (result_reference_im),
        .result_noise_sample   (result_noise_sample),
        .result_carrier        (result_carrier),
        .result_select         (result_select),
        .result_position       (result_position),
        .result_tracking       (result_tracking),
        .result_estimate_valid (result_estimate_valid),
        .result_stamp          (result_stamp)
    );


    // FI path

    logic        fi_field_start;
    logic        fi_field_done;
    logic        fi_chip_valid;
    logic [17:0] fi_chip_value;
    logic [2:0]  fi_field_carrier;
    logic [23:0] fi_field_position;
    logic [15:0] fi_field_stamp;
    logic        fi_result_valid;
    logic [5:0]  fi_value;
    logic [22:0] fi_magnitude;
    logic [2:0]  fi_carrier;
    logic [23:0] fi_position;
    logic [15:0] fi_stamp;
    logic        fi_idle;

    sfd_fi_despread fi_despread (
        .clk              (clk),
        .reset            (reset),
        .scan_enable      (scan_enable),
        .mux_word         (mux_word),
        .mux_valid        (mux_valid),
        .stream_valid     (stream_valid),
        .stream_first     (stream_first),
        .stream_last      (stream_last),
        .stream_fi        (stream_fi),
        .job_carrier      (job_carrier),
        .job_position     (job_position),
        .job_bin          (job_bin),
        .job_reference_re (job_reference_re),
        .job_reference_im (job_reference_im),
        .job_stamp        (job_stamp),
        .field_start      (fi_field_start),
        .field_done       (fi_field_done),
        .chip_valid       (fi_chip_valid),
        .chip_value       (fi_chip_value),
        .field_carrier    (fi_field_carrier),
        .field_position   (fi_field_position),
        .field_stamp      (fi_field_stamp)
    );

    sfd_fht32 fi_transform (
        .clk             (clk),
        .reset           (reset),
        .scan_enable     (scan_enable),
        .field_start     (fi_field_start),
        .field_done      (fi_field_done),
        .chip_valid      (fi_chip_valid),
        .chip_value      (fi_chip_value),
        .field_carrier   (fi_field_carrier),
        .field_position  (fi_field_position),
        .field_stamp     (fi_field_stamp),
        .fi_result_valid (fi_result_valid),
        .fi_value        (fi_value),
        .fi_magnitude    (fi_magnitude),
        .fi_carrier      (fi_carrier),
        .fi_position     (fi_position),
        .fi_stamp        (fi_stamp),
        .fi_idle         (fi_idle)
    );


    // Search controller
    sfd_search_ctrl #(
        .NUM_LANES (NUM_LANES)
    ) search_ctrl (
        .clk                    (clk),
        .reset                  (reset),
        .scan_enable            (scan_enable),
        .configuration_load     (configuration_load),
        .enable_source          (enable_source),
        .length_source          (superframe_length_register),
        .sosf_index             (sosf_index),
        .superframe_length      (superframe_length),
        .word_count             (word_count),
        .write_valid            (write_valid),
        .write_carrier          (write_carrier),
        .write_select           (write_select),
        .write_request          (write_request),
        .cycle_count            (cycle_count),
        .locked                 (locked),
        .miss_ends_lock         (miss_ends_lock),
        .tracking_lost          (tracking_lost),
        .result_early           (result_early),
        .result_ahead           (result_ahead),
        .result_ahead_hit       (result_ahead_hit),
        .result_best_lane       (result_best_lane),
        .result_valid           (result_valid),
        .result_hit             (result_hit),
        .result_bin             (result_bin),
        .result_reference_re    (result_reference_re),
        .result_reference_im    (result_reference_im),
        .result_select          (result_select),
        .result_position        (result_position),
        .result_tracking        (result_tracking),
        .result_estimate_valid  (result_estimate_valid),
        .decision_lock          (decision_lock),
        .decision_track_hit     (decision_track_hit),
        .decision_track_miss    (decision_track_miss),
        .decision_credit_return (decision_credit_return),
        .decision_length        (decision_length),
        .result_restarted       (result_restarted),
        .fi_result_valid        (fi_result_valid),
        .fi_carrier             (fi_carrier),
        .fi_report_valid        (fi_report_valid),
        .report_leave           (report_leave),
        .loss_valid             (loss_valid),
        .loss_carrier           (loss_carrier),
        .loss_kind              (loss_kind),
        .loss_count             (loss_count),
        .loss_stamp             (loss_stamp),
        .read_valid             (read_valid),
        .read_carrier           (read_carrier),
        .read_address           (read_address),
        .read_issue             (read_issue),
        .select_valid           (select_valid),
        .select_carrier         (select_carrier),
        .stream_valid           (stream_valid),
        .stream_first           (stream_first),
        .stream_last            (stream_last),
        .stream_fi              (stream_fi),
        .start_block            (start_block),
        .start_choice           (start_choice),
        .job_carrier            (job_carrier),
        .job_position           (job_position),
        .job_tracking           (job_tracking),
        .job_sosf_index         (job_sosf_index),
        .job_bin                (job_bin),
        .job_reference_re       (job_reference_re),
        .job_reference_im       (job_reference_im),
        .job_stamp              (job_stamp),
        .skipped_count          (skipped_count),
        .blocks_count           (blocks_count)
    );

    // Noise estimate and block threshold
    sfd_noise_est noise_est (
        .clk                      (clk),
        .reset                    (reset),
        .scan_enable              (scan_enable),
        .carrier_enable           (carrier_enable),
        .threshold                (threshold),
        .start_block              (start_block),
        .start_choice             (start_choice),
        .result_early             (result_early),
        .result_ahead             (result_ahead),
        .result_select            (result_select),
        .result_noise_sample      (result_noise_sample),
        .decision_estimate_load   (decision_estimate_load),
        .decision_estimate_update (decision_estimate_update),
        .noise                    (noise),
        .estimate_valid           (estimate_valid),
        .job_threshold            (job_threshold),
        .job_estimate_valid       (job_estimate_valid)
    );

    // Tracker
    sfd_tracker tracker (
        .clk                      (clk),
        .reset                    (reset),
        .scan_enable              (scan_enable),
        .carrier_enable           (carrier_enable),
        .superframe_length        (superframe_length),
        .decision_length          (decision_length),
        .miss_limit               (miss_limit),
        .result_ahead             (result_ahead),
        .result_best_lane         (result_best_lane),
        .result_valid             (result_valid),
        .result_hit               (result_hit),
        .result_select            (result_select),
        .result_position          (result_position),
        .result_tracking          (result_tracking),
        .result_estimate_valid    (result_estimate_valid),
        .result_restarted         (result_restarted),
        .tracking_lost            (tracking_lost),
        .locked                   (locked),
        .miss_count               (miss_count),
        .expected_position        (expected_position),
        .miss_ends_lock           (miss_ends_lock),
        .detected_position        (detected_position),
        .decision_lock            (decision_lock),
        .decision_track_hit       (decision_track_hit),
        .decision_track_miss      (decision_track_miss),
        .decision_estimate_load   (decision_estimate_load),
        .decision_estimate_update (decision_estimate_update),
        .decision_credit_return   (decision_credit_return),
        .block_report_valid       (block_report_valid),
        .block_report_lock_lost   (block_report_lock_lost),
        .block_report_position    (block_report_position),
        .block_report_miss_count  (block_report_miss_count)
    );

    // Report unit
    sfd_report #(
        .NUM_LANES (NUM_LANES)
    ) report (
        .clk              (clk),
        .reset            (reset),
        .scan_enable      (scan_enable),
        .block_valid      (block_report_valid),
        .block_tracking   (result_tracking),
        .block_carrier    (result_carrier),
        .block_hit        (result_hit),
        .block_lock_lost  (block_report_lock_lost),
        .block_bin        (result_bin),
        .block_lane       (result_lane),
        .block_position   (block_report_position),
        .block_miss_count (block_report_miss_count),
        .block_power      (result_power),
        .block_stamp      (result_stamp),
        .fi_valid         (fi_report_valid),
        .fi_carrier       (fi_carrier),
        .fi_value         (fi_value),
        .fi_position      (fi_position),
        .fi_magnitude     (fi_magnitude),
        .fi_stamp         (fi_stamp),
        .loss_valid       (loss_valid),
        .loss_carrier     (loss_carrier),
        .loss_kind        (loss_kind),
        .loss_count       (loss_count),
        .loss_stamp       (loss_stamp),
        .rpt_ready        (rpt_ready),
        .rpt_valid        (rpt_valid),
        .rpt_data         (rpt_data),
        .report_leave     (report_leave)
    );

endmodule
