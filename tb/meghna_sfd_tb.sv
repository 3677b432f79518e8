// Meghna-SFD top-level testbench

`timescale 1ns/1ps

module meghna_sfd_tb;

  localparam int MAX_CYCLES = 400000;
  localparam int MAX_ACCESSES = 2000;
  localparam int MAX_REPORTS = 20000;
  localparam int MAX_MISMATCHES = 10;
  localparam int MISMATCH_GRACE_CYCLES = 2000;
  localparam int WATCHDOG_CYCLES = 1000;
  localparam int PROGRESS_CYCLES = 50000;
  localparam int LATENCY_READY_CYCLES = 16;
  localparam int ACCESS_SPACING = 8;

  localparam logic [31:0] STIMULUS_EMPTY = 32'hFFFF_FFFF;
  localparam logic [127:0] ACCESS_EMPTY = {128{1'b1}};
  localparam logic [95:0] REPORT_EMPTY = {96{1'b1}};

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_BLOCKS = 12'h014;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;

  // Design ports
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic sym_valid;
  logic sym_ready;
  logic [7:0] sym_i;
  logic [7:0] sym_q;
  logic [2:0] sym_tag;
  logic rpt_valid;
  logic rpt_ready;
  logic [63:0] rpt_data;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  meghna_sfd dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_tag(sym_tag),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  string test_name;
  real period_ns;
  int length;
  int access_count;
  int report_count;
  logic [31:0] length_word [0:0];
  logic [31:0] stimulus [0:MAX_CYCLES-1];
  logic [127:0] accesses [0:MAX_ACCESSES-1];
  logic [95:0] reports [0:MAX_REPORTS-1];

  // Run state
  int cycle;
  int mismatches;
  int first_mismatch_cycle;
  int report_index;

  // Core reset state from the stimulus
  bit core_known;
  bit core_reset_now;
  bit core_reset_before;
  int core_start_cycle;
  bit report_held;
  logic [63:0] held_data;

  // AXI state
  bit axi_known;
  bit axi_reset_now;
  int access_index;
  bit access_active;
  int access_number;
  logic [127:0] access_word;
  bit access_write;
  bit aw_pending;
  bit w_pending;
  bit ar_pending;
  bit request_seen;
  int seen_cycle;
  bit handshake_done;
  int handshake_cycle;
  logic [40:0] axi_outputs_first_half;

  // Figures
  bit latency_known;
  int latency_value;
  int latency_reports;
  int blocks_reads;
  int blocks_first_cycle;
  int blocks_last_cycle;
  logic [31:0] blocks_first_value;
  logic [31:0] blocks_last_value;
  bit id_read;
  logic [7:0] id_lanes;

  // Generate both clocks
  // Both edges come from one process with blocking assignments, so that the core and AXI registers that share an edge
  // all sample before any of them updates.
  initial begin : clock_generator
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.35;
    clk = 1'b0;
    axi_clk = 1'b0;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Stop the run with a failure
  // Wait after $finish, because a simulator runs the calling process on until it suspends, and nothing may be
  // printed after the verdict.
  task automatic bench_fail(input string reason);
    $display("%s", reason);
    $display("BENCH FAIL");
    $finish(0);
    forever #1000;
  endtask

  // Count and print a mismatch
  task automatic mismatch(input string message);
    mismatches = mismatches + 1;
    if (mismatches == 1)
      first_mismatch_cycle = cycle;
    if (mismatches <= MAX_MISMATCHES)
      $display("MISMATCH %s", message);
    if (mismatches >= MAX_MISMATCHES)
      bench_fail($sformatf("stopped after %0d mismatches", mismatches));
  endtask

  // Test that a case file exists
  function automatic bit file_exists(input string name);
    int descriptor;
    descriptor = $fopen(name, "r");
    if (descriptor != 0)
      $fclose(descriptor);
    return descriptor != 0;
  endfunction

  // Load the case
  task automatic load_case;
    string directory;
    string name;
    int index;

    if (!$value$plusargs("test=%s", test_name))
      bench_fail("no test given, use +test=NAME");
    directory = {"tests/cases/", test_name, "/"};

    for (index = 0; index < MAX_CYCLES; index++)
      stimulus[index] = STIMULUS_EMPTY;
    for (index = 0; index < MAX_ACCESSES; index++)
      accesses[index] = ACCESS_EMPTY;
    for (index = 0; index < MAX_REPORTS; index++)
      reports[index] = REPORT_EMPTY;

    name = {directory, "length.hex"};
    if (!file_exists(name))
      bench_fail({"missing case file ", name});
    length_word[0] = 32'd0;
    $readmemh(name, length_word);
    if (length_word[0] == 32'd0 || length_word[0] > MAX_CYCLES)
      bench_fail($sformatf("case length %0d is outside 1 to %0d", length_word[0], MAX_CYCLES));
    length = int'(length_word[0]);

    name = {directory, "stimulus.hex"};
    if (!file_exists(name))
      bench_fail({"missing case file ", name});
    $readmemh(name, stimulus);
    if (stimulus[length - 1] === STIMULUS_EMPTY)
      bench_fail($sformatf("%s holds fewer than %0d entries", name, length));

    name = {directory, "axi.hex"};
    access_count = 0;
    if (file_exists(name)) begin
      $readmemh(name, accesses);
      while (access_count < MAX_ACCESSES && accesses[access_count] !== ACCESS_EMPTY)
        access_count++;
    end

    name = {directory, "reports.hex"};
    report_count = 0;
    if (file_exists(name)) begin
      $readmemh(name, reports);
      while (report_count < MAX_REPORTS && reports[report_count] !== REPORT_EMPTY)
        report_count++;
    end

    // Check the order of the case
    for (index = 0; index < access_count; index++) begin
      if (accesses[index][96])
        bench_fail($sformatf("access %0d starts in odd cycle %0d", index, accesses[index][127:96]));
      if (index > 0 && accesses[index][127:96] < accesses[index - 1][127:96] + ACCESS_SPACING)
        bench_fail($sformatf("access %0d starts less than %0d cycles after the one before", index, ACCESS_SPACING));
      if (accesses[index][127:96] >= length)
        bench_fail($sformatf("access %0d starts after the end of the case", index));
    end
    for (index = 1; index < report_count; index++)
      if (reports[index][95:64] <= reports[index - 1][95:64])
        bench_fail($sformatf("expected report %0d does not leave after the one before", index));

    // Hold scan_mode, and axi_rst_n in scan mode, over each axi_clk cycle
    for (index = 0; index + 1 < length; index += 2) begin
      if (stimulus[index][27] != stimulus[index + 1][27])
        bench_fail($sformatf("scan_mode changes inside the axi_clk cycle of cycle %0d", index));
      if (stimulus[index][27] && stimulus[index][28] != stimulus[index + 1][28])
        bench_fail($sformatf("axi_rst_n changes inside the axi_clk cycle of cycle %0d in scan mode", index));
    end

    $display("case %s: %0d cycles, %0d accesses, %0d reports, clk period %0.3f ns",
             test_name, length, access_count, report_count, period_ns);
  endtask

  // Drive the inputs of one cycle
  task automatic drive_cycle(input int n);
    logic [31:0] word;
    word = stimulus[n];
    sym_valid = word[31];
    rpt_ready = word[30];
    rst_n = word[29];
    axi_rst_n = word[28];
    scan_mode = word[27];
    sym_tag = word[26:24];
    sym_i = word[15:8];
    sym_q = word[7:0];

    // Change AXI inputs only at the start of an axi_clk cycle
    if (n % 2 == 0) begin
      if (access_index < access_count && accesses[access_index][127:96] == n) begin
        if (access_active)
          mismatch($sformatf("cycle %0d: access %0d starts while access %0d is still open",
                             n, access_index, access_number));
        access_active = 1'b1;
        access_number = access_index;
        access_word = accesses[access_index];
        access_write = access_word[95];
        aw_pending = access_write;
        w_pending = access_write;
        ar_pending = !access_write;
        request_seen = 1'b0;
        handshake_done = 1'b0;
        access_index++;
      end
      s_axil_awvalid = aw_pending;
      s_axil_awaddr = aw_pending ? access_word[91:80] : 12'd0;
      s_axil_wvalid = w_pending;
      s_axil_wdata = w_pending ? access_word[79:48] : 32'd0;
      s_axil_wstrb = w_pending ? access_word[47:44] : 4'd0;
      s_axil_arvalid = ar_pending;
      s_axil_araddr = ar_pending ? access_word[91:80] : 12'd0;
    end
  endtask

  // Measure the detection latency of a block report
  task automatic measure_latency(input int leave_cycle, input logic [63:0] report);
    int counter_value;
    int latency;
    int stamp_cycle;
    int index;
    bit ready_throughout;

    if ((report[63:61] == 3'd1 || report[63:61] == 3'd2) && core_start_cycle >= 0) begin
      counter_value = (leave_cycle - core_start_cycle) & 32'h0000_FFFF;
      latency = (counter_value - int'(report[15:0])) & 32'h0000_FFFF;
      stamp_cycle = leave_cycle - latency;
      if (stamp_cycle >= core_start_cycle && stamp_cycle >= LATENCY_READY_CYCLES) begin
        ready_throughout = 1'b1;
        for (index = stamp_cycle - LATENCY_READY_CYCLES; index <= leave_cycle; index++)
          if (!stimulus[index][30])
            ready_throughout = 1'b0;
        if (ready_throughout) begin
          if (latency_known && latency != latency_value)
            mismatch($sformatf("cycle %0d: detect latency expected %0d cycles, got %0d", leave_cycle,
                               latency_value, latency));
          if (!latency_known)
            latency_value = latency;
          latency_known = 1'b1;
          latency_reports++;
        end
      end
    end
  endtask

  // Check the symbol and report ports
  task automatic check_core(input int n);
    logic [95:0] expected;
    bit leaving;

    // Follow rst_n through its synchroniser, or directly in scan mode
    core_reset_before = core_reset_now;
    if (stimulus[n][27])
      core_reset_now = stimulus[n][29] == 1'b0;
    else
      core_reset_now = n >= 2 && stimulus[n - 2][29] == 1'b0;
    if (core_reset_now)
      core_known = 1'b1;
    if (core_reset_before && !core_reset_now)
      core_start_cycle = n;

    // Port rules
    if (core_known) begin
      if (sym_ready !== !core_reset_now)
        mismatch($sformatf("cycle %0d: sym_ready expected %b, got %b", n, !core_reset_now, sym_ready));
      if (core_reset_now) begin
        if (rpt_valid !== 1'b0)
          mismatch($sformatf("cycle %0d: rpt_valid expected 0 in reset, got %b", n, rpt_valid));
      end
      else if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) begin
        mismatch($sformatf("cycle %0d: rpt_valid expected 0 or 1, got %b", n, rpt_valid));
      end
      else if (report_held && (rpt_valid !== 1'b1 || rpt_data !== held_data)) begin
        mismatch($sformatf("cycle %0d: presented report expected to hold %h, got valid %b data %h", n, held_data,
                           rpt_valid, rpt_data));
      end
    end

    // Compare the report that leaves
    leaving = core_known && !core_reset_now && rpt_valid === 1'b1 && rpt_ready === 1'b1;
    report_held = core_known && !core_reset_now && rpt_valid === 1'b1 && rpt_ready !== 1'b1;
    held_data = rpt_data;
    if (leaving) begin
      if (report_index >= report_count) begin
        mismatch($sformatf("cycle %0d: no report expected, got %h", n, rpt_data));
      end
      else begin
        expected = reports[report_index];
        if (expected[95:64] != n || rpt_data !== expected[63:0])
          mismatch($sformatf("cycle %0d: report %0d expected %h in cycle %0d, got %h in cycle %0d", n, report_index,
                             expected[63:0], expected[95:64], rpt_data, n));
        report_index++;
      end
      measure_latency(n, rpt_data);
    end
    else if (report_index < report_count && reports[report_index][95:64] == n) begin
      mismatch($sformatf("cycle %0d: report %0d expected %h, got none", n, report_index, reports[report_index][63:0]));
      report_index++;
    end
  endtask

  // Finish an access at its response
  task automatic take_response(input int n, input logic [1:0] response, input logic [31:0] data);
    logic [11:0] address;
    address = access_word[91:80];
    if (response !== access_word[41:40])
      mismatch($sformatf("cycle %0d: access %0d to 0x%03h expected response %0d, got %0d", n, access_number, address,
                         access_word[41:40], response));
    if (!access_write && data !== access_word[79:48])
      mismatch($sformatf("cycle %0d: read %0d of 0x%03h expected data %h, got %h", n, access_number, address,
                         access_word[79:48], data));

    // Keep the reads that figures use
    if (!access_write && response === RESPONSE_OKAY && address == ADDRESS_BLOCKS) begin
      if (blocks_reads == 0) begin
        blocks_first_cycle = int'(access_word[127:96]);
        blocks_first_value = data;
      end
      blocks_last_cycle = int'(access_word[127:96]);
      blocks_last_value = data;
      blocks_reads++;
    end
    if (!access_write && response === RESPONSE_OKAY && address == ADDRESS_ID) begin
      id_read = 1'b1;
      id_lanes = data[7:0];
    end
    access_active = 1'b0;
  endtask

  // Check one output of the AXI slave
  task automatic check_axi_output(input int n, input string name, input logic value, input bit expected);
    if (value !== expected)
      mismatch($sformatf("cycle %0d: %s expected %b, got %b", n, name, expected, value));
  endtask

  // Check the AXI ports at the end of an axi_clk cycle
  task automatic check_axi(input int n);
    int axi_cycle;
    int second_cycle;
    bit expect_write_ready;
    bit expect_read_ready;
    bit expect_write_response;
    bit expect_read_response;
    logic [40:0] outputs;

    // Follow axi_rst_n through its synchroniser, or directly in scan mode
    axi_cycle = n / 2;
    second_cycle = 2 * axi_cycle + 1 < length ? 2 * axi_cycle + 1 : n;
    if (stimulus[second_cycle][27])
      axi_reset_now = stimulus[second_cycle][28] == 1'b0;
    else
      axi_reset_now = axi_cycle >= 2 && stimulus[2 * axi_cycle - 3][28] == 1'b0;
    if (axi_reset_now)
      axi_known = 1'b1;
    outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
               s_axil_bvalid === 1'b1 ? s_axil_bresp : 2'd0,
               s_axil_rvalid === 1'b1 ? {s_axil_rresp, s_axil_rdata} : 34'd0};
    if (n % 2 == 0) begin
      axi_outputs_first_half = outputs;
    end
    else if (axi_known) begin
      if (outputs !== axi_outputs_first_half)
        mismatch($sformatf("cycle %0d: AXI outputs changed inside an axi_clk cycle, %h then %h", n,
                           axi_outputs_first_half, outputs));

      // Drop an access that a reset meets
      if (axi_reset_now && access_active && request_seen) begin
        mismatch($sformatf("cycle %0d: access %0d meets an AXI reset", n, access_number));
        access_active = 1'b0;
        aw_pending = 1'b0;
        w_pending = 1'b0;
        ar_pending = 1'b0;
      end

      // Expect the timing of the interface
      expect_write_ready = !axi_reset_now && access_active && access_write && request_seen && !handshake_done &&
                           axi_cycle == seen_cycle + 1;
      expect_read_ready = !axi_reset_now && access_active && !access_write && request_seen && !handshake_done &&
                          axi_cycle == seen_cycle + 1;
      expect_write_response = !axi_reset_now && access_active && access_write && handshake_done &&
                              axi_cycle == handshake_cycle + 1;
      expect_read_response = !axi_reset_now && access_active && !access_write && handshake_done &&
                             axi_cycle == handshake_cycle + 1;
      check_axi_output(n, "s_axil_awready", s_axil_awready, expect_write_ready);
      check_axi_output(n, "s_axil_wready", s_axil_wready, expect_write_ready);
      check_axi_output(n, "s_axil_arready", s_axil_arready, expect_read_ready);
      check_axi_output(n, "s_axil_bvalid", s_axil_bvalid, expect_write_response);
      check_axi_output(n, "s_axil_rvalid", s_axil_rvalid, expect_read_response);

      // Follow the handshakes
      if (!axi_reset_now && access_active) begin
        if (aw_pending && s_axil_awready === 1'b1)
          aw_pending = 1'b0;
        if (w_pending && s_axil_wready === 1'b1)
          w_pending = 1'b0;
        if (ar_pending && s_axil_arready === 1'b1)
          ar_pending = 1'b0;
        if (handshake_done) begin
          if (access_write && s_axil_bvalid === 1'b1)
            take_response(n, s_axil_bresp, 32'd0);
          if (!access_write && s_axil_rvalid === 1'b1)
            take_response(n, s_axil_rresp, s_axil_rdata);
        end
        else if (!aw_pending && !w_pending && !ar_pending) begin
          handshake_done = 1'b1;
          handshake_cycle = axi_cycle;
        end
        if (!request_seen) begin
          request_seen = 1'b1;
          seen_cycle = axi_cycle;
        end
      end
    end
  endtask

  // Print the figures
  task automatic print_figures;
    real block_cycles;
    logic [31:0] blocks_difference;

    if (latency_known)
      $display("FIGURE detect_latency_cycles %0d", latency_value);
    if (blocks_reads >= 2 && (test_name == "workload" || test_name == "single_carrier")) begin
      blocks_difference = blocks_last_value - blocks_first_value;
      if (blocks_difference == 32'd0)
        bench_fail($sformatf("BLOCKS read %0d at cycles %0d and %0d, so no block started between the reads",
                             blocks_last_value, blocks_first_cycle, blocks_last_cycle));
      block_cycles = real'(blocks_last_cycle - blocks_first_cycle) / real'(blocks_difference);
      if (test_name == "workload")
        $display("FIGURE block_cycles %0.2f", block_cycles);
      else
        $display("FIGURE single_carrier_block_cycles %0.2f", block_cycles);
    end
    if (id_read)
      $display("FIGURE block_offsets %0d", id_lanes);
  endtask

  // Play the case
  initial begin : run
    mismatches = 0;
    first_mismatch_cycle = 0;
    report_index = 0;
    core_known = 1'b0;
    core_reset_now = 1'b0;
    core_reset_before = 1'b0;
    core_start_cycle = -1;
    report_held = 1'b0;
    held_data = 64'd0;
    axi_known = 1'b0;
    axi_reset_now = 1'b0;
    access_index = 0;
    access_active = 1'b0;
    access_number = 0;
    access_word = 128'd0;
    access_write = 1'b0;
    aw_pending = 1'b0;
    w_pending = 1'b0;
    ar_pending = 1'b0;
    request_seen = 1'b0;
    seen_cycle = 0;
    handshake_done = 1'b0;
    handshake_cycle = 0;
    axi_outputs_first_half = 41'd0;
    latency_known = 1'b0;
    latency_value = 0;
    latency_reports = 0;
    blocks_reads = 0;
    id_read = 1'b0;

    // Hold the inputs in reset until the first cycle
    sym_valid = 1'b0;
    rpt_ready = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    sym_tag = 3'd0;
    sym_i = 8'd0;
    sym_q = 8'd0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 12'd0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'd0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;

    load_case();

    // Drive in the first half of each cycle and check just before its end
    for (cycle = 0; cycle < length; cycle++) begin
      @(posedge clk);
      #(period_ns * 0.25);
      drive_cycle(cycle);
      #(period_ns * 0.65);
      check_core(cycle);
      check_axi(cycle);
      if (mismatches > 0 && cycle >= first_mismatch_cycle + MISMATCH_GRACE_CYCLES)
        bench_fail($sformatf("stopped %0d cycles after the first mismatch", MISMATCH_GRACE_CYCLES));
      if (cycle > 0 && cycle % PROGRESS_CYCLES == 0)
        $display("cycle %0d of %0d: %0d of %0d reports, %0d of %0d accesses", cycle, length, report_index,
                 report_count, access_index, access_count);
    end

    // Check the end of the case
    cycle = length;
    if (access_active)
      mismatch($sformatf("cycle %0d: access %0d is still open at the end", length, access_number));
    while (report_index < report_count) begin
      mismatch($sformatf("cycle %0d: report %0d expected %h in cycle %0d, got none by the end", length, report_index,
                         reports[report_index][63:0], reports[report_index][95:64]));
      report_index++;
    end
    if (mismatches > 0)
      bench_fail($sformatf("mismatches: %0d", mismatches));
    $display("%0d cycles, %0d reports and %0d accesses checked, %0d reports timed for latency", length, report_count,
             access_count, latency_reports);
    print_figures();
    $display("BENCH PASS");
    $finish(0);
  end

  // Stop a run that goes on too long
  // Both watchdogs start at the first clock edge, after the case is loaded, because a gate-level run fills the
  // bench's variables with random values at time 0.
  initial begin : cycle_watchdog
    int edges;
    edges = 0;
    forever begin
      @(posedge clk);
      edges++;
      if (edges > length + WATCHDOG_CYCLES)
        bench_fail($sformatf("watchdog: the run went past cycle %0d", length + WATCHDOG_CYCLES));
    end
  end

  initial begin : time_watchdog
    @(posedge clk);
    #((length + WATCHDOG_CYCLES) * period_ns);
    bench_fail($sformatf("watchdog: simulation time went past %0d clock periods", length + WATCHDOG_CYCLES));
  end

endmodule
